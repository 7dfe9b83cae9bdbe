Builds that repeat, and the top's stages folded into the common ones (runs x01, c02, c03)
=========================================================================================

Release 1.0's record found that two clean builds of the partition differ
from the tree stage on. A clean build on another machine then missed the
top's clock targets at SS (skew 128.5 ps, insertion 575.3 ps) where c01 had
met them on the same scripts. These runs make every stage repeat, fold the
top's scan, tree, route and final scripts into ``flow/common``, and show
both by comparing the outputs of whole builds by SHA-256
(``scripts/compare_builds.py``).

Lists ordered by handle
-----------------------

Every flow script was read for a loop whose order comes from database
handles: ``flow/common``, ``flow/qbank`` and ``flow/qcache`` (each stage
script and every script that a stage sources, the ECO stage and its
children included), and the ECO stage's Python helpers. A handle's text is
an address, which changes from run to run.

.. list-table:: Orders that a stage builds from database objects
   :header-rows: 1

   * - Place
     - Order
     - Settled
   * - ``flow/common/cts.tcl``, the SRAMs hung on the register tree
     - ``lsort -unique`` over instance handles
     - sorted by instance name (commit 86e0aa6)
   * - every other ``lsort`` in the flow (tie ports in ``place.tcl``, port
       and net names in ``scan_stitch.tcl``, marker nets in
       ``route_fix.tcl``, net and pin names in ``eco.tcl``, view lines in
       ``eco_views.tcl``, arrivals in ``branches.tcl``, chains by pin or
       flop position in ``scan_stitch.tcl``)
     - names, numbers or coordinates; ``lsort`` is stable, so equal
       coordinates keep the database order
     - nothing to change
   * - loops over ``getInsts``, ``getNets``, ``getITerms`` and
       ``getBTerms``, and the dicts they fill (scan groups by clock net
       name, the ECO stage's cells and pins by name, branch arrivals by pin
       name)
     - the database's own order, which is the order of creation and the
       same for the same input
     - nothing to change; shown by the builds below
   * - ``flow/common/hold_nets.py`` and ``restore_guides.py``
     - ``block.getNets()`` and each net's guides, in database order; no
       Python set or dict is iterated
     - nothing to change
   * - timer collections (``all_registers``, ``get_cells``) in the top's
       branch and bank balance
     - the timer's own order
     - nothing to change; shown by the top's tree stage, which repeated
       byte for byte (below)

Folding the top's scripts
-------------------------

``flow/qcache/{scan_stitch,cts,route,finish,corners}.tcl`` are gone (commit
c943a59). Each stage is one script in ``flow/common``, and the levels differ
by settings in their ``config.tcl`` (scan clocks and chains, the clock
port, repair rounds and margins, scan enable's handling in repair, layer
adjustments, ports held by case analysis, the blocks merged into the GDS)
and by short level scripts that the stage sources: ``tree_macros.tcl`` and
``tree_balance.tcl`` for the tree stage at each level, and the top's
``grt_steps.tcl`` at global route. Run ``duplicates`` counted 24 pairs of
repeated places in ``flow/`` before the fold (commit 86e0aa6) and 15 after
(commit 363e721). Those left are short: the repeated setup and hold repair
of the top's second round, the nearest-leaf search of the two
``tree_macros.tcl``, and script headers.

The folded stages were first run on release 1.0's own databases (run c01's
build), where the top's stages could be compared with c01's outputs and the
partition's with run x01's:

.. list-table:: Folded stages against the unfolded ones
   :header-rows: 1

   * - Stage
     - Input
     - Result
   * - scan, both levels
     - c01's ``4_place.odb``
     - ``5_scan.odb`` byte for byte c01's (qbank ``76175fa2``, qcache
       ``0f5e40f5``)
   * - tree, top
     - c01's ``5_scan.odb`` and partition views
     - ``5_cts.odb`` byte for byte c01's (``ae7f20c1``), as was a second run
       of the unfolded script, so the top's tree stage repeats
   * - final, both levels
     - c01's ``5_4_eco.odb``
     - ODB, DEF and netlist byte for byte c01's; SPEF and GDS the same
       without their writers' dates
   * - tree and global route, partition
     - c01's ``5_scan.odb`` (the same as x01's)
     - ``5_cts.odb`` and ``5_1_grt.odb`` byte for byte x01's (``d5b97889``,
       ``e370812b``)

