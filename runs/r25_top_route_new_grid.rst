Top on the new grid, routed and mended on its own database (run r25)
====================================================================

Run r25 built the top by make in the main build at 14 threads, from the
power grid stage on: commit acbf2ec's grid (M8 and M9 meshes of 1.92 um
straps at 6.0 um per net, M7 stitches every 5.4 um over the whole die) with
the branch balancing of ef06840, on the partition's r13 views. The ECO and
final stages ran on commit fa69bf6's ECO, which works on the routed
database itself.

.. image:: qcache_routed_r25.png

Placement and tree
------------------

Placement was the same as r22's to the cell (0 of 23,413 instances moved),
and so was the tree stage's database. The grid changed only the routing
resources: M7 lost a tenth of its capacity (652,242 to 582,460), and global
route used 5.6% of it.

Global route
------------

::

   qcache: branch round 2, 5442 registers on 189 branches, 515.9 to 629.1 ps, median 557.7 ps at SS
   qcache: 214 branch delay buffers on routed estimates
   qcache at global route: setup WNS 10.1 ps TNS 0.0 ps at SS, hold WNS 4.7 ps TNS 0.0 ps at FF, 1004 hold buffers, 895 s

On routed estimates the clock tree came out later than r22's on the old
grid: its latest registers at 629.1 ps against 604.1 ps, 214 branch delay
buffers against 80, and a skew of 123.6 ps and insertion of 599.1 ps by
``scripts/targets/clock_tree.tcl`` (r22: 102.0 ps and 575.3 ps). The clock
nets route on M4 to M7, and the denser stitches took M7 room from them over
the spine.

Run r26 (scratch copy, 3 threads) took r25's tree database with the grid
rebuilt so that the stitches stand every 5.4 um only over the banks, in the
banks' macro grid, and every 10.8 um elsewhere. Its global route gave
setup +10.6 ps, hold -1.4 ps at FF, 902 hold buffers, and a skew of
104.9 ps and insertion of 587.0 ps on routed estimates. That grid, rebuilt
on r17's final layout (run g03), read 1.25% on ``VDD`` and 1.48% on ``VSS``.

Detailed route
--------------

.. list-table:: Markers after each pass, and minutes at 14 threads
   :header-rows: 1

   * - Pass
     - r25 markers
     - r25 minutes
     - r17 markers
     - r17 minutes
   * - 0
     - 12,195
     - 30
     - 11,802
     - 26
   * - 1
     - 2,087
     - 43
     - 1,973
     - 40
   * - 2
     - 1,721
     - 36
     - 1,417
     - 37
   * - 3
     - 150
     - 30
     - 79
     - 20
   * - 4 (guides)
     - 8
     - 18
     - 9
     - 36
   * - 5 (guides)
     - 4
     - 27
     - 4
     - 4
   * - 6 (guides)
     - 4
     - 16
     - 4
     - 0.4
   * - 7 (stubborn tiles)
     - 0
     - 30
     - 0
     - 6

The route took 3 h 51 min (r17: 2 h 50 min) and left no marker::

   [INFO DRT-0267] cpu time = 31:19:22, elapsed time = 03:49:11, memory = 24203.31 (MB), peak = 29350.65 (MB)
   qcache: detailed route done after 13883 s
   qcache: 0 routing markers left

The last four passes each ran as one worker for most of their time, on the
same few tiles.

ECO on the routed database (run e04)
------------------------------------

The ECO stage ran by make at 14 threads on r25's route, without a DEF
round trip; its check of the partition views passed. It found::

   qcache before ECO: setup WNS 2.4 ps, hold WNS -8.9 ps at SS
   qcache before ECO: setup WNS 254.7 ps, hold WNS -12.9 ps at FF
   qcache before ECO: 25 slew or capacitance violators, 0 unbuffered ports, 22 clock pins over 60 ps and 31 over 50 ps at TT

It split 6 clock nets, put in 28 buffers and resized 7 cells for slew, and
104 hold buffers, 138 cells in all. 444 nets were to be routed again: those
whose pins changed or moved, and 168 whose M1 or M2 wires crossed one of
the 145 new or moved cells; 304 of them still had wires and were unrouted.

The detailed route kept every other net, but its first pass took 32.7
minutes over the whole die and ended with 3,459 markers, where e03 had
1,064 at 40% of its first pass on r17::

   [INFO DRT-0199]   Number of violations = 3459.
   [INFO DRT-0267] cpu time = 06:25:31, elapsed time = 00:32:45, memory = 25088.25 (MB), peak = 28619.70 (MB)

The router leaves routed nets alone in its first passes, so the new wires
that meet old ones stay as markers until it may rip the old ones up, and a
pass over the die takes as long as in a full route. The run was stopped at
the start of its second pass, since at that rate it would have taken as
long as the route, and memory was needed for sign-off. The ECO therefore
stays open: its edits are made on the routed database, but the reroute of
a few hundred nets does not yet take well under an hour.

