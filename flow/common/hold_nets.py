# Held nets for an ECO route
# Python serves because the Tcl interface of OpenDB returns no patch
# rectangle from the wire decoder.
import os
import sys
import time

import odb

WOP_RECT = 14  # the opcode of a patch in a wire's raw data
WOP_OPCODE_MASK = 0x1F

start = time.time()
db = odb.read_db(odb.dbDatabase.create(), os.environ["HOLD_IN"])
block = db.getChip().getBlock()
held = []
counts = {"segments": 0, "vias": 0, "patches": 0}
# Copy each routed net's shapes into special wiring and detach its wire
# The router then takes the copies as fixed and neither reroutes nor destroys
# the wire.
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")

    # Segments and vias, with the extensions that the path gives them
    path_itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                point = path_shape.point
                odb.dbSBox_create(swire, via, point.getX(), point.getY(), "STRIPE")
                counts["vias"] += 1
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "STRIPE")
                counts["segments"] += 1

    # Patches: their offsets from the raw data, layer and point from the decoder
    offsets = []
    index = 0
    while index < wire.length():
        if (wire.getOpcode(index) & WOP_OPCODE_MASK) == WOP_RECT:
            offsets.append([wire.getData(index + k) for k in range(4)])
            index += 4
        else:
            index += 1
    if offsets:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        found = 0
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode == odb.dbWireDecoder.RECT:
                if found >= len(offsets):
                    break
                x, y = decoder.getPoint()
                dx1, dy1, dx2, dy2 = offsets[found]
                odb.dbSBox_create(swire, decoder.getLayer(), x + dx1, y + dy1, x + dx2, y + dy2, "STRIPE")
                found += 1
        if found != len(offsets):
            print("hold_nets: FAIL, %d of %d patches decoded on %s" % (found, len(offsets), net.getName()))
            sys.exit(1)
        counts["patches"] += found

    # Drop the guides, on which the router stops for a special net (DRT-0218)
    net.clearGuides()
    net.setSpecial()
    wire.detach()
    held.append("%s %d" % (net.getName(), wire.getId()))

with open(os.environ["HOLD_LIST"], "w") as channel:
    channel.write("\n".join(held) + "\n")
odb.write_db(db, os.environ["HOLD_OUT"])
print("hold_nets: held %d nets (%d segments, %d vias, %d patches) in %.0f s"
      % (len(held), counts["segments"], counts["vias"], counts["patches"], time.time() - start))
