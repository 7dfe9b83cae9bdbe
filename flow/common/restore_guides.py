# Give the held nets of an ECO's routed database their global-route guides back
# hold_nets.py drops a held net's guides, since the detailed router stops on
# the guides of a special net (DRT-0218), and the routed database keeps
# none for those nets. A later round's incremental global route then left
# three nets that it unrouted without guides, and the router without a
# route for them (run e10). This copies each held net's guides from the
# database read before the nets were held (GUIDES_FROM) into the routed
# database (GUIDES_TO), for every routed signal net that has none there.
import os
import sys

import odb

source = odb.read_db(odb.dbDatabase.create(), os.environ["GUIDES_FROM"]).getChip().getBlock()
target_db = odb.read_db(odb.dbDatabase.create(), os.environ["GUIDES_TO"])
target = target_db.getChip().getBlock()
tech = target_db.getTech()
nets = guides = 0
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
