Partition routed without markers
================================

Run r10 rebuilt the partition from its synthesized netlist with the fixes
that run r08 and sign-off run s01 called for: stacked SRAMs 0.54 um apart,
global route leaving 50% of M2 and 35% of M3 free, and a buffer on each input
port that meets logic. It ran the stage scripts of commit b0baf0e directly
with 6 threads (4 for the final stage and the views). The later commits
d1e62c4 and 3deaa09 change that placement code for several clocks and set
the frozen outline in the settings, and a floorplan from them was checked to
be identical.

::

   qbank placed: 9415 cells (SLVT 5.1%), 2561 taps, 7 macros, utilization 56.0%, WNS 146.3 ps, TNS 0.0 ps, 112 s
   qbank after tree: setup WNS 49.5 ps TNS 0.0 ps at SS, hold WNS 7.2 ps TNS 0.0 ps at FF, 104 s
   qbank at global route: setup WNS 17.8 ps TNS 0.0 ps at SS, hold WNS 8.1 ps TNS 0.0 ps at FF, 97 s
   qbank: detailed route done after 4650 s
   qbank: 0 routing markers left
   qbank extracted: setup WNS 47.7 ps TNS 0.0 ps at SS, hold WNS 5.8 ps TNS 0.0 ps at FF

Placement buffered 109 input ports. Hold repair added 379 buffers after the
tree and 19 at global route, against 73 and 28 in r07; the port buffers add a
stage in front of the input hold paths.

.. list-table:: Markers after each detailed pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - r08
     - 5,737
     - 872
     - 706
     - 20
     - 4, then 2 to the end
   * - r10
     - 4,957
     - 858
     - 601
     - 27
     - 0

The router stopped after pass 4 with no marker, in 78 minutes against 87 for
the 64 passes of r08. The SRAM gap removed the two markers that no pass could
clear, and the eased M2 and M3 cut the first pass's markers by 14%. The
passes themselves took about as long (18 to 27 minutes on a loaded machine),
so most of the router's time lies in the first three passes whatever the
layer settings.

On the final layout, ``scripts/targets/run_targets.sh qbank`` passed
(utilization 57.4%, SLVT 4.7%, insertion 253.1 ps at SS and 147.0 ps at FF,
skew 45.2 ps at SS and 27.7 ps at FF), and ``scripts/scan_shift_sim.sh qbank``
shifted all eight chains of the final netlist with no mismatch.

The views for the top were written from this layout, one corner a session.
The top's run r11 had already been started on the r08 views, whose outline
and pins are the same.

Whole sign-off run (s02)
------------------------

``signoff run signoff/qbank.toml --record`` on the r10 layout, at commit
c89e725, with the pending rows of s01 still listed:

::

   figures: synth_cells=9505 die_area_um2=10446 core_area_um2=10006 cell_area_um2=1949.2 wire_length_um=1.0864e+05 power_mw=46.313 period_ns=1.111 setup_slack_ns=0.046868 hold_slack_ns=0.005778
   SIGNOFF FAIL qbank (not signed off): 22 passed; failed: rtl, routing, ir, record; open: mutants, electrical

Routing, equivalence with the RTL and the record now pass, and their checks
failed only because their pending rows had nothing left under them. Three
misses remain:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Fix
   * - ``ir``
     - ``drop/VDD: 1.0251 % (at most 1), 7.18 mV at u_pipeline/g_state[1].u_state/u_macro``;
       s01 had read 0.98% on the r08 layout
     - M5 straps of the SRAM grid at 1.35 um pitch over each SRAM, six per
       net over a state SRAM in place of two (commit dafaf80)
   * - ``electrical``
     - ``slew/func/SS: 3 pins over; worst u_reset_sync/stage2$_DFF_PN0_/SETN 0.3351 ns (at most 0.32)``,
       down from 557 ps, now behind the port buffer's long net
     - repair at global route with a 20% slew margin (commit that adds this
       record)
   * - ``mutants``
     - 20 of 30 caught (66.7%) against 85%. With every module's file listed,
       the mutants reach the waiter allocator's node finder and its priority
       encoder, which the top's draw had not hit the same way
     - better bench tests