Sign-off of the route without the ECO's edits (run s09)
-------------------------------------------------------

The final stage (fill, extraction, GDS with the banks merged, 148 s) and a
whole ``signoff run -j 8`` ran on r25's route in a scratch copy of commit
9f2c756, since the ECO had not finished; the project's own checks ran there
on the same files. That copy held no sign-off report of the partition, so
the whole run counted the banks' power from their views alone (21.6 mW in
all), its IR figures leave the banks out, and its ``levels`` and ``record``
checks failed for the same want (no run of the partition had judged its
GDS there, and the power differed from the recorded 206.3 mW). Run s09b
repeated the power and IR checks with the partition's report of s08 in
place. Its verdict line::

   SIGNOFF FAIL qcache (not signed off): 23 passed; failed: ir, levels, record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

``ir`` failed in both runs only because nothing failed under its pending
row any more, which is now removed.

.. list-table:: Sign-off and the project's checks on r25 without its ECO
   :header-rows: 1

   * - Check
     - r25, s09 and s09b
     - r17, s07
   * - setup at SS
     - met in both modes (+2.4 ps in the flow's extraction)
     - -13.1 ps
   * - hold
     - -4.2 ps at FF, 6 of 11,706 endpoints (``g_port[1].u_lookup``
       ``port_entry[48]`` to ``lookup_entry[48]``); met at SS and TT
     - -12.5 ps at SS, -6.6 ps at TT, -8.9 ps at FF
   * - slew at SS
     - 25 pins over 320 ps, worst 359.3 ps (``place2720/A``)
     - 2 pins, worst 341.8 ps
   * - clock pin slew at TT
     - 22 of 5,548 pins over 60 ps, worst 220.0 ps
       (``u_address_space/asid[1945]``)
     - 11 pins, worst 137.1 ps
   * - static IR drop (s09b)
     - 1.37% ``VDD``, 1.27% ``VSS``, 0.04% ``VDD_SNS``, with 206.9 mW
     - 4.94% ``VDD``, 5.95% ``VSS``
   * - routing, LVS, equivalence, crossings, bench, gate-level simulation,
       coverage, constraints
     - passed
     - passed
   * - DRC
     - passed on 165 of 825 windows, with the new M8 and M9 straps
     - passed on 165 of 825 windows
   * - ``core_clk`` skew and insertion at SS (targets)
     - 111.4 ps (over 111 ps by 0.4 ps), 553.8 ps (at most 556 ps)
     - 125.3 ps, 512.6 ps
   * - flat timing, ``func``
     - setup -64.3 ps into ``u_bank1`` at SS; hold +5.4 ps
     - +4.5 ps, +11.9 ps
   * - flat timing, ``shift``
     - passed (setup +8,871.4 ps, hold +37.7 ps)
     - passed
   * - scan shift, four-state on the final netlists
     - passed (48 chains; 0 of 13,718 samples unknown)
     - passed, failed under the old rule
   * - floorplan and scan targets of the stitched top
     - passed (5,544 of 5,544 scan flops in chains)
     - not run

The new grid and the branch delays did what they were for: setup is met,
the clock tree's skew fell from 125.3 to 111.4 ps and its insertion from
512.6 to 553.8 ps stays under 556 ps, and the top's static drop with the
banks' power is under its share. What the ECO should mend stays open:

* Hold at FF misses on six lookup registers of port 1 by 4.2 ps at most.
* 25 pins are over the slew limit, worst at ``place2720/A`` and
  ``_19825_/A2`` (359 ps). Their nets were not read in this run.
* 22 clock pins of ``u_address_space`` are over 60 ps at TT, on the leaf
  nets of its per-core gates 4 to 6 and 116, the branches that global route
  made latest and the branch balancing left alone; the ECO splits them.
* Flat timing in ``func`` misses by 64.3 ps on ``scan_in[31]`` into
  ``u_bank1``'s scan input ``access_tag[6]``: the top's port buffer drives
  34.3 fF to the bank's pin at 151 ps of slew, and the bank's own hold
  buffer there then takes 400.7 ps. Sign-off, which times the bank by its
  view, passes the same path. The port net needs a buffer near the bank's
  pin, which slew repair does not give it because 151 ps is inside the
  limit.

Notes kept with the flow scripts until release 1.0.1
----------------------------------------------------

- Until run r27, ``flow/common/eco.tcl`` judged hold with scan enable free
  on the functional constraints, which gave the scan inputs the functional
  budgets. The ECO stage (e04) therefore read -12.9 ps at FF on r25's route,
  where sign-off (s09) read -4.2 ps.
