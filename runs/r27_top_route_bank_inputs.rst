Top routed with bank-input buffers, clock splits on routed estimates and hold mended at global route (run r27)
==============================================================================================================

Run r27 built the top by make in the main build at 14 threads, from the
power grid stage on, with commit 15b67b7's grid (M7 stitches every 5.4 um
over the banks, every 10.8 um elsewhere) and the global-route stage of
commits f13765f to 68b1600. Each change there answers a miss of r25 that
the reports traced to its cause; run r27a, with a hold margin of 16 ps, was
stopped in its global route (see below).

Causes found on r25
-------------------

*Flat timing into the banks.* The banks' timing views give each input's
setup and hold as one number (``write_timing_model`` writes scalar
constraints), taken at an ideal slew at the pin. On r25 ``scan_in[31]``
reached ``u_bank1/scan_in[7]`` over a 90.8 ps wire at 291.4 ps of slew, and
the bank's hold buffer behind the pin then took 400.7 ps. Timing by the
views read +23.5 ps on that path (setup constraint 62.1 ps); flat timing
read -64.3 ps, so the bank's own delay grew by about 88 ps with the slew.
On r25's global route, 137 of 436 bank inputs were over 60 ps at SS, and
nine over 200 ps (``stall`` up to 333.4 ps).

*Clock pins at TT.* The 22 pins over 60 ps (up to 220.0 ps) sat on the leaf
nets of the address space's per-core gates 4 to 6, 87, 116 and 118. Their
global routes ran around the sensor: one leaf net with pins 15 to 40 um
from its driver went from (143, 144) down to y = 92 and back up at x = 185,
about 150 um, with 31.5 fF of wire. The tree stage splits nets on placement
estimates, which read these pins under 50 ps; routed estimates read 262 to
279 ps on the same pins, and extraction 212 to 220 ps.

*Slew at SS.* 19 of the 25 pins over 320 ps in s09 were already over it at
the end of r25's global route (a ``NAND2x1`` driving 20.3 fF at 324.8 ps;
hold buffers driving four registers at 269.6 ps that extraction read at
328.6 ps). The stage repaired slew once, before the branch delays and the
timing repair that came after it.

*Hold at FF.* The six endpoints at -4.2 ps in s09 lie behind one inverter
from another lookup register whose clock arrives 64 ps earlier. Routed
estimates had +11.2 ps there; in extraction both clock arrivals came 20 to
26 ps earlier and the path lost 15.4 ps. On r25's global route 451
endpoints were under 12 ps at FF, 29 under 8 ps. The inverter is already
of the slowest flavour (R), so a swap of threshold flavour, which needs no
new wire on this kit, could not serve: a script that tried it on r25's
final layout (not kept in the flow) found 3 usable swaps among 33
endpoints under 3 ps.

Changes at global route
-----------------------

- After the first global route and slew repair, every bank input over 60 ps
  at SS gets a buffer of its own 2 um outside the bank's nearest edge
  (``flow/qcache/bank_inputs.tcl``).
- The clock pins are measured again at TT on routed estimates (a copy of
  the database with its global route, read in a child session), and nets
  with a pin over 50 ps are split; a macro's clock pin gets a buffer of its
  own.
- Slew and capacitance are repaired again after the branch delays and the
  first timing repair, at a 25% slew margin.
- After hold repair at 8 ps, every endpoint under 14 ps at FF that has at
  least 100 ps of setup slack gets a delay cell before its pin. On r25's
  global route this placed 713 delay cells in three rounds and took hold at
  FF to +11.7 ps and at SS to +6.9 ps, setup staying at +10.1 ps.

Run r27a first raised the hold margin of the stage's repair from 8 to
16 ps: 3,205 endpoints fell under it and ``repair_timing -hold`` had placed
no buffer after 30 minutes, single-threaded, so it was stopped and the
margin went back to 8 ps with the mend above.
Global route
------------

