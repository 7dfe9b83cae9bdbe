# Nets with wiring near the router's markers
# A marker that stays against held wiring is cleared only when the nets
# around it may move too. This lists every routed signal net with a wire or
# via within NEAR_MARGIN um of a marker's box, on the marker's layer or the
# layers next to it. Python serves because the Tcl interface of OpenDB has
# no iterator over a wire's shapes.
import os
import re
import sys
import time

import odb

start = time.time()
margin_um = float(os.environ["NEAR_MARGIN"])
with open(os.environ["NEAR_REPORT"]) as channel:
    text = channel.read()
violations = len(re.findall(r"^violation type", text, re.M))
boxes = re.findall(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)", text)
if violations == 0 or len(boxes) != violations:
    print("near_nets: FAIL, %d markers and %d boxes read in %s" % (violations, len(boxes), os.environ["NEAR_REPORT"]))
    sys.exit(1)


def height(name):
    """Layer height: metal k at 2k, the cut between metal k and k+1 at 2k+1."""
    match = re.fullmatch(r"([MV])(\d+)", name)
    if match is None:
        return None
    return 2 * int(match.group(2)) + (1 if match.group(1) == "V" else 0)


db = odb.read_db(odb.dbDatabase.create(), os.environ["NEAR_DB"])
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
windows = []
for x1, y1, x2, y2, layer in boxes:
    z = height(layer)
    if z is None:
        print("near_nets: FAIL, marker on layer %s, which is neither metal nor cut" % layer)
        sys.exit(1)
    windows.append((round((float(x1) - margin_um) * scale), round((float(y1) - margin_um) * scale),
                    round((float(x2) + margin_um) * scale), round((float(y2) + margin_um) * scale), z))


def near(z, x1, y1, x2, y2):
    for wx1, wy1, wx2, wy2, wz in windows:
        if abs(z - wz) <= 2 and x1 <= wx2 and x2 >= wx1 and y1 <= wy2 and y2 >= wy1:
            return True
    return False


names = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    path_itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_itr.begin(wire)
    found = False
    while not found and path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                z = height(via.getBottomLayer().getName())
                z = None if z is None else z + 1
            else:
                z = height(shape.getTechLayer().getName())
            if z is not None and near(z, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                found = True
                break
    if found:
        names.append(net.getName())

with open(os.environ["NEAR_OUT"], "w") as channel:
    channel.write("".join(name + "\n" for name in names))
print("near_nets: %d nets within %.2f um of %d markers, in %.0f s"
      % (len(names), margin_um, len(windows), time.time() - start))
