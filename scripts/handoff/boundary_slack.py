#!/usr/bin/env python3
# Boundary slack of each bank copy
import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: boundary_slack.py OUTPUT FLAT_TIMING_REPORT...")
output_path = sys.argv[1]
report_paths = sys.argv[2:]

HEADER = re.compile(r"^bank\s+path\s+setup SS\s+setup FF\s+hold SS\s+hold FF$")
ROW = re.compile(r"^(\S+)\s+(into|out)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
SUMMARY = re.compile(r"^flat timing: (func|shift) worst boundary setup ")
COLUMNS = [("setup", "SS"), ("setup", "FF"), ("hold", "SS"), ("hold", "FF")]


def fail(message):
    print(f"boundary slack: FAIL {message}")
    sys.exit(1)


# Read the slack table of each mode
# The summary line is written last, so a report without it comes from a run
# that stopped early.
rows = []
for path in report_paths:
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"{path} can't be read: {error.strerror}")
    modes = [match.group(1) for match in map(SUMMARY.match, lines) if match]
    if len(modes) != 1:
        fail(f"{path} has {len(modes)} summary lines of flat timing, not one")
    mode = modes[0]
    starts = [index for index, line in enumerate(lines) if HEADER.match(line)]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} slack tables, not one")
    table = []
    for line in lines[starts[0] + 1:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            fail(f"{path}: a row does not parse: {line}")
        bank, direction = match.group(1), match.group(2)
        slacks = dict(zip(COLUMNS, map(float, match.groups()[2:])))
        table.append((bank, direction, slacks))
    banks = sorted({bank for bank, _, _ in table})
    if len(banks) != 4 or len(table) != 8:
        fail(f"{path} has {len(table)} rows for the banks {banks}, not into and out for four banks")
    rows += [(mode, *row) for row in table]
    print(f"boundary slack: read {len(table)} rows of {mode} mode from {path}")

# Find the worst setup and hold of each copy
with open(output_path, "w") as file:
    file.write("mode,bank,worst_setup_ps,setup_path,setup_corner,worst_hold_ps,hold_path,hold_corner,met\n")
    for mode in dict.fromkeys(row[0] for row in rows):
        for bank in sorted({row[1] for row in rows if row[0] == mode}):
            worst = {}
            for check in ("setup", "hold"):
                candidates = [(slacks[(check, corner)], direction, corner)
                              for row_mode, row_bank, direction, slacks in rows
                              if row_mode == mode and row_bank == bank
                              for check_name, corner in COLUMNS if check_name == check]
                worst[check] = min(candidates)
            met = "yes" if worst["setup"][0] >= 0 and worst["hold"][0] >= 0 else "no"
            file.write(",".join([mode, bank,
                                 f"{worst['setup'][0]:.1f}", worst["setup"][1], worst["setup"][2],
                                 f"{worst['hold'][0]:.1f}", worst["hold"][1], worst["hold"][2], met]) + "\n")
            print(f"boundary slack: {mode} {bank}, setup {worst['setup'][0]:.1f} ps ({worst['setup'][1]} at"
                  f" {worst['setup'][2]}), hold {worst['hold'][0]:.1f} ps ({worst['hold'][1]} at {worst['hold'][2]})"
                  + ("" if met == "yes" else ", MISSED"))
print(f"boundary slack: wrote {output_path}")
