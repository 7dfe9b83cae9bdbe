Top on the routed partition's views
===================================

Run r11 built the top from the frozen RTL (with the ASID read register and
parity carried through the response queues) on the views written from the
routed partition of run r08, one corner a session. It ran ``make
route-qcache`` at commit b0baf0e with the scripts of commit 78855e2 for the
top's back end, with placement's port buffering for several clocks as in
commit d1e62c4. The r08 views and the r10 views have the same outline and
pins.

::

   qcache: 15926 cells, 7 macros, 5544 scan flops, 4 other flops, 174 clock gates, SLVT 5.9%
   qcache placed: 17057 cells (SLVT 2.3%), 6283 taps, 7 macros, utilization 67.0%, WNS 56.1 ps, TNS 0.0 ps, 183 s
   qcache: bank insertion 254.4 ps at SS and 152.4 ps at FF
   qcache after tree: setup WNS 22.1 ps TNS 0.0 ps at SS, hold WNS 5.9 ps TNS 0.0 ps at FF, 383 s
   qcache at global route: setup WNS 10.5 ps TNS 0.0 ps at SS, hold WNS -3.8 ps TNS -3.8 ps at FF, 683 hold buffers, 983 s

Placement buffered 312 input ports. The banks' clock pins arrive 5 to 6 ps
after the register tree's mean, within what the top balances by hand. With
the routed views the fast corner now carries its own insertion, and hold
repair after the tree needed 590 buffers (441 on functional paths, 140 on
scan inputs, 9 at the table SRAMs), against 1,090 in r09 and 6,181 in r06.

Global route ended with no overflow and 15.7% of the routing resources in
use (M2 18.3%, M3 24.1%, M7 4.9%), 423,745 um of wire. One hold endpoint is
3.8 ps short at FF, a shift hop inside the address-space file
(``u_address_space/asid[496]`` to ``asid[480]/SI``), left for repair after
detailed routing.

The detailed route was started with 6 threads and restarted with 10 after 47
minutes, to finish sooner. It is recorded in the run table as far as it got.

::

   [INFO DRT-0199]   Number of violations = 10687.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       55    168      0    636      0    728      0    219      0    103      0      6
   Short                0    407     15    205      9    507     20    193     10    130      3     13
   eolKeepOut           0   2055      0    298      0    671      0    123      0     36      0      3
   [INFO DRT-0267] cpu time = 05:54:18, elapsed time = 00:43:35, memory = 18490.61 (MB), peak = 20703.56 (MB)

The first pass left 10,687 markers after 43.6 minutes with 10 threads, at a
peak of 20.7 GB. Besides M2 pin access, M3 and M4 carry spacing markers and
shorts, and M1 shows 55 spacing markers at cell pins. The second pass, run at
a lower priority beside the partition's runs, took 80 minutes, peaked at 24.5
GB and left 1,817 markers:

::

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing        7     34    236      0    137      0     36      0      7      0      1
   Short                0     41     60      0     61      0      7      0      4      0      0
   eolKeepOut           0    402     74      0    202      0     30      0      0      0      0

The third pass took 44 minutes at 25.2 GB and left 1,468 markers, mostly M3
and M4 spacing and M2 end-of-line rules. The fourth, with the machine to
itself, took 28 minutes and left 133, and the fifth took 21 minutes and left
28. The route was still running when this record was written, so no final
stage ran. The top falls from pass to pass as
the partition did (4,972, 817, 686, then 37 in r12), so it converges, but at
this machine's speed its detailed route takes about four hours, which a later
session must start first.

.. image:: qcache_place.png
   :alt: the top placed, with the four banks, the two tables and the sensor

The picture shows the cause to work on first: the top's logic crowds the
spine north of the sensor, toward the mesh ports, and the spine south of the
sensor is nearly empty, so the router's markers gather where the mesh ports,
both crossbars and the table pins meet.
