Build f01 from the mended RTL (runs f01, s20 to s23, f02, x02, x03)
===================================================================

Build f01 lays out the RTL with the two defects of review findings R20 and
R21 mended (``doc/design_review.rst``). It ran in a new clone with
``build/`` linked to an empty folder under /var/cache: the partition at
commit 6e7585b, the top through global route at commit 10bb6c2 and its
detailed route at 4f82621, which adds only tests. The flow is that of build d01
(commit 7a48c50); the commits since change the RTL of ``bank_pipeline`` and
``ahb_slave``, a comment of the top's functional SDC, tests and documents.
Build d01's layouts carry the old RTL and are not released.

The two defects
---------------

R20. On an AHB-Lite bus, HREADY is high in reset and in the cycle after
``ahb_rst_n`` is released, from the other slaves or the default slave. The
slave of release 1.0 drove ``ahb_hreadyout`` low in reset and held its
state register in reset until its synchronizer's output rose, two edges
after the release. A transfer sampled at the first edge was ignored, and
in its data phase the ready register, at its reset value, ended it OKAY:
a write had no effect, and a read returned stale data. The bench drove the
bus HREADY from this slave's ``ahb_hreadyout`` alone, which AHB-Lite does
not give, so it never saw this. Commit 91a0315 makes the slave's outputs
plain registers that are high in reset, and answers ERROR to a transfer
that starts before the slave leaves reset.

R21. A queue configuration pops its parked dequeues through the bank
pipeline one at a time, and only the issue of a new operation waited for
the sensor stall. A configuration that had issued before the alarm went on
popping through it, one pop every two cycles. Commit 6e7585b makes the
configuration's next pop wait, and reserve nothing, while the stall is
held. The other loops of the bank that start work without an issue were
read for the same gap: the clear after reset writes state and no response,
before the ports are ready, and the response drain only empties the
response buffer; neither needs the stall.

The alarm test behind the 2.82-cycle figure judged only the earliest
delayed operation, and ran no configuration under the alarm, so R21 passed
it. Commit 4f82621 judges every operation in every bank, adds
configurations popping 60 and 220 parked dequeues in each bank while the
alarm rises, and takes the figure from the latest issue seen after the rise
in all of these cases. It also adds the first transfers after an AHB reset
on a bus whose HREADY is high.

The tests against the old RTL, in scratch copies of the checkout with one
old file each (``signoff run signoff/qcache.toml --only bench``)::

   bank_pipeline.sv of 6e7585b~1:
   FAIL  bench  13 of 14 items passed
         fail run/test=alarm: ... bank 0 queue-disabled answer at N+9 while the alarm is high, fallen at N+152
   ahb_slave.sv of 6e7585b:
   FAIL  bench  (every test) ... ahb_hreadyout is not high in AHB reset
   ahb_slave.sv of 6e7585b, with the check of ahb_hreadyout in reset turned off:
   FAIL  bench  13 of 14 items passed
         MISMATCH ...: AHB write 1c001234 to 0964: OKAY, expected ERROR
         MISMATCH ...: register 0964 reads 00000000, expected 1c001234

With the mended RTL at 4f82621, ``signoff run signoff/qcache.toml --only
lock,design,bench,mutants,coverage`` and ``signoff run signoff/qbank.toml
--only lock,design,bench,coverage`` passed, with
``bench_alarm_stall_cycles=2.82``. The alarm test's log::

   alarm: alarm at edge 4527, fallen at edge 4608, held operations by bank 6 6 6 6
   alarm: first refused issue at edge 4530
   alarm: bank 0: alarm 1 cycles after the first answer, 5 answers before it, 0 during, 55 after, resumed at F+8
   ...
   alarm: bank 3: alarm 3 cycles after the first answer, 6 answers before it, 0 during, 214 after, resumed at F+8
   alarm: latest issue during an alarm at edge N+2

Partition
---------

``make views-qbank`` took 67 min 35 s, 61 min of it the detailed route at
four threads, which left no marker. The ECO stage found nothing that
misses and wrote its database unchanged.