Three builds of the partition
-----------------------------

Run x01 built the partition (``make views-qbank``) in a new clone at commit
86e0aa6, the unfolded flow with the SRAMs in name order. Runs c02 and c03
built it side by side in two new clones at commit c943a59, the folded flow,
each with an empty ``build/`` linked to its own folder under /var/cache, at
the pinned thread counts (8 to placement, 4 from the scan stage on). The
three ran at the same time, with the top's test runs beside them; each took
1 h 38 min to 1 h 41 min and peaked at 8.4 GB.

Every one of the 22 stage outputs that ``compare_builds.py`` lists is the
same in all three::

   compare_builds qbank: 20 same, 2 same without writer fields, 0 differ, 0 missing

Two files differ only in fields that their writers put in: the SPEF's
``*DATE`` header line, and the dates in the GDS's BGNLIB and BGNSTR records.
The script blanks those and the checkout's own path before its second
digest, and it reported DIFFER, exiting 1, on a netlist with one changed
character and on a GDS with one changed bit.

.. list-table:: SHA-256 of the partition's stage outputs, runs x01, c02 and c03 (first 16 digits)
   :header-rows: 1

   * - Output
     - SHA-256
   * - ``1_yosys.v``
     - 0b042fbaa9df5fed
   * - ``1_synth.v``
     - 74b3f0140a49e050
   * - ``2_floorplan.odb``
     - 08c0d038f7065427
   * - ``3_pdn.odb``
     - 0ff3f28336ce38ad
   * - ``4_place.odb``
     - a30831a03102dbaa
   * - ``4_place.def``
     - 0da17c8c6d0de0c5
   * - ``5_scan.odb``
     - 76175fa2860e80f0
   * - ``5_cts.odb``
     - d5b97889e7755feb
   * - ``5_1_grt.odb``
     - e370812baa4907f6
   * - ``5_2_route.odb``, ``5_3_fix.odb``, ``5_4_eco.odb``
     - a4dfb0d6ec64b1b9 (no marker to mend, no timing miss, so both stages
       copy their input)
   * - ``6_final.odb``
     - 5ca27dbecda1c688
   * - ``6_final.def``
     - cc308301b3f77690
   * - ``6_final.v``, ``views/qbank.v``
     - 3ae26db8e45804dc
   * - ``6_final.spef`` without ``*DATE``
     - 09cac7b027dd034b
   * - ``6_final.gds`` without record dates
     - cbbfd106e46cb08e
   * - ``views/qbank.lef``
     - 979b87b934a31f1d
   * - ``views/qbank_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 9f3d8b77f99e9f80, a16d5141994fc1fb, f17dd9b07191a40f

The partition after the order fix reads setup +45.7 ps at SS and hold
+6.6 ps at FF on its extracted route (final stage of each run), no routing
marker, with its detailed route taking 89 minutes at four threads beside
the other two.

Two builds of the top
---------------------

The top was then built in both clones by ``make grt-qcache`` on their
partitions (the same views), side by side at the pinned thread counts. Each
commit below came from what the two builds found, and each rerun started at
the first stage whose inputs changed.

