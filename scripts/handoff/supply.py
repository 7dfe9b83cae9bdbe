#!/usr/bin/env python3
# Supply evidence of both levels
import glob
import json
import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: supply.py OUTPUT")
output_path = os.path.abspath(sys.argv[1])
os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
targets_path = "build/qcache/reports/targets.txt"
supplies = {"qcache": ["VDD", "VSS", "VDD_SNS"], "qbank": ["VDD", "VSS"]}


def fail(message):
    print(f"supply: FAIL {message}")
    sys.exit(1)


def quoted(text):
    return '"' + text.replace('"', '""') + '"'


rows = []

# Take the sensor supply lines of the top's targets
# The wiring line counts the special shapes of VDD_SNS and those outside the
# sensor and its halo.
if not os.path.isfile(targets_path):
    fail(f"{targets_path} is missing")
with open(targets_path) as file:
    targets = file.read().splitlines()
for check in ("sensor_supply", "sensor_supply_pins", "sensor_supply_wiring"):
    found = [line for line in targets if re.match(rf"^(PASS|FAIL) layout {check}: ", line)]
    if len(found) != 1:
        fail(f"{targets_path} has {len(found)} lines of layout {check}, not one")
    verdict, figure = re.match(r"^(PASS|FAIL) layout \S+: (.*)$", found[0]).groups()
    rows.append(["qcache", f"layout {check}", verdict, figure, "", targets_path])
shapes = re.match(r"^(\d+) special shapes, (\d+) outside", rows[-1][3])
if not shapes:
    fail(f"the VDD_SNS wiring line of {targets_path} does not parse: {rows[-1][3]}")
print(f"supply: VDD_SNS has {shapes.group(1)} special shapes, {shapes.group(2)} outside the sensor and its halo")

# Take the static IR drop of every supply net from sign-off
# The log gives the figures and the report gives sign-off's verdict on them.
for level, nets in supplies.items():
    report_path = f"build/signoff/{level}/report.json"
    try:
        with open(report_path) as file:
            items = {item["name"]: item for item in json.load(file)["checks"]["ir"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{report_path} gives no static IR drop items ({error})")
    logs = sorted(glob.glob(f"build/signoff/{level}/ir/*.log"))
    found_nets = [os.path.basename(path)[:-len(".log")] for path in logs]
    for net in nets:
        if net not in found_nets:
            fail(f"build/signoff/{level}/ir/{net}.log is missing")
    for path, net in zip(logs, found_nets):
        with open(path) as file:
            text = file.read()
        figures = {}
        for label in ("Percentage drop", "Worstcase IR drop", "Average IR drop"):
            match = re.search(rf"^{label}\s*:\s*(\S+ \S+)$", text, re.MULTILINE)
            if not match:
                fail(f"{path} has no '{label}' line")
            figures[label] = match.group(1)
        if f"drop/{net}" not in items:
            fail(f"{report_path} has no verdict on the drop of {net}")
        verdict = items[f"drop/{net}"]["status"].upper()
        rows.append([level, f"{net} static IR drop", verdict, f"{figures['Percentage drop']}, worst"
                     f" {figures['Worstcase IR drop']}, average {figures['Average IR drop']}",
                     items[f"drop/{net}"]["text"], path])
        print(f"supply: {level} {net} drop {figures['Percentage drop']}, worst {figures['Worstcase IR drop']},"
              f" sign-off {items[f'drop/{net}']['text']}")

# Write the table
with open(output_path, "w") as file:
    file.write("level,item,verdict,figure,signoff_item,source\n")
    for row in rows:
        file.write(",".join(quoted(value) if "," in value else value for value in row) + "\n")
print(f"supply: wrote {output_path}")