.. list-table:: The partition of f01
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS
     - Other
   * - synthesis
     - 
     - 
     - 9,436 cells, 3,208 scan flops, SLVT 9.9%
   * - global route
     - +20.4 ps
     - +8.3 ps at FF
     - 488 hold buffers, no overflow
   * - extracted route
     - +38.3 ps
     - +7.2 ps at FF, +29.8 ps at SS
     - 0 routing markers; clock pins at TT worst 45.5 ps

Run s20, ``signoff run signoff/qbank.toml --release -j 2`` in the project
folder with ``build/`` linked to f01's folder::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        13 of 13 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 1506 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... bench_alarm_stall_cycles=2.82 synth_cells=9436 ... power_mw=46.319 period_ns=1.111
            setup_slack_ns=0.038278 hold_slack_ns=0.007203 ...
   SIGNOFF PASS qbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run s21, ``signoff run signoff/qbank.toml --record -j 2``, then renewed
the partition's rows of ``runs/signoff.csv`` (setup 0.038278 ns, hold
0.007203 ns, 9,436 synthesized cells, 107,809 um of wire) and gave SIGNOFF
PASS, 28 passed.

The command checks a draw of 36 of the partition's 120 windows. Two more
draws ran on f01's partition, each with its own folder::

   signoff run signoff/qbank.toml --only drc --seed 2 -j 2 --out ...   PASS  drc  3 of 3 items passed, 546 s
   signoff run signoff/qbank.toml --only drc --seed 3 -j 2 --out ...   PASS  drc  3 of 3 items passed, 579 s

No marker was judged in any draw; the stock markers that are not judged
numbered 13,954 (release run), 13,680 (seed 2) and 13,837 (seed 3). Which
windows the draws share was not worked out for f01, so the number of
windows checked in all lies between 36 and 108 of 120.

The surviving mutants are the three that the bench record gives as
equivalent (the upper state SRAM read at every edge, twice, and bit 2 of
``init_row`` inverted).

``make targets-qbank`` and ``make scan-shift-qbank`` in f01's folder::

   PASS layout utilization: 57.6% of 10006.0 um2, target 56% within 2 points
   PASS layout slvt: 5.4% (565 of 10475 standard cells), at most 25%
   PASS clock_tree_SS insertion core_clk: 273.4 ps at SS, at most 333
   PASS clock_tree_SS skew core_clk: 63.8 ps at SS over 3217 sinks, at most 111
   PASS clock_tree_FF insertion core_clk: 158.4 ps at FF, at most 333
   PASS clock_tree_FF skew core_clk: 38.2 ps at FF over 3217 sinks, at most 111
   scan_shift: PASS, 8 chains

SRAM timing and power rest on the fakeram typical-only models, so these
slack, power and IR figures are estimates.

.. image:: qbank_routed_f01.png

Top
---

The top's stages through global route took about 16 minutes at ten
threads, on the partition's f01 views::

   qcache: 15927 cells, 7 macros, 5542 scan flops, 4 other flops, 174 clock gates, SLVT 6.3%
   qcache: cells and taps 3311.2 um2, macros 49422.6 um2, utilization 66.8%
   qcache at global route: setup WNS 11.0 ps TNS 0.0 ps at SS, hold WNS 8.1 ps TNS 0.0 ps at FF, 471 hold buffers, 451 s
   qcache: 0 slew and capacitance violations on routed estimates at SS

Global route left no overflow (13.5% of the routing resource used). The
clock-tree target script on ``5_1_grt.odb`` with parasitics estimated from
the global route (``SPEF=global_route``, SS, nominal)::

   INFO core_clk register earliest 392.9 ps, mean 423.4 ps, latest 443.8 ps
   INFO core_clk qbank earliest 455.4 ps, mean 459.4 ps, latest 459.8 ps
   INFO core_clk droop_sensor earliest 411.7 ps, mean 421.0 ps, latest 421.0 ps
   INFO core_clk fakeram7_2048x39 earliest 444.1 ps, mean 457.1 ps, latest 461.0 ps
   PASS insertion core_clk: 461.0 ps at SS, at most 556
   PASS skew core_clk: 68.1 ps at SS over 5446 sinks, at most 111
   PASS insertion ahb_clk: 235.3 ps at SS, at most 556
   PASS skew ahb_clk: 24.2 ps at SS over 107 sinks, at most 111

