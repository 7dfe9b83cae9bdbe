Release 1.0 (runs c01, s16 and s17, commit d1f857d)
=====================================================

Release 1.0 is the design at commit d1f857d, built from committed files in
a new clone with an empty ``build/`` (run c01, ``c01_clean_build.rst``) and
signed off from that build:

- ``make signoff`` in the clone at d1f857d ran every step to its end and
  passed (below); every layout stage was up to date by make's content
  stamps, so it rebuilt nothing and judged the layouts that c01 had built.
- Run s16: ``signoff run signoff/qbank.toml --release -j 4`` on c01's
  partition: SIGNOFF PASS under the release bars, nothing open.
- Run s17: ``signoff run signoff/qcache.toml --release -j 10`` on c01's
  top: SIGNOFF PASS under the release bars, nothing open.

The commits after d1f857d change only records and docs. Both release runs
ran in the project's own folder, with ``build/`` linked to c01's build, so
that the locked limits were compared (``lock`` passed in both); in the
clone the ``lock`` check is not applicable, as no locked limits lie beside
it. SRAM timing and power rest on the fakeram typical-only models, so every
slack, power and IR figure here is an estimate.

.. image:: qcache_routed_c01.png

The top ``qcache`` of c01 (328.32 x 246.24 um): the four banks in the
corners, the two handle tables beside the central spine, the sensor in its
halo at the centre, the top's cells in the spine.

.. image:: qbank_routed_c01.png

The partition ``qbank`` of c01 (90.396 x 115.56 um): the seven SRAMs on the
west side, the logic on the east side against the pins.

The clean build
---------------

c01 began at 21:19 UTC on 2026-12-26 at commit f8e0bd0, and commits ded156c
and 5ad0bb4 (ECO stage, flat timing, hand-off scripts, the top's route
threads) were pulled into the clone before the top's detailed route. The
build's stages took 7 h 2 min, 3 h 44 min of it the top's detailed route at
14 threads beside other runs, and ``make signoff`` 1 h 20 min more: 8 h
22 min from an empty ``build/`` to a signed-off hand-off set, not counting
the pauses between the steps.

.. list-table:: Wall-clock times of run c01 by make
   :header-rows: 1

   * - Step
     - Minutes
     - Threads
   * - ``qbank`` synthesis to views, with its detailed route (84 minutes)
     - 92.5
     - 4 to 8
   * - ``qcache`` synthesis to global route and repair
     - 71
     - 8 to 10
   * - ``qcache`` detailed route
     - 224
     - 14
   * - ``qcache`` ECO (one round) and final stage
     - 34.6
     - 10
   * - ``make signoff`` at d1f857d: both sign-off runs, the project's checks
       and the hand-off
     - 80.3
     - up to 10 (7.4 cores on average; peak 11.4 GB)

``make signoff`` (log lines)::

   SIGNOFF PASS qbank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   targets qbank: PASS
   scan_shift: PASS, 8 chains
   SIGNOFF PASS qcache: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   targets qcache: PASS
   check_floorplan: qcache PASS
   scan_shift: PASS, 48 chains
   flat timing: func at SS worst boundary setup 13.4 ps (into u_bank2 at SS), hold 12.5 ps (out u_bank2 at SS)
   flat timing: func at FF worst boundary setup 235.6 ps (into u_bank2 at FF), hold 4.3 ps (out u_bank0 at FF)
   flat timing: shift at SS worst boundary setup 8821.2 ps (into u_bank3 at SS), hold 121.5 ps (out u_bank1 at SS)
   flat timing: shift at FF worst boundary setup 9320.4 ps (into u_bank3 at FF), hold 49.8 ps (out u_bank1 at FF)
   four_state: 6 functional outputs after reset and 48 scan outputs in test mode, 13718 samples, 0 unknown
   four_state: PASS            (RTL, then the same on both levels' final netlists)
   flat netlist check: 62403 leaf cells in the flat netlist, 20915 + 4 x 10372 = 62403 expected
   manifest: 40 files, 454.2 MB, in build/handoff/MANIFEST.csv
   handoff: PASS, set in build/handoff
   make signoff: every step passed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:20:18

The hand-off manifest of this run is ``runs/handoff_manifest.csv`` (run
c01, commit d1f857d).

After the release runs, ``signoff run --record`` on c01's layouts (runs s18
and s19, SIGNOFF PASS on both levels) renewed ``runs/signoff.csv``, the
figures that later sign-off runs are held to, from the released layouts.

Release runs
------------