.. list-table:: The top's runs in clones c02 and c03
   :header-rows: 1

   * - Commit
     - Stage reached
     - Comparison
     - Finding
   * - f88285e
     - tree (stopped there)
     - synthesis to power grid and ``5_scan.odb``, ``5_cts.odb`` the same;
       ``4_place.odb`` and ``4_place.def`` differ
     - two cells turned S in one build and FS in the other:
       ``optimize_mirroring`` takes its candidates in the order of net
       handles; the scan stage's legalization turned both back, so the
       scan stage's output was the same
   * - 9c494b8, f57afd3
     - global route, stopped by ``GRT-0116`` in both
     - every output to ``5_cts.odb`` the same (placement without
       mirroring)
     - 73 branch delay buffers at global route, 52 of them at the
       address space's per-core gates, and the incremental route after
       them ended with overflow; a full route of the same database in a
       scratch session had none
   * - 4574782
     - global route
     - ``5_1_grt.odb`` the same (``dafae36c``)
     - the full route at the end of the top's steps made new clock
       detours: 40 clock pins over 60 ps at TT (up to 350.7 ps), hold at FF
       -41.8 ps on address-space scan hops whose clocks arrived 100 ps
       apart, setup +10.6 ps
   * - a46e0b2
     - global route (stopped by hand)
     - not compared
     - with the clock split after the branches, 176 branch delay buffers,
       and the registers 418.9 to 570.4 ps apart after the full route
   * - e1d50a8
     - global route, stopped by ``GRT-0183`` (c02's log; c03 stopped at the
       same step)
     - not compared
     - branch window of 60 ps in the tree stage and no branch balance at
       global route: after the tree, registers 410.0 to 472.2 ps (mean
       429.5 ps), banks' registers 446.0 to 447.1 ps, setup +36.6 ps, hold
       +5.5 ps; the router then stopped on an address-space clock net
       (heap underflow in 3D maze routing) while a bank input buffer went in
   * - 88c126c
     - global route
     - every output the same (table below)
     - the bank input buffers went in on placement estimates inside one
       incremental route, and the stage ended: setup -48.7 ps (TNS
       -146.7 ps) at SS and hold +11.7 ps at FF on routed estimates, 981
       hold buffers, no slew or capacitance violation, 2 clock pins over
       60 ps at TT (up to 112.6 ps); 174 bank input drivers made stronger
       and 63 inputs buffered

.. list-table:: SHA-256 of the top's stage outputs, runs c02 and c03 at 88c126c (first 16 digits)
   :header-rows: 1

   * - Output
     - SHA-256
   * - ``1_yosys.v``
     - 050e47e2fd18dde3
   * - ``1_synth.v``
     - d500ecc97785f70b
   * - ``2_floorplan.odb``
     - b57917b6d20353b6
   * - ``3_pdn.odb``
     - 074dcf82ab9857a7
   * - ``4_place.odb``
     - 6e8ff1289d7065de
   * - ``4_place.def``
     - 2814f6d026079e34
   * - ``5_scan.odb``
     - e1bf724851533c9e
   * - ``5_cts.odb``
     - 542f53621c1292f8
   * - ``5_1_grt.odb``
     - 834bd75b268fed6d

The clock-tree target script (``scripts/targets/clock_tree.tcl`` with
``SPEF=global_route``, nominal delays at SS) on that database::

   INFO u_bank0/clk: 257.6 ps, its latest register 230.4 ps later
   INFO trunk register_clock_delay_14263 input 34.6 ps
   INFO core_clk earliest 391.7 ps at g_bank[2].u_responses/entries[355]$_DFF_P_/CLK, latest 507.9 ps at u_request_crossbar/g_bank[3].valid$_SDFF_PN0_/CLK
   INFO core_clk register earliest 391.7 ps, mean 432.9 ps, latest 507.9 ps
   INFO core_clk qbank earliest 477.0 ps, mean 484.5 ps, latest 488.0 ps
   INFO core_clk droop_sensor earliest 467.0 ps, mean 477.0 ps, latest 477.0 ps
   INFO core_clk fakeram7_2048x39 earliest 489.6 ps, mean 499.8 ps, latest 500.0 ps
   PASS insertion core_clk: 507.9 ps at SS, at most 556
   FAIL skew core_clk: 116.1 ps at SS over 5446 sinks, at most 111

Insertion now sits 48 ps under its limit on routed estimates, where c01's
global route read 606.1 ps for its latest register. Skew does not yet meet
the target at this stage: the top's registers spread from 410.0 to
472.2 ps after the tree (placement estimates, derated) and from 391.7 to
507.9 ps at global route (routed estimates, nominal), and the banks'
registers sit 52 ps above the registers' mean. The spread grows where the
clock nets of gated branches take detours on routed estimates (55 clock
pins over 45 ps at TT before the split, up to 251.0 ps). Release 1.0.1
waits for a fix there; setup at global route (-48.7 ps) is also to be
judged again with it.

Open
----

- The top's skew at global route (116.1 ps on routed estimates) is over
  the target, and no top of this flow has been routed in detail, so the
  figures on extracted routes that the release needs do not exist yet.
- The ECO stage's second round for boundary paths under the flat margins
  (commit 45bfd04) has not run on a top yet.
- The partition keeps ``optimize_mirroring`` in its placement and tree
  stages, where three builds repeated; a build that differs there shows in
  ``compare_builds.py``.