At the same stage d01 read setup +11.0 ps, hold +1.4 ps with 643 hold
buffers, skew 80.5 ps and insertion 449.7 ps.

The top's detailed route ran at 14 threads and ended clean after ten
passes, in 12,463 s (3 h 28 min; c01 3 h 39 min, d01 5 h 49 min):

.. list-table:: Markers after each pass of the top's detailed route
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - f01 (4f82621)
     - 7,568
     - 1,972
     - 1,802
     - 412
     - 113
     - 52
     - 33
     - 25
     - 25
     - 0

The ECO stage took one round (631 s): 18 cells inserted, 7 resized, 86 nets
routed again, no marker::

   qcache before ECO at SS: setup WNS -16.0 ps, hold WNS 13.2 ps, shift setup WNS 4545.2 ps, shift hold WNS 19.4 ps
   qcache before ECO at FF: setup WNS 298.4 ps, hold WNS 5.5 ps, shift setup WNS 4739.8 ps, shift hold WNS 2.6 ps
   qcache after ECO at SS: setup WNS 11.6 ps, hold WNS 12.8 ps, shift setup WNS 4544.8 ps, shift hold WNS 19.3 ps
   qcache after ECO at FF: setup WNS 298.5 ps, hold WNS 8.0 ps, shift setup WNS 4739.7 ps, shift hold WNS 5.5 ps
   qcache after ECO, flat boundary: func at SS setup 75.9 ps, hold 32.2 ps; func at FF setup 285.5 ps, hold 18.8 ps; ...

``make targets-qcache``, ``check-floorplan-qcache``, ``scan-shift-qcache``,
``flat-timing-qcache``, ``four-state`` and ``four-state-final`` passed on
this layout.

.. image:: qcache_routed_f01.png

Run s22 and the state encoding of the AHB slave
-----------------------------------------------

Run s22, ``signoff run signoff/qcache.toml --release -j 10`` on f01's top
(17 min 52 s), failed::

   FAIL  gatesim      10 of 20 items passed, 340 s
         fail final/test=workload: fails from seed3: BENCH FAIL, after: MISMATCH cycle 2260 (2514130): CONFIG_STATUS reads 00 after a configuration
         (the same for the other nine tests)
   ERROR power        0 of 1 items passed: the workload test=workload fails on the final netlist
   ERROR ir           0 of 1 items passed: the same
   FAIL  rtl          5 of 6 items passed
         fail registers: 19 of 7858 registers' next states differ from the RTL: ahb_hreadyout, ahb_hresp, u_ahb.phase_address[10], ...
   FAIL  record       15 of 19 items passed
         fail wire_length_um: 3.2828e+05, recorded as 3.7355e+05 (within 7.47e+03)
   figures: ... setup_slack_ns=0.011579 hold_slack_ns=0.008003 ...
   SIGNOFF FAIL qcache (not signed off): 25 passed; failed: gatesim, rtl, power, ir, record

Timing, DRC on its 165-window draw, LVS, routing, equivalence, bench,
coverage and mutants passed. The cause is in the synthesis log: Yosys
found ``u_ahb/state`` as an FSM with no reset state, since R20's mend gave
it no reset and made the reset a term of its next state, and recoded it
one-hot in five bits. From a power-up value with no bit set, the recoded
register never leaves it, and the slave ends every transfer OKAY without
starting it. Commit f77b08e keeps the RTL's encoding
(``fsm_encoding = "none"``), whose next state sends every code to
``SLAVE_IDLE`` or an ERROR state in reset (review finding R22). The record
check's wire length is the top's row of ``runs/signoff.csv`` from release
1.0; the row is renewed by ``signoff run --record`` once the top passes.

The partition's RTL did not change, so its f01 layout and run s20 stand.
The top is laid out again from f77b08e on f01's partition (build f02).

Build f02: the top again, to global route
-----------------------------------------