Placement and the tree stage were rebuilt on the 15b67b7 grid (placement:
17,123 cells, 67.0% utilization, +113.6 ps with ideal clocks; after the
tree: setup +44.4 ps, hold +6.6 ps at FF). The global-route stage then
took 47 minutes, most of it in the first hold repair, which ran on one
thread for about 15 minutes::

   qcache: 29 of 5729 clock pins over 45 ps at TT, worst 103.6 ps
   qcache: 9 clock buffers split slow pins off their nets
   qcache: buffered 19 ports
   [INFO RSZ-0034] Found 314 slew violations.
   [INFO RSZ-0038] Inserted 516 buffers in 291 nets.
   qcache: 136 of 436 qbank inputs over 60 ps, each given a buffer beside its pin
   qcache: 38 of 5729 clock pins over 45 ps at TT, worst 68.6 ps
   qcache: 5 clock buffers split slow pins off their nets on routed estimates
   qcache: 268 branch delay buffers on routed estimates
   [INFO RSZ-0038] Inserted 101 buffers in 74 nets.
   qcache: hold mending round 1 put a delay cell before 627 pins
   qcache at global route: setup WNS 11.2 ps TNS 0.0 ps at SS, hold WNS 10.2 ps TNS 0.0 ps at FF, 915 hold buffers, 2816 s
   qcache: 10 slew and capacitance violations on routed estimates at SS
   qcache: 5 of 5729 clock pins over 60 ps at TT, worst 128.4 ps

Global route left no overflow (M2 17.0%, M3 23.1%, M4 to M6 about 15.5%,
M7 5.2%). On routed estimates the ``core_clk`` tree read a skew of 118.5 ps
and an insertion of 599.5 ps at SS by ``scripts/targets/clock_tree.tcl``
(r25: 123.6 ps and 599.1 ps at the same stage; 111.4 ps and 553.8 ps after
extraction).

Two classes were left at the end of the stage. The ten pins over 320 ps
all lie on two nets that ``u_bank1``'s outputs ``rsp_entry[47]`` and
``rsp_entry[28]`` drive, at 332.8 and 322.4 ps at the bank's own pin: the
banks' outputs are weak drivers (112 of 400 over 120 ps at SS), and neither
of the stage's two slew repairs mended these two nets. The clock pins over
60 ps lie on one leaf net of the address space (``g_core[15]``); when the
split on routed estimates ran, no clock pin was over 68.6 ps, so the branch
delays and repairs after it moved this net. Fixes for both were
tried in runs r28a and r28b below, at global route alone, while r27 went on to
detailed route; neither went into the flow.

Detailed route
--------------

.. list-table:: Markers after each pass, and minutes at 14 threads
   :header-rows: 1

   * - Pass
     - r27 markers
     - r27 minutes
     - r25 markers
     - r25 minutes
   * - 0
     - 11,664
     - 29
     - 12,195
     - 30
   * - 1
     - 2,064
     - 43
     - 2,087
     - 43
   * - 2
     - 1,873
     - 36
     - 1,721
     - 36
   * - 3
     - 244
     - 30
     - 150
     - 30
   * - 4 (guides)
     - 20
     - 21
     - 8
     - 18
   * - 5 (guides)
     - 4
     - 8
     - 4
     - 27
   * - 6 (guides)
     - 4
     - 7
     - 4
     - 16
   * - 7 (stubborn tiles)
     - 0
     - 13
     - 0
     - 30

The route took 3 h 7 min (r25: 3 h 51 min) and left no marker::

   [INFO DRT-0267] cpu time = 29:00:11, elapsed time = 03:06:37, memory = 22694.53 (MB), peak = 28039.30 (MB)
   qcache: detailed route done after 11310 s
   qcache: 0 routing markers left

.. image:: qcache_routed_r27.png