s16 (``qbank``, 34 minutes at four jobs, beside ``make signoff``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2042 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS qbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

s17 (``qcache``, 51 minutes at ten jobs)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           3 of 3 items passed, 1813 s
   PASS  routing      5 of 5 items passed, 1867 s
   PASS  drc          3 of 3 items passed, 3036 s
   PASS  levels       1 of 1 items passed, 0 s      (qbank: build/signoff/qbank_release/report.json says PASS)
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS qcache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Worst items of s17::

   setup/func/SS   0.00875 ns, asid_read$_DFF_P_/QN to u_config/asid_value[5]$_DFF_P_/D
   hold/func/FF    0.008295 ns, g_port[1].u_lookup/port_tag[10]$_DFF_P_/QN to g_port[1].u_lookup/header_error_tag[10]$_DFF_P_/D
   hold/func/SS    0.011081 ns, scan_in[6] to g_bank[3].u_responses/entries[293]$_DFF_P_/SI
   setup/shift/SS  4.4819 ns, scan_in[18] to u_bank0/scan_in[2]
   slew/func/TT    58.881 ps (at most 60), g_port[1].u_rejections/read_pointer$_SDFF_PN0_/CLK; 0 of 5548 pins over
   port_skew/func/SS/core_clk  0.040884 ns (at most 0.05555), mean 0.4674; 0 of 613 port registers over
   drop/VDD        1.2471 % (at most 2), 8.73 mV at u_bank1
   drop/VSS        1.483 % (at most 2), 10.4 mV at u_bank2
   drop/VDD_SNS    0.036143 % (at most 2), 0.253 mV at u_sensor
   total           206.9 mW on the run test=workload, mode func, corner TT

Worst items of s16::

   setup/func/SS   0.04831 ns, u_pipeline/g_state[1].u_state/u_macro/rdata_out[63] to u_waiter_allocator/u_map_gate/u_icg/ENA
   hold/func/FF    0.006181 ns, u_response_buffer/g_read[64].column[6]$_DFF_P_/QN to u_response_buffer/g_read[9].column[6]$_DFF_P_/SI
   slew/func/TT    37.271 ps (at most 60); 0 of 3210 pins over
   drop/VDD        0.658 % (at most 1), 4.61 mV at clkbuf_sram_2
   die_area_um2    10446 (at most 10446)

Figures of the release
----------------------

From the release runs s16 and s17 unless the row names another check.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qbank``
     - ``qcache``
   * - Setup WNS, ``func`` at SS
     - +48.3 ps (an SRAM's ``rdata_out[63]`` to a clock gate's enable)
     - +8.8 ps (``asid_read`` to ``u_config/asid_value[5]``)
   * - Hold WNS at FF, SS, TT
     - +6.2, +29.2, +14.4 ps
     - +8.3, +11.1, +11.7 ps
   * - Slew, worst pin at SS
     - 300.2 ps (limit 320 ps)
     - 291.3 ps
   * - Clock pins at TT, worst
     - 37.3 ps (limit 60 ps)
     - 58.9 ps (``g_port[1].u_rejections/read_pointer``)
   * - Static IR drop
     - 0.66% VDD and VSS (limit 1.0%)
     - VDD 1.25%, VSS 1.48% (limit 2.0%), ``VDD_SNS`` 0.04%, with each bank
       at its own power
   * - Power at TT, ``workload`` test
     - 46.31 mW
     - 206.9 mW with the four banks
   * - DRC, LVS, routing
     - passed
     - passed; the deck ran on 165 of the die's 825 windows
   * - Clock skew and insertion at SS (``make targets-*``)
     - 52.0 ps, 253.5 ps
     - ``core_clk`` 98.5 ps, 531.2 ps; ``ahb_clk`` 25.7 ps, 215.4 ps
   * - Cells (``make targets-*``)
     - 10,365 standard cells, 57.5% of the core, SLVT 4.7%
     - 20,912 standard cells, SLVT 2.6%; aspect 1.333
   * - Flat timing across both levels
     -
     - ``func``: setup +13.4 ps at SS, hold +12.5 ps at SS and +4.3 ps at
       FF; ``shift`` over +49 ps

What is open
------------

Nothing that sign-off or the project's own checks judge is open:
``signoff/pending`` is empty. Limits that stand, with their figures:

- Every SRAM figure rests on the fakeram typical-only models.
- The top's DRC sample covers 165 of 825 windows.
- Five bank inputs reach their pin with more than the 60 ps of slew at which
  the partition's views are taken (a scratch session on c01's final layout
  at SS: ``scan_in[7]`` of ``u_bank0`` to ``u_bank3`` at 70.1, 83.7, 80.2
  and 66.3 ps, ``u_bank3/req_entry[13]`` at 62.2 ps); flat timing passes
  their paths.
- A clean build's partition differs from the main build's from its tree
  stage on (``c01_clean_build.rst``), so c01 is a layout of its own; it is
  the one released.
- The top's flow scripts for the tree, route, final stage and scan
  stitching still repeat parts of the common scripts; they were not
  folded, since that changes every stage's inputs and needs a full rebuild.
