# Guides of an ECO route's held nets
import os
import sys

import odb

source = odb.read_db(odb.dbDatabase.create(), os.environ["GUIDES_FROM"]).getChip().getBlock()
target_db = odb.read_db(odb.dbDatabase.create(), os.environ["GUIDES_TO"])
target = target_db.getChip().getBlock()
tech = target_db.getTech()
nets = guides = 0
# Copy the guides from before the hold onto each routed net without guides
# A later round's global route gives none to the held nets that it unroutes,
# and the router then leaves them without a wire.
for target_net in target.getNets():
    if target_net.isSpecial() or target_net.getSigType() in ("POWER", "GROUND"):
        continue
    if target_net.getWire() is None or len(target_net.getGuides()) > 0:
        continue
    source_net = source.findNet(target_net.getName())
    if source_net is None:
        print("restore_guides: FAIL, no net %s in %s" % (target_net.getName(), os.environ["GUIDES_FROM"]))
        sys.exit(1)
    for guide in source_net.getGuides():
        via_layer = guide.getViaLayer()
        odb.dbGuide.create(target_net, tech.findLayer(guide.getLayer().getName()),
                           tech.findLayer(via_layer.getName()) if via_layer is not None else None,
                           guide.getBox(), guide.isCongested())
        guides += 1
    nets += 1
odb.write_db(target_db, os.environ["GUIDES_TO"])
print("restore_guides: %d guides back on %d held nets" % (guides, nets))