In f01's folder at commit f77b08e, make's content stamps ran the top again
from synthesis, on f01's partition views; the synthesis log now finds one
FSM at the top, ``u_config/access_state``, which has a reset state. The
stages through global route took 15 minutes at ten threads::

   qcache: 15899 cells, 7 macros, 5540 scan flops, 4 other flops, 174 clock gates, SLVT 6.2%
   qcache at global route: setup WNS 7.3 ps TNS 0.0 ps at SS, hold WNS 13.0 ps TNS 0.0 ps at FF, 604 hold buffers, 419 s
   qcache: 0 slew and capacitance violations on routed estimates at SS

Global route left no overflow (14.3% of the routing resource used). The
clock-tree target script on ``5_1_grt.odb`` (``SPEF=global_route``, SS,
nominal)::

   PASS insertion core_clk: 460.0 ps at SS, at most 556
   PASS skew core_clk: 83.2 ps at SS over 5446 sinks, at most 111
   PASS insertion ahb_clk: 246.8 ps at SS, at most 556
   PASS skew ahb_clk: 33.5 ps at SS over 105 sinks, at most 111

As a trial, not a sign-off, ``signoff run --only rtl,gatesim,equiv -j 10``
ran with a copy of ``signoff/qcache.toml`` outside the repository whose
``odb`` is ``5_1_grt.odb``, so that the netlist written from the global
route database stood for the final one::

   PASS  equiv        6 of 6 items passed, 21 s
   PASS  rtl          6 of 6 items passed, 52 s
   PASS  gatesim      20 of 20 items passed, 146 s

The same checks failed on f01's final netlist in s22.

f02's detailed route
--------------------

The top's detailed route of f02 ran at 14 threads from 19:49 UTC, with
make's content stamps at commit b333ede. It came down to one marker at
pass 7 and kept it through every later pass. The router logged its
passes as::

   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M3
   Metal Spacing        1
   [INFO DRT-0267] cpu time = 07:35:25, elapsed time = 00:40:49, ...
   ...
   [INFO DRT-0195] Start 18th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0195] Start 19th stubborn tiles iteration.

.. list-table:: Markers after each pass of the top's detailed route
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8 to 18
   * - f02 (b333ede)
     - 11,084
     - 2,547
     - 1,984
     - 233
     - 44
     - 9
     - 9
     - 1
     - 1 (passes 12 to 14 were not run)

Passes 0 to 7 took 3 h 26 min, and each later pair of a stubborn and a
guides pass took 14 to 17 min. The router only stops before its 64th pass
when no marker is left, so the run was stopped at 00:19 UTC in pass 19,
after 4 h 30 min, and wrote no database. The marker's net is not known,
since the router writes its marker report only at the end. The router gave
342,259 um of wire after pass 7, against 328,225 um at the end of f01's
route.

The router repeats exactly at a fixed thread count, so the same run would
stop at the same marker. Commit 86b9c69 holds the top's router to ten
passes (f01 ended clean after ten) and adds the partition's fix stage to
the top, whose database (``5_3_fix.odb``) the ECO stage then reads.

Runs x02 and x03 tried the fix stage at the top in a scratch clone, on
f01's routed top, with a marker report written by hand that names two nets
at one marker (``_04999_`` and ``_10438_``), at seven threads. In x02 the
stage's plain ``detailed_route`` passed over the whole top again, and its
first pass stood at 857 markers at 80% after about 20 minutes::

   qcache: 1 markers after detailed route, on 2 nets
   qcache: round 1, rerouting 2 nets
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 80% with 857 violations.

x02 was stopped there. The fix stage now routes the nets at the markers
with every other net held as fixed wiring, through the ECO stage's route
script, and fails if a marker is left. In x03 it took 105 seconds::

   qcache: 1 markers after detailed route, on 2 nets
   qcache: rerouting 2 nets
   qcache: pin access done after 58 s
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   qcache: released 20372 held nets, wrote .../5_3_fix.odb after 103 s
   qcache: 0 routing markers left after 105 s

On f01's partition, which has no marker, the new fix stage wrote a
database with the same MD5 as f01's ``5_3_fix.odb``, so the partition's
later stages stand. The partition's stages and the top's stages through
global route are unchanged, so f02's global route stands.

The top of f02 is to be routed again under the bound, then fixed, repaired
by its ECO stage, finished and signed off under the release bars.