The picture and a count of cell area in 10 um bins of r27's global-route
database (x = 120 to 210 um, between the tables) show where the crowding
above the sensor comes from: the top's logic gathers in a band from y = 120
to 190 um, 40 to 73% covered (73% at x = 160 to 180 um, y = 160 to 170 um,
just north of the sensor's keep-out), while the spine south of y = 100 um
holds almost no cells (under 10% in every bin) and the strip from y = 200
to 240 um under 30%. Placement asked for 50%.

ECO judgement (run e05)
-----------------------

The ECO stage, by make at 4 threads on r27's route, judged it as sign-off
does (commit 68b1600)::

   qcache before ECO at SS: setup WNS 20.9 ps, hold WNS 5.3 ps, shift setup WNS 4467.0 ps, shift hold WNS 5.3 ps
   qcache before ECO at FF: setup WNS 248.0 ps, hold WNS 2.7 ps, shift setup WNS 4692.5 ps, shift hold WNS 2.7 ps
   qcache: misses 28 slew or capacitance violators, 5 clock pins over 60 ps, starting the ECO

Its repair split one clock net and put in 34 cells and resized 7, with 140
nets to route again (66 of them for wires over the 41 new or moved cells).
The run was stopped there, before detailed route: a reroute sweeps the
whole die in its first pass (about 30 minutes, run e04) and would have left
no time for sign-off in this session.

Final stage and sign-off without the ECO (run s10)
--------------------------------------------------

The final stage (fill, extraction, GDS with the banks merged, 136 s) ran
on r27's route in a scratch clone of commit 68b1600, with the partition's
build and sign-off report of the main build linked in; the flow's
extraction read setup +20.9 ps at SS and hold +2.7 ps at FF. A whole
``signoff run -j 10 --record`` (38 minutes) and the project's own checks
ran there on the same files; the lock check had no locked limits to read
in the scratch clone, and the run's figures were copied into
``runs/signoff.csv``.

Its verdict line::

   SIGNOFF FAIL qcache (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off and the project's checks on r27 without its ECO
   :header-rows: 1

   * - Check
     - r27, s10
     - r25, s09 and s09b
   * - setup and hold, both modes, SS, TT and FF
     - met at every corner: setup +11.2 ps, hold +2.7 ps (the ``slack``
       check failed only because its pending row had nothing left under
       it; the row is removed)
     - hold -4.2 ps at FF
   * - slew at SS
     - 28 pins over 320 ps, worst 390 ps, on the nets of ``u_bank1``'s
       outputs ``rsp_entry``
     - 25 pins, worst 359.3 ps
   * - clock pin slew at TT
     - 5 of 5,548 pins over 60 ps, worst 129.6 ps, one leaf net
       (``g_core[15]``)
     - 22 pins, worst 220.0 ps
   * - static IR drop
     - 1.25% ``VDD``, 1.48% ``VSS``, 0.04% ``VDD_SNS`` (306 feed points a net)
     - 1.37% ``VDD``, 1.27% ``VSS``, 0.04% ``VDD_SNS`` (s09b)
   * - routing, LVS, equivalence, crossings, bench, gate-level simulation,
       coverage, constraints, mutants, power, levels, goals
     - passed; power 207.1 mW with the banks' own 46.31 mW each
     - passed, but for levels and record in s09's copy
   * - DRC
     - passed on 165 of 825 windows
     - passed on 165 of 825 windows
   * - ``core_clk`` skew and insertion at SS (targets)
     - 100.6 ps and 550.4 ps: every target passes (at FF 79.9 ps and
       353.1 ps)
     - 111.4 ps (over by 0.4 ps), 553.8 ps
   * - flat timing, ``func``
     - setup -21.6 ps into ``u_bank2`` at SS (``scan_in[39]`` to the
       bank's ``scan_in[7]``, 229 ps of slew at the pin, no buffer); hold
       +0.5 ps
     - setup -64.3 ps into ``u_bank1``; hold +5.4 ps
   * - flat timing, ``shift``
     - passed (setup +8,837.4 ps, hold +49.9 ps)
     - passed
   * - scan shift, four-state on the final netlists
     - passed (48 chains; 0 of 13,718 samples unknown)
     - passed
   * - floorplan and scan targets of the stitched top
     - passed (5,544 of 5,544 scan flops in chains)
     - passed

What is left
------------

- Timing is met everywhere that sign-off looks, and the clock tree meets
  its targets; hold at FF came from -4.2 to met with the 640 delay cells.
- Flat timing misses only where setup repair removed the buffers before the
  banks' ``scan_in[7]`` (the 132 that stayed took the other bank inputs
  out of the miss). Commit e96018e keeps them.
- Slew on two bank-output nets and one clock leaf net remain, and the
  attempts to settle them at global route unsettled the crowded spine
  north of the sensor (runs r28a and r28b). The ECO stage mends both
  classes, but its reroute of the whole die does not fit a session after a
  three-hour route. The next step is placement: room for the top's logic
  in the strip north of the sensor, so that incremental routes there stop
  moving nets. A looser placement of the whole top (run r29, below) spreads
  the band but costs wire length and setup everywhere, so a screen over the
  band alone is the better-founded next try.

Attempts at the two leftover classes (runs r28a and r28b)
---------------------------------------------------------

Both ran the global-route stage alone on r27's tree database, in a scratch
copy, while r27 was in detailed route:

- r28a buffered every bank output over 120 ps (126 buffers) and ran the
  clock split on routed estimates and the slew repair once more at the end
  of the stage. The changed timing moved the branch delays (round 2: 511.4
  to 629.8 ps against r27's 524.4 to 629.5 ps), and the incremental global
  route after them overflowed by one or two tracks on eight gcells just
  above the sensor's keep-out (x 155 to 175 um, y 145 to 150 um), where
  the address space's clock and enable nets cross the spine; the stage
  stopped there (GRT-0116).
- r28b buffered only the outputs over 200 ps (60 buffers) with the same end
  of stage. Clock pins at TT all came under 60 ps (worst 54.0 ps on routed
  estimates), but setup fell to -50.7 ps at SS: a ``NAND2x1`` on the
  ``asid_read`` to ``lookup_asid`` paths drove 32.2 fF at 368.4 ps after the
  stage's last incremental route, and 1,477 hold buffers went in against
  r27's 915.

So the clock leaves and the slew near the sensor move with every
incremental route over that crowded strip of the spine. Neither change went
into the flow; the next step is the strip itself (room for the address
space's nets above the sensor), at placement.

Placement density 0.40 (run r29)
--------------------------------

Run r29 took the top from placement to global route in a scratch copy of
commit b35e932 at 6 threads, with the placement density at 0.40 in place of
0.50, to see whether a looser placement relieves the band north of the
sensor:

.. list-table:: r29 against r27, stage by stage
   :header-rows: 1

   * - Figure
     - r29 (density 0.40)
     - r27 (density 0.50)
   * - setup at placement (ideal clocks)
     - +64.7 ps
     - +113.6 ps
   * - setup and hold after the tree
     - +20.7 ps, +4.5 ps at FF
     - +44.4 ps, +6.6 ps at FF
   * - densest 10 um bin after the tree (x = 160 to 170 um, y = 160 to
       170 um)
     - 57%
     - 69%
   * - first global route: wire length, M2 and M3 use, extra iterations
       to clear overflow
     - 484,646 um, 24.4% and 27.9%, 36
     - 418,716 um, 17.0% and 23.1%, 13

The looser placement spread the band (bins from y = 100 to 190 um at 27 to
57% after the tree) and filled some of the spine south of the sensor, but
it cost 16% of wire length, half the setup margin after the tree, and more
than twice the router's iterations. Its global-route stage then buffered
238 bank inputs over 60 ps (r27: 136), since the spread logic lies farther
from the banks' pins. The rest of that stage had not finished when this
record was written, and r29 goes no further.

Notes kept with the flow scripts until release 1.0.1
----------------------------------------------------

- The global-route stage's setup repair removed the four buffers before the
  banks' ``scan_in[7]`` (``RSZ-0059``). For that reason the slow-input step
  of ``flow/common/eco.tcl`` measured the partition inputs again on the
  extracted wires.
