#!/usr/bin/env python3
"""Stage outputs of two builds by SHA-256

Usage: compare_builds.py LEVEL CHECKOUT_A CHECKOUT_B [STAGE ...]
       compare_builds.py --list LEVEL CHECKOUT
"""

import hashlib
import os
import re
import struct
import sys

STAGES = {
    "qbank": ["1_yosys.v", "1_synth.v", "2_floorplan.odb", "3_pdn.odb", "4_place.odb", "4_place.def",
              "5_scan.odb", "5_cts.odb", "5_1_grt.odb", "5_2_route.odb", "5_3_fix.odb", "5_4_eco.odb",
              "6_final.odb", "6_final.def", "6_final.v", "6_final.spef", "6_final.gds",
              "views/qbank.lef", "views/qbank_ss.lib", "views/qbank_tt.lib", "views/qbank_ff.lib", "views/qbank.v"],
    "qcache": ["1_yosys.v", "1_synth.v", "2_floorplan.odb", "3_pdn.odb", "4_place.odb", "4_place.def",
               "5_scan.odb", "5_cts.odb", "5_1_grt.odb", "5_2_route.odb", "5_3_fix.odb", "5_4_eco.odb",
               "6_final.odb", "6_final.def", "6_final.v", "6_final.spef", "6_final.gds"],
}

# Writer fields, blanked for the second digest
# The dates of GDS library and structure records (BGNLIB, BGNSTR), the date
# in a SPEF header, and the checkout's own path in text files.
GDS_DATED = {0x01, 0x05}


def blank_gds(data):
    out = bytearray(data)
    offset = 0
    while offset + 4 <= len(out):
        length, kind = struct.unpack(">HB", out[offset:offset + 3])
        if length < 4:
            raise ValueError("GDS record of length %d at byte %d" % (length, offset))
        if kind in GDS_DATED:
            out[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    if offset != len(out):
        raise ValueError("GDS ends inside a record")
    return bytes(out), "dates of BGNLIB and BGNSTR records"


def blank_text(data, roots):
    fields = []
    text = data
    if re.search(rb'^\*DATE ".*"$', text, re.M):
        text = re.sub(rb'^\*DATE ".*"$', b'*DATE ""', text, flags=re.M)
        fields.append("SPEF *DATE")
    for root in roots:
        if root.encode() in text:
            text = text.replace(root.encode(), b"<checkout>")
            fields.append("checkout path")
    return text, ", ".join(fields)


def digests(path, roots):
    with open(path, "rb") as handle:
        data = handle.read()
    raw = hashlib.sha256(data).hexdigest()
    if path.endswith(".gds"):
        blanked, fields = blank_gds(data)
    elif path.endswith(".odb"):
        blanked, fields = data, ""
    else:
        blanked, fields = blank_text(data, roots)
    return raw, hashlib.sha256(blanked).hexdigest(), fields


def checkout_roots(checkout):
    roots = {os.path.abspath(checkout), os.path.realpath(checkout)}
    build = os.path.join(checkout, "build")
    if os.path.islink(build):
        roots.add(os.path.realpath(build))
    # Longest first, so that a build folder under the checkout is taken whole
    return sorted(roots, key=len, reverse=True)


def main(argv):
    if len(argv) == 4 and argv[1] == "--list":
        level, checkout = argv[2], argv[3]
        missing = 0
        for stage in STAGES[level]:
            path = os.path.join(checkout, "build", level, stage)
            if not os.path.exists(path):
                print("MISSING %s" % stage)
                missing += 1
                continue
            raw, blanked, fields = digests(path, checkout_roots(checkout))
            print("%s %s %s%s" % (raw, blanked, stage, " (without %s)" % fields if fields else ""))
        return 1 if missing else 0
    if len(argv) < 4 or argv[1] not in STAGES:
        print(__doc__.strip())
        return 2
    level, first, second = argv[1], argv[2], argv[3]
    stages = argv[4:] or STAGES[level]
    counts = {"same": 0, "writer": 0, "differ": 0, "missing": 0}
    for stage in stages:
        paths = [os.path.join(checkout, "build", level, stage) for checkout in (first, second)]
        absent = [path for path in paths if not os.path.exists(path)]
        if absent:
            print("MISSING %s: %s" % (stage, ", ".join(absent)))
            counts["missing"] += 1
            continue
        (raw_a, blank_a, fields_a), (raw_b, blank_b, fields_b) = \
            digests(paths[0], checkout_roots(first)), digests(paths[1], checkout_roots(second))
        if raw_a == raw_b:
            print("SAME   %s %s" % (raw_a, stage))
            counts["same"] += 1
        elif blank_a == blank_b:
            fields = sorted(set(filter(None, (fields_a + ", " + fields_b).split(", "))))
            print("SAME   %s %s without %s (raw %s and %s)" % (blank_a, stage, ", ".join(fields), raw_a[:12], raw_b[:12]))
            counts["writer"] += 1
        else:
            print("DIFFER %s %s %s" % (stage, raw_a, raw_b))
            counts["differ"] += 1
    print("compare_builds %s: %d same, %d same without writer fields, %d differ, %d missing" %
          (level, counts["same"], counts["writer"], counts["differ"], counts["missing"]))
    return 1 if counts["differ"] or counts["missing"] else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
