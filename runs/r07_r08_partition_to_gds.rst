Partition hold buffers, chain order and first GDS
=================================================

Run r03 built the partition's clock tree and then added 2,426 hold buffers,
19% of the 12,904 cells at global route. Its detailed route (r04) left 5,529
markers after the first pass and ran about 20 minutes a pass. Run r07 found
the cause of the buffers and rebuilt the tree and the global route at commit
576d440.

Where the buffers went
----------------------

The loads of every hold buffer in the r03 database were counted by master and
pin:

::

   SDFHx1_ASAP7_75t_L/SI 2741
   SDFHx1_ASAP7_75t_L/D 383
   INVx2_ASAP7_75t_R/A 73

Nearly all of them sat on shift hops. The stitching script ordered each chain
by location alone, so consecutive flops mostly belonged to different clock
gates, whose subtrees differ in latency. At FF the SDFH clock-to-QN (31 ps)
leaves about 16 ps over the SI hold time (5 ps) and the 10 ps uncertainty on a
hop between two flops of one leaf. With the 15 ps repair margin, any hop whose
capture clock came a picosecond or two late needed a buffer.

The tree itself was not changed. Its report gave a latency spread of 111 to
303 ps, but that spread is the FF minimum against the SS maximum with both
corners loaded. A hop within one gated subtree arrives within a few
picoseconds.

Fix
---

``flow/common/scan_stitch.tcl`` now groups the flops by clock net, walks the
groups and the flops inside each by nearest neighbour from the scan ports, and
cuts the walk into the eight chains of 401. The hold margin of the repair after
the tree and at global route is 8 ps, which covers the 4 to 6 ps by which flat
timing reads hold inside a partition worse than the partition alone.

The two changes were tried apart on the same placement:

.. list-table::
   :header-rows: 1

   * - Chain order, hold margin
     - Endpoints under margin
     - Hold buffers
     - Setup WNS after tree (ps)
     - Hold WNS after tree (ps)
   * - location, 15 ps (r03)
     - 3,629
     - 2,426
     - +21.2
     - +13.4
   * - clock group, 15 ps
     - 2,350
     - 1,452
     - +49.0
     - +13.1
   * - clock group, 8 ps (r07)
     - 937
     - 73
     - +50.9
     - +6.6

::

   qbank after tree: setup WNS 50.9 ps TNS 0.0 ps at SS, hold WNS 6.6 ps TNS 0.0 ps at FF, 135 s
   qbank at global route: setup WNS 22.5 ps TNS 0.0 ps at SS, hold WNS 8.1 ps TNS 0.0 ps at FF, 128 s

Global route added 9 repair buffers and 28 hold buffers, for 10,322 cells in
all. ``scripts/check_floorplan.tcl`` passed on the new chains (eight chains of
401, each ending at its ``scan_out`` on ``clk``).


Detailed route and final stage (r08)
------------------------------------

Run r08 routed the r07 database in detail with 8 threads. The first pass
still left 5,737 markers, about as many as in r04, so the hold buffers had
not caused them. Most were end-of-line keep-out and spacing on M2 and M3 in
the standard-cell area. The markers then fell quickly:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 63
   * - Markers
     - 5,737
     - 872
     - 706
     - 20
     - 4
     - 4
     - 2

::

   qbank: detailed route done after 5198 s
   qbank: 2 routing markers left

Both markers are M4 spacing between the lowest pin of an upper ring SRAM and
the obstruction of the ring SRAM that abuts it from below:

::

   violation type: Metal Spacing
     srcs: inst:u_access_stage\/g_ring\[0\].u_ring\/u_macro net:u_access_stage\/g_ring\[1\].u_ring\/read_data\[0\]
     bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4

The pin lies 48 nm from the SRAM's lower edge, so no routing can clear it.
The floorplan now stands stacked SRAMs 0.54 um apart (commit 12f2582), which
run r10 takes up. The reroute stage added for such markers was stopped on r08,
because it cannot move a pin, and the final stage ran on the routed database
as it was. Extracted at the end of that stage:

::

   qbank extracted: setup WNS 41.7 ps TNS 0.0 ps at SS, hold WNS 6.2 ps TNS 0.0 ps at FF

The partition's views for the top were written from this database, one corner
a session. On the same database, ``scripts/targets/run_targets.sh qbank``
passed (utilization 57.7%, SLVT 4.7%, insertion 277.4 ps at SS and 161.9 ps
at FF, skew 78.3 ps at SS and 49.0 ps at FF), and ``scripts/scan_shift_sim.sh
qbank`` shifted all eight chains of the final netlist without a mismatch.

Whole sign-off run (s01)
------------------------

``signoff run signoff/qbank.toml`` on the r08 layout, at commit 630646b with
the r08 files in place, ended in SIGNOFF FAIL with 23 checks passed:

::

   figures: synth_cells=9505 die_area_um2=10446 core_area_um2=10006 cell_area_um2=1976 wire_length_um=1.1014e+05 power_mw=46.325 period_ns=1.111 setup_slack_ns=0.041682 hold_slack_ns=0.006211
   SIGNOFF FAIL qbank (not signed off): 23 passed; failed: mutants, rtl, routing, electrical, record

Timing in both modes at SS, TT and FF, static IR drop (within the 1.0% limit),
DRC, LVS, equivalence, crossings, the bench on the netlist, gate-level
simulation and power passed. The misses and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Fix
   * - ``rtl``, ``mutants``
     - ``unknown module 'priority_encoder'``, because the partition's design
       list left out that file
     - added to ``designs/qbank.json`` (commit 2619ae2)
   * - ``routing``
     - the two M4 markers above
     - SRAM gap in the floorplan (commit 12f2582)
   * - ``electrical``
     - ``port_buffers`` on ``rst_n`` and ``req_valid``, and a slew of 557 ps
       against 320 ps at the reset synchronizer's ``SETN`` pins, at every
       corner and in both modes
     - each input port that meets logic gets a buffer at placement (commits
       b0baf0e and d1e62c4)
   * - ``record``
     - ``runs/signoff.csv`` has no row for ``qbank``
     - the next whole run is made with ``--record``
