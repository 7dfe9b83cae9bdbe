Runs
====

Each row is one run of the flow or of the sign-off command, with the commit
that it ran on. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
derates and 30 ps setup uncertainty, and hold at the fast corner, unless a
note says otherwise. Placement slack uses ideal clocks. SRAM timing rests on
the fakeram typical-only models, so every slack figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, utilization
   * - r01
     - 6d80674
     - ``qbank``
     - placement
     - +159.9
     - 0
     - not timed
     - not run
     - not run
     - 9,512 synthesized, 9,313 placed and 2,552 taps, 55.9%
   * - r02
     - 6d80674
     - ``qcache``
     - placement, stopped by its checks
     - -20.5
     - -38.6
     - not timed
     - not run
     - not run
     - 15,581 synthesized, 16,620 placed, 73.5% (die 298.9 x 246.2 um)
   * - r03
     - 94a7931
     - ``qbank``
     - scan, clock tree, global route
     - +16.7
     - 0
     - +10.2
     - none reported
     - not run
     - 12,904 after the tree and repair
   * - r04
     - 94a7931
     - ``qbank``
     - detailed route, stopped when its job ended
     -
     -
     -
     -
     - 5,529 markers after the first pass, 783 after the second
     -
   * - r05
     - a42a023
     - ``qcache``
     - placement on the 4:3 die, from a clean clone
     - -20.2
     - -20.2
     - not timed
     - not run
     - not run
     - 16,823 placed, 66.9% (die 328.3 x 246.2 um)
   * - r06
     - a42a023
     - ``qcache``
     - scan, clock trees, global route, on the placed bank's views
     - -53.2
     - -406.9
     - +10.4
     - none reported
     - 7,424 markers at 70% of the first detailed pass, stopped
     - 24,176 after repair, 68.1%
   * - r07
     - 576d440
     - ``qbank``
     - scan, clock tree, global route, chains ordered by clock gate
     - +22.5
     - 0
     - +8.1
     - none reported
     - not run
     - 10,322 after the tree and repair (73 hold buffers after the tree)
   * - r08
     - 576d440
     - ``qbank``
     - detailed route (64 passes, 87 min), fill, extraction, GDS, views
     - +41.7
     - 0
     - +6.2
     - none reported
     - 2 router markers (SRAM pin against the SRAM below)
     - 10,322, 57.7%
   * - s01
     - 630646b
     - ``qbank``
     - whole ``signoff run`` on r08, SIGNOFF FAIL (23 passed)
     - +41.7
     - 0
     - +6.2
     -
     - 2 routing markers; DRC passed
     - power 46.3 mW
   * - r09
     - 78855e2
     - ``qcache``
     - scan, clock trees, global route on the r06 netlist at density 0.50;
       detailed route stopped in its second pass at 19 GB
     - +11.0
     - 0
     - +5.7
     - 0
     - 9,757 markers after the first pass (54.5 min, 6 threads)
     - 1,090 hold buffers
   * - r10
     - b0baf0e
     - ``qbank``
     - full flow to GDS and views with the SRAM gap, eased M2 and M3 and port
       buffers
     - +47.7
     - 0
     - +5.8
     - none reported
     - 0 router markers after 5 passes (78 min)
     - 10,236, 57.4%
   * - s02
     - c89e725
     - ``qbank``
     - whole ``signoff run --record`` on r10, SIGNOFF FAIL (22 passed)
     - +46.9
     - 0
     - +5.8
     -
     - routing and DRC passed; IR 1.0251% against 1.0%
     - power 46.3 mW
   * - r11
     - b0baf0e
     - ``qcache``
     - frozen RTL on the r08 partition views: placement, scan, clock trees,
       global route, detailed route started
     - +10.5
     - 0
     - -3.8
     - 0
     - 10,687 markers after the first pass (43.6 min, 10 threads), 1,817
       after the second, 1,468 after the third, 133 after the fourth, 28 after the fifth
     - 17,057 placed, 67.0%; 683 hold buffers
   * - r12
     - 0566bb2
     - ``qbank``
     - full flow to GDS and views with SRAM straps and slew margin
     - +41.7
     - 0
     - +7.0
     - none reported
     - 0 router markers after 7 passes (88 min)
     - 10,234, 57.4%
   * - s03
     - 3d2ee51
     - ``qbank``
     - whole ``signoff run --record`` on r12, FAIL only on the stale IR row
       and the open slew item
     - +41.7
     - 0
     - +7.0
     -
     - routing and DRC passed; IR 0.63%
     - power 46.3 mW
   * - r13
     - 5043f39
     - ``qbank``
     - full flow to GDS and views with one tie cell a tied pin and the pin
       plan, route at 4 threads
     - +45.0
     - 0
     - +6.6
     - none reported
     - 0 router markers after 7 passes (103 min)
     - 10,365, 57.5%
   * - s04
     - d5ec138
     - ``qbank``
     - whole ``signoff run --record`` on r13, with the electrical row
       taken out of the pending list, SIGNOFF PASS
     - +48.6
     - 0
     - +6.6
     -
     - routing, DRC and LVS passed; IR 0.66%
     - power 46.3 mW
   * - e01
     - ce62855
     - ``qbank``
     - timing ECO stage on copies of the r12 and r13 databases, one with a
       forced hold miss
     - +41.5
     - 0
     - +8.4 (from -3.0)
     -
     - 0 markers after 7 passes (75 min)
     - 20 hold buffers
   * - r14
     - 5043f39
     - ``qcache``
     - placement to detailed route on the r12 views with the partition's
       pins frozen; final stage on a copy, ECO stopped
     - +6.2 extracted (-25.4 at global route)
     - 0
     - -7.6 extracted
     - none reported
     - 0 router markers after 8 passes (276 min)
     - 17,085 placed, 19,165 routed
   * - h03
     - 0bb2f51
     - both
     - flat timing with the port budgets read after the scenes, on the r13
       partition and the r14 top at global route
     - -19.4 (func), scan input
     -
     - +19.3 (func), +42.3 (shift)
     -
     -
     - estimates, not sign-off figures
   * - s05
     - 0bb2f51
     - ``qcache``
     - whole ``signoff run --record`` on r14 without the ECO; FAIL on
       structure, electrical, slack, clocks, ir and macros
     - +6.2
     - 0
     - -7.6
     -
     - routing and LVS passed; IR 0.98% after the feed-point fix
     - see the record of r14
   * - s06
     - e3e7ec7
     - ``qbank``
     - whole ``signoff run --record`` on the r13 GDS as written again by the
       final stage after the ECO stage was put in front of it, SIGNOFF PASS
     - +48.6
     - 0
     - +6.6
     -
     - routing, DRC and LVS passed
     - 17 min at eight jobs

   * - r15
     - 294f448 to ec85842
     - ``qcache``
     - synthesis to global route on the r13 views, in a scratch copy at 4
       threads: port buffers, slew repair with ``test_mode`` freed, hold
       mending, clock net splits
     - -8.2 at global route
     - -8.2
     - +7.0
     - none
     - not run
     - 17,123 placed, 845 hold buffers
   * - e02
     - dbb96af
     - ``qcache``
     - ECO on the r14 route in the main build: views refresh, 19 port
       buffers, 9 clock splits, 130 slew buffers, 43 hold cells; reroute
       stopped by DRT-1231 in its third attempt after 3 h 44 min
     - 
     - 
     - at least +7 estimated before the reroute (the mending bound)
     - 
     - 2,486 markers when it stopped
     - 201 cells added, 27 resized
   * - r16
     - ec85842
     - ``qcache``
     - detailed route of the r15 database at 14 threads, outside the main
       build
     - 
     - 
     - 
     - 
     - 11,802 / 1,973 / 1,417 markers after its first three passes (24
       to 30 min each; r14: 11,046 / 2,338 / 1,634); ended in its fourth
       pass without a database, and r17 repeated it
     - 
   * - r17
     - 8bc0978
     - ``qcache``
     - detailed route of the r15 database in the main build at 14 threads
       (2 h 50 min); ECO stage stopped in its second reroute after
       DRT-1231; final stage on the route without the ECO's edits
     - +4.2 extracted (-13.1 in sign-off)
     - 0
     - -9.8 extracted at FF (-12.5 at SS in sign-off)
     - none reported
     - 0 router markers after 8 passes
     - 19,513 routed
   * - s07
     - 8bc0978
     - ``qcache``
     - whole ``signoff run --record -j 11`` on r17 without its ECO (35 min);
       FAIL on ir and on two stale pending rows (macros, levels); open
       slack, clocks, electrical
     - -13.1
     - 
     - -12.5 at SS
     - 
     - routing, DRC (165 of 825 windows) and LVS passed; IR 4.94% VDD,
       5.95% VSS
     - power 206.3 mW with the banks (estimate)
   * - r18
     - working copy before ef06840
     - ``qcache``
     - tree and global route from r15's scan database at one thread, branch
       window 80 ps at the tree stage
     - -3.7 at global route
     - -3.7
     - +2.5
     - none
     - not run
     - 11 branch delay buffers; skew 130.9 ps estimated
   * - r19
     - working copy before ef06840
     - ``qcache``
     - as r18 with a 60 ps window
     - -35.8 at global route
     - -132.3
     - +0.4
     - none
     - not run
     - 106 branch delay buffers; skew 115.4 ps estimated
   * - r20
     - working copy before ef06840
     - ``qcache``
     - as r18 with a 70 ps window
     - +10.7 at global route
     - 0
     - +2.1
     - none
     - not run
     - 23 branch delay buffers; skew 140.9 ps estimated
   * - r21
     - ef06840
     - ``qcache``
     - r18's tree, then a 90 ps window again on routed estimates at global
       route; repeated on the committed code with the same figures
     - +6.9 at global route
     - 0
     - +2.5
     - none
     - not run
     - 11 + 80 branch delay buffers, 796 hold buffers; skew 102.0 ps
       estimated
   * - r22
     - ef06840
     - ``qcache``
     - synthesis to global route by make in a scratch copy at 6 threads, on
       the partition's r13 views
     - +6.9 at global route
     - 0
     - +2.5
     - none
     - not run
     - same figures as r21: 11 + 80 branch delay buffers, 796 hold
       buffers, skew 102.0 ps and insertion 575.3 ps estimated
   * - g01
     - working copy before acbf2ec
     - ``qcache``
     - r17's final layout with its supply grid rebuilt (M8/M9 1.92 um at
       6.0 um), and sign-off's static drop script of s07 on it
     - 
     - 
     - 
     - 
     - 
     - IR 2.11% VDD, 2.20% VSS, 0.04% VDD_SNS
   * - g02
     - acbf2ec
     - ``qcache``
     - as g01, with M7 stitches every 5.4 um
     - 
     - 
     - 
     - 
     - 
     - IR 1.37% VDD, 1.27% VSS
   * - e03
     - fa69bf6 (working copy)
     - ``qcache``
     - the ECO stage on r17's route, no DEF round trip, 6 threads in a
       scratch copy; stopped by hand in the first pass of detailed route
       to leave memory to r25
     - -13.1 before; its one endpoint repaired
     - 
     - -16.8 at SS before; 36 endpoints repaired
     - 
     - 1,064 markers at 40% of the first pass (25 min)
     - 62 cells added, 5 resized; 391 nets rerouted
   * - r23
     - db723c4 with ``-balance_levels``
     - ``qcache``
     - tree stage in a scratch copy at 3 threads
     - +44.4 after the tree
     - 0
     - +6.6
     - 
     - not run
     - obsolete option (CTS-0132); same database as r22
   * - r24
     - db723c4 with ``-no_insertion_delay``
     - ``qcache``
     - tree stage in a scratch copy at 3 threads; stopped in global route
     - +21.3 after the tree
     - 0
     - +6.9
     - 
     - not run
     - 253 branch delay buffers and 1,253 hold buffers after the tree (r22:
       11 and 534)
   * - s08
     - 9f2c756
     - ``qbank``
     - whole ``signoff run -j 2 --record`` on r13's layout with the
       partition's outline as a locked goal
     - +48.6
     - 0
     - +6.6
     - 
     - passed
     - SIGNOFF PASS; die 10,446 um2 (goal at most 10,446.5)
   * - r25
     - acbf2ec
     - ``qcache``
     - grid, placement, tree, global and detailed route by make in the main
       build at 14 threads (3 h 51 min of detailed route)
     - +10.1 at global route, +2.4 extracted
     - 0
     - +4.7 at global route, -12.9 extracted at FF
     - none
     - 0 router markers after 8 passes
     - 19,957 routed; 214 branch delay and 1,004 hold buffers
   * - r26
     - acbf2ec with the grid of 15b67b7
     - ``qcache``
     - global route of r25's tree database with the M7 stitches dense over
       the banks only, scratch copy at 3 threads
     - +10.6 at global route
     - 0
     - -1.4
     - none
     - not run
     - 125 branch delay and 902 hold buffers; skew 104.9 ps and insertion
       587.0 ps estimated
   * - g03
     - 15b67b7 (working copy)
     - ``qcache``
     - r17's final layout with the grid of 15b67b7, sign-off's static drop
       script of s07
     - 
     - 
     - 
     - 
     - 
     - IR 1.25% VDD, 1.48% VSS
   * - e04
     - fa69bf6
     - ``qcache``
     - the ECO stage by make on r25's route at 14 threads; stopped at the
       start of the second pass of detailed route
     - +2.4 before
     - 
     - -8.9 at SS and -12.9 at FF before; 104 endpoints repaired
     - 
     - 3,459 markers after the first pass (32.7 min)
     - 138 cells added, 7 resized; 444 nets rerouted
   * - s09
     - 9f2c756 (flow of acbf2ec)
     - ``qcache``
     - whole ``signoff run -j 8`` on r25 without its ECO, in a scratch copy
       without the partition's sign-off report
     - met
     - 
     - -4.2 at FF
     - 
     - routing, LVS and DRC (165 of 825 windows) passed; levels and
       record failed for want of the partition's report in the copy
     - slew 25 pins over, clock pins 22 over at TT; IR read without the
       banks' power (see s09b)
   * - s09b
     - 9f2c756 (flow of acbf2ec)
     - ``qcache``
     - ``signoff run --only power,ir -j 8`` on r25 without its ECO, with the
       partition's report of s08
     - 
     - 
     - 
     - 
     - 
     - power 206.9 mW; IR 1.37% VDD, 1.27% VSS, 0.04% VDD_SNS
   * - s11
     - 68b1600
     - ``qbank``
     - whole ``signoff run --release -j 1`` on r13's layout in the main
       build (74 min)
     - +48.6
     - 0
     - +6.6
     - 
     - passed
     - SIGNOFF PASS under the release bars; nothing open for ``qbank``
   * - r27a
     - f13765f
     - ``qcache``
     - grid, placement, tree and global route by make at 14 threads, with a
       hold margin of 16 ps at global route; stopped in hold repair
     - 
     - 
     - 3,205 endpoints under 16 ps; no buffer placed in 30 minutes
     - none
     - not run
     - 
   * - r27
     - 68b1600
     - ``qcache``
     - grid, placement, tree, global and detailed route by make in the main
       build at 14 threads
     - +11.2 at global route, +20.9 extracted
     - 0
     - +10.2 at global route, +2.7 extracted at FF
     - none
     - 0 router markers after 8 passes (3 h 7 min)
     - 20,766 routed; 268 branch delay and 915 hold buffers, 640 delay
       cells, 132 bank input buffers
   * - r28a
     - 68b1600 with bank outputs over 120 ps buffered and a second clock
       split and slew repair at the end of global route (scratch copy)
     - ``qcache``
     - global route of r27's tree database at 2 threads; stopped by an
       incremental global route that overflowed above the sensor
       (GRT-0116)
     - 
     - 
     - 
     - overflow of 1 to 2 tracks at 8 gcells
     - not run
     - 126 bank outputs buffered
   * - r28b
     - as r28a, bank outputs over 200 ps buffered (scratch copy)
     - ``qcache``
     - global route of r27's tree database at 1 thread
     - -50.7 at global route
     - -161.0
     - -3.5
     - none
     - not run
     - clock pins at TT all under 60 ps (54.0 ps); 5 slew violators; a
       NAND2x1 driving 32.2 fF at 368 ps after the last incremental route
   * - e05
     - 68b1600
     - ``qcache``
     - the ECO stage by make at 4 threads on r27's route; stopped once its
       repair was done, before detailed route
     - +20.9 before
     - 
     - +2.7 at FF before, both modes
     - 
     - not run
     - 28 slew violators and 5 clock pins before; 34 cells added, 7
       resized, 140 nets to route
   * - s10
     - 68b1600
     - ``qcache``
     - whole ``signoff run -j 10 --record`` on r27 without its ECO, in a
       scratch clone with the partition's build and report linked in
     - met
     - 
     - met
     - 
     - routing, LVS and DRC (165 of 825 windows) passed
     - slew 28 pins over (390 ps), clock pins 5 over at TT (129.6 ps);
       IR 1.25% VDD, 1.48% VSS, 0.04% VDD_SNS
   * - r29
     - b35e932 with the placement density at 0.40 (scratch copy)
     - ``qcache``
     - placement, tree and global route at 6 threads
     - +64.7 at placement, +20.7 after the tree
     - 0
     - +4.5 after the tree
     - none after 36 extra iterations
     - not run
     - 17,089 cells placed; wire length at global route 484,646 um (r27:
       418,716 um)
   * - s12
     - 5484927
     - ``qbank``
     - whole ``signoff run --release -j 4`` on the layout of r13
     - met (+48.6)
     - 
     - met (+6.6)
     - 
     - passed
     - SIGNOFF PASS under the release bars, nothing open; 23 minutes
   * - e06
     - 5484927
     - ``qcache``
     - the ECO stage by make on r27's route, whole-die detailed route;
       stopped after its third pass
     - +20.9 before
     - 
     - +2.7 at FF before
     - 
     - 1,931, 1,083 and 13,001 markers after passes 0 to 2
     - 39 cells added, 7 resized, 154 nets
   * - e07
     - 5484927 with the held route (working tree)
     - ``qcache``
     - ECO with the changed nets routed alone; a buffer beside each slow
       partition input
     - -21.9 (stage)
     - 
     - -0.0 at FF
     - 
     - no marker after 9.8 minutes of route
     - 0 slew violators, 0 clock pins over 50 ps
   * - e08
     - as e07, the buffer halfway and delay cells on every endpoint under
       14 ps
     - ``qcache``
     - ECO
     - -11.3 (stage), -44.1 (fresh session)
     - 
     - +0.2 at FF
     - 
     - no marker after 13.8 minutes for 1,004 nets
     - 3 slew violators (output ports)
   * - e09
     - as e08, the slow inputs' drivers strengthened instead
     - ``qcache``
     - ECO by make, round 1; stopped on hold
     - +19.2
     - 
     - -0.8 at FF
     - 
     - no marker after 9.1 minutes
     - 0 slew violators, 0 clock pins over 50 ps
   * - e10
     - 92ecdab's stage less its child-session judgement
     - ``qcache``
     - ECO round 2 on e09's route, by hand with the stage's environment
     - +19.2
     - 
     - +8.0 at FF, +9.1 at SS
     - 
     - no marker after 2.3 minutes for 9 nets; 3 nets left without a wire
     - 2 delay cells
   * - e11
     - 92ecdab
     - ``qcache``
     - e10 again with both modes judged in child sessions
     - +19.2
     - 
     - +8.0 at FF
     - 
     - no marker
     - database identical to e10's, the same 3 nets without a wire
   * - e12
     - d13958f
     - ``qcache``
     - e11 with the held nets' guides restored
     - +19.2
     - 
     - +8.0 at FF, +9.1 at SS
     - 
     - no marker, no net without a wire, 3.4 minutes of route
     - the layout that s14 judged
   * - s13
     - d13958f
     - ``qcache``
     - whole ``signoff run --record`` on e12, started with the pending rows
       for slew and clock pins still in place; stopped in DRC
     - met
     - 
     - met
     - 
     - LVS passed
     - electrical and clocks failed only for their pending rows
   * - s14
     - d13958f
     - ``qcache``
     - whole ``signoff run --record -j 12`` on e12
     - +8.9 (``func`` at SS)
     - 
     - +8.0 at FF
     - 
     - DRC (165 of 825 windows), LVS and routing passed
     - SIGNOFF PASS; clock pins up to 49.3 ps at TT; IR 1.48%; 207.0 mW
   * - e13
     - uncommitted, before 5ad0bb4
     - ``qcache``
     - ECO on r27's route with flat timing's first judgement; stopped in
       its route
     - -10.3 (constraints read before the parasitics)
     - 
     - +2.7 at FF
     - 
     - not routed to the end
     - the flat sessions read the functional SDC in both modes, and the
       listed endpoints were not found in the database
   * - e14
     - uncommitted, before 5ad0bb4
     - ``qcache``
     - ECO round 1 with a buffer beside each slow bank input; stopped
     - +3.0; flat -23.7
     - 
     - -0.0 at FF; flat -8.6 at SS
     - 
     - no marker
     - 66 cells inserted
   * - e15
     - uncommitted, before 5ad0bb4
     - ``qcache``
     - ECO with a repeater halfway; stopped before its repairs by an error
       in the script
     - +11.2 before the ECO; flat -57.0
     - 
     - +2.7 at FF
     - 
     - not routed
     - 
   * - e16
     - 5ad0bb4 but for comments
     - ``qcache``
     - ECO, two rounds by make, on r27's route
     - +20.7; flat +8.8
     - 
     - +7.7 at FF, +9.0 at SS; flat +6.9 at SS
     - 
     - no marker; 258 and 64 nets routed
     - 87 cells inserted, 18 resized
   * - e17
     - 5ad0bb4
     - ``qcache``
     - e16 again by make, both rounds end to end (51.5 minutes)
     - +20.7; flat +8.8
     - 
     - +7.7 at FF, +9.0 at SS; flat +6.9 at SS
     - 
     - no marker
     - the same figures as e16; the layout that s15 judged
   * - s15
     - 5ad0bb4
     - ``qcache``
     - whole ``signoff run --record -j 10`` on e17
     - +20.7 (``func`` at SS)
     - 
     - +7.7 at FF, +9.0 at SS
     - 
     - DRC (165 of 825 windows), LVS and routing passed
     - SIGNOFF PASS, 29 passed; clock pins up to 49.2 ps at TT; IR 1.48%;
       207.05 mW; flat timing passed in both modes at SS and FF
   * - c01
     - f8e0bd0, then 5ad0bb4
     - both
     - clean build in a new clone with an empty ``build/``, by make: the
       partition to its views and sign-off, the top through its final stage
     - ``qbank`` sign-off met; ``qcache`` -16.2 at global route
     - -16.2 (one endpoint)
     - ``qbank`` met; ``qcache`` +10.3 at FF at global route
     - none at global route
     - ``qbank`` SIGNOFF PASS (28 passed)
     - the top routed with no marker in 3 h 39 min at 14 threads (peak
       28.0 GB); its ECO (one round, 31.6 minutes) read setup +8.8 ps,
       hold +8.3 ps at FF, flat +13.4 ps and +4.3 ps; final stage built;
       ``make signoff`` at d1f857d passed every step in 1 h 20 min
       (``qcache`` SIGNOFF PASS, 29 passed; flat timing, targets, scan
       shift, four-state, hand-off); the build of release 1.0, see
       ``c01_clean_build.rst`` and ``release_1.0.rst``
   * - s16
     - d1f857d
     - ``qbank``
     - whole ``signoff run --release -j 4`` on c01
     - +48.3
     - 
     - +6.2 at FF
     - 
     - passed
     - SIGNOFF PASS under the release bars, 29 passed, nothing open; lock
       compared; 34 minutes
   * - s17
     - d1f857d
     - ``qcache``
     - whole ``signoff run --release -j 10`` on c01
     - +8.8 (``func`` at SS)
     - 
     - +8.3 at FF, +11.1 at SS
     - 
     - DRC (165 of 825 windows), LVS and routing passed
     - SIGNOFF PASS under the release bars, 30 passed, nothing open; lock
       compared; clock pins up to 58.9 ps at TT; IR 1.48%; 206.9 mW;
       51 minutes
   * - s18
     - 81680de
     - ``qbank``
     - whole ``signoff run --record -j 4`` on c01
     - +48.3
     - 
     - +6.2 at FF
     - 
     - passed
     - SIGNOFF PASS, 28 passed; renewed the partition's rows of
       ``runs/signoff.csv`` from the release layout
   * - s19
     - 81680de
     - ``qcache``
     - whole ``signoff run --record -j 7`` on c01
     - +8.8 (``func`` at SS)
     - 
     - +8.3 at FF
     - 
     - DRC (165 of 825 windows), LVS and routing passed
     - SIGNOFF PASS, 29 passed; renewed the top's rows of
       ``runs/signoff.csv`` from the release layout; 84 minutes
   * - x01
     - 86e0aa6
     - ``qbank``
     - clean build to the views, unfolded flow with the SRAMs in name order
     - +45.7 (extracted)
     - 0
     - +6.6 at FF
     - none
     - no routing marker
     - 22 stage outputs, the reference for c02 and c03; 1 h 41 min
   * - c02
     - c943a59, then 4574782
     - both
     - clean build, folded flow: the partition to its views, the top to
       global route (stopped four times on the way, see the record)
     - +45.7 (``qbank`` extracted)
     - 0
     - +6.6 at FF (``qbank``)
     - none
     - no routing marker (``qbank``)
     - partition's 22 outputs the same as x01's; the top at 88c126c:
       setup -48.7, hold +11.7 at FF, 981 hold buffers, skew 116.1 and
       insertion 507.9 on routed estimates; to be release 1.0.1's build
   * - c03
     - c943a59, then 4574782
     - both
     - clean build beside c02, the partition to its views and the top to
       global route
     - +45.7 (``qbank`` extracted)
     - 0
     - +6.6 at FF (``qbank``)
     - none
     - no routing marker (``qbank``)
     - partition's 22 outputs and the top's 9 through global route the
       same as c02's
   * - b01
     - c943a59 to f57afd3
     - ``qcache``
     - tree stage and global route by hand on c01's placement and views;
       global route stopped three times (EST-0104, RSZ-3006)
     - +53.1 after the tree
     - 0
     - +2.9 at FF after the tree
     - none at the stops
     - not run
     - two root delay buffers where c01 had five; registers 450.8 to
       534.1 ps on routed estimates, c01 510.8 to 606.1 ps
   * - r30
     - f56d4da
     - ``qcache``
     - global route alone on c02's tree database, five variants of layer
       costs and tree rules, no repair
     - -278.0 stock, -30.1 with ``-resistance_aware`` (routed estimates,
       before repair)
     - -6,030.8 stock, -72.9
     - not timed
     - none
     - not run
     - registers and macros spread over 100.8 ps on the stock costs and
       45.2 ps with ``-resistance_aware`` (nominal); cause: detours of the
       tree's root nets through the centre
   * - d01
     - 7a48c50
     - both
     - release 1.0.1's build in c02's folder, every stage of both levels
       run again at this commit: the partition to its views, the top to
       detailed route (0 markers after 13 passes)
     - +11.0 (``qcache`` at global route)
     - 0
     - +1.4 at FF (``qcache`` at global route)
     - none
     - not run
     - the partition's 22 outputs the same as c03's, SIGNOFF PASS under
       the release bars; the top at global route the same as d02's, skew
       80.5 and insertion 449.7 on routed estimates, 643 hold buffers; on
       the extracted route before the ECO skew 101.9 and insertion 457.0
       at SS
   * - d02
     - fab8056
     - ``qcache``
     - second top to global route on c03's partition, beside d01
     - +11.0
     - 0
     - +1.4 at FF
     - none
     - not run
     - every output through global route the same as d01's
   * - f01
     - 6e7585b (``qbank``), 10bb6c2 (``qcache``)
     - both
     - the mended RTL of R20 and R21 in a new clone: the partition to its
       views, the top to its final layout (detailed route clean after ten
       passes, ECO of 18 cells)
     - +38.3 (``qbank`` extracted), +11.6 (``qcache`` after its ECO)
     - 0
     - +7.2 at FF (``qbank`` extracted), +8.0 at FF (``qcache`` after its
       ECO)
     - none
     - no routing marker at either level
     - ``qbank`` 9,436 synthesized, 10,475 routed, 57.6%; ``qcache``
       15,927 synthesized, skew 68.1 and insertion 461.0 at global route,
       471 hold buffers
   * - s20
     - 4f82621
     - ``qbank``
     - ``signoff run --release -j 2`` on f01's partition
     - +38.3
     - 0
     - +7.2 at FF
     - not judged
     - passed
     - SIGNOFF PASS under the release bars, 29 passed
   * - s21
     - 340c870
     - ``qbank``
     - ``signoff run --record -j 2`` on f01's partition
     - +38.3
     - 0
     - +7.2 at FF
     - not judged
     - passed
     - SIGNOFF PASS, 28 passed; the partition's rows of ``signoff.csv``
       renewed
   * - s22
     - 8756854
     - ``qcache``
     - ``signoff run --release -j 10`` on f01's top
     - +11.6
     - 0
     - +8.0 at FF
     - not judged
     - passed
     - SIGNOFF FAIL: gatesim (final netlist from the third random start),
       rtl (19 registers of ``u_ahb``), power and IR (their workload run
       fails the same way), record (wire length against release 1.0's
       row); cause R22
   * - f02
     - f77b08e
     - ``qcache``
     - the top laid out again on f01's partition, with the AHB slave's
       state encoding kept, to global route; its detailed route (at
       b333ede) stopped in pass 19, without a database
     - +7.3
     - 0
     - +13.0 at FF
     - none
     - 1 router marker (M3 spacing) from pass 7 to pass 18
     - 15,899 synthesized, 604 hold buffers; skew 83.2 and insertion 460.0
       at SS on routed estimates; trial rtl, equiv and gatesim on the
       global-route netlist passed
   * - s23
     - b333ede
     - ``qbank``
     - ``make signoff-qbank targets-qbank scan-shift-qbank`` in f01's clone,
       the partition's steps of ``make signoff``
     - +38.3
     - 0
     - +7.2 at FF
     - not judged
     - passed
     - SIGNOFF PASS, 28 passed (``lock`` not applicable in the clone);
       targets passed; scan shift up to date from f01
   * - x02
     - 86b9c69
     - ``qcache``
     - fix stage trial in a scratch clone on f01's routed top, two nets at a
       marker written by hand; plain ``detailed_route``, stopped in its
       first pass
     -
     -
     -
     -
     - 857 markers at 80% of the first pass
     - the fix stage then changed to route only the marker nets
   * - x03
     - 319da46
     - ``qcache``
     - the same trial with the fix stage routing the two nets, every other
       net held as fixed wiring
     -
     -
     -
     -
     - 0 markers after three passes, 105 s
     - on f01's partition the stage wrote a database with the same MD5 as
       f01's
   * - f03
     - c1dfb80 (``qbank``), 32209ff and 8627e23 (``qcache``)
     - both
     - both levels built again with an empty ``build/``, the top with
       R23's mend: the partition to its views, the top to global route and
       the first two passes of its detailed route (``5_2_first.odb``); the
       bounded stage stopped in its second marker-only pass
     - +38.3 (``qbank`` extracted), +12.6 (``qcache`` at global route)
     - 0
     - +7.2 at FF (``qbank`` extracted), +12.3 at FF (``qcache`` at
       global route)
     - none
     - ``qbank`` 0 routing markers; ``qcache`` 1,958 router markers after
       its first two passes
     - ``qbank`` the same figures as f01; ``qcache`` 15,951 synthesized,
       600 hold buffers, skew 80.5 and insertion 460.0 at SS on routed
       estimates
   * - s24
     - 32209ff
     - ``qbank``
     - ``signoff run --release -j 3`` on f03's partition
     - +38.3
     - 0
     - +7.2 at FF
     - not judged
     - passed
     - SIGNOFF PASS under the release bars, 29 passed, every figure equal
       to s20's; ``make targets-qbank`` and ``scan-shift-qbank`` passed
   * - s25
     - 8627e23
     - ``qbank``
     - ``make signoff-qbank`` on f03's partition, without the release bars
     - +38.3
     - 0
     - +7.2 at FF
     - not judged
     - passed
     - SIGNOFF PASS, 29 passed, s24's figures
   * - x04
     - 8627e23
     - ``qcache``
     - trial ``signoff run --only rtl,equiv,gatesim,crossings,structure``
       with ``odb`` set to f03's ``5_1_grt.odb``, no sign-off
     -
     -
     -
     -
     -
     - all five passed

   * - f03
     - 7eb535b
     - ``qcache``
     - bounded stage from ``5_2_first.odb``, ended by the out-of-memory
       killer in pass 6 beside trial x05
     -
     -
     -
     -
     - 2,629 markers read back, 195, 78 and 19 after passes 3 to 5
     - databases kept after passes 0 to 5; no ``5_2_route.odb``
   * - x05
     - 7eb535b
     - ``qcache``, ``qbank``
     - trial ``drt::check_drc`` on the top after pass 5 and on the
       partition's clean route
     -
     -
     -
     -
     - top 386 markers on 151 nets (router 19); partition 155 (router 0)
     - the check reads markers that the router does not count
   * - x06
     - 7eb535b
     - ``qcache``
     - trial fix stage of one round on the top after pass 5, with the
       check's report
     -
     -
     -
     -
     - 644, 242, then one M3 short from pass 19 to pass 41, stopped
     - one round frees only the nets at the markers
   * - x07
     - a5dde5b
     - ``qcache``
     - trial fix stage in rounds on the same database
     -
     -
     -
     -
     - round 1 one M4 short between two clock nets after 64 passes
       (2,528 s); round 2 on those two nets one marker through pass 35,
       stopped
     - the nets near a stubborn marker must be freed too
   * - f04
     - effcbad (8326221 from the fix stage)
     - both
     - both levels built again with an empty ``build/``, the top routed in
       one stage to pass 5, then its fix, ECO and final stages
     - +38.3 (``qbank`` extracted), +4.0 (``qcache`` extracted)
     - 0
     - +7.2 at FF (``qbank`` extracted), +6.3 at FF (``qcache``
       extracted)
     - none
     - ``qbank`` 0 routing markers; ``qcache`` 17 after pass 5, 0 after
       the fix stage's first round and after the ECO
     - ``qbank`` f03's figures; ``qcache`` 15,951 synthesized, 600 hold
       buffers at global route, ECO 29 cells inserted and 18 resized
   * - x08
     - effcbad
     - ``qbank``
     - trial of the fix stage's second round on f04's clean partition
       route, with two markers written by hand
     -
     -
     -
     -
     - 79 nets within 1 um freed and rerouted, 0 markers after 354 s
     - a report without a box stopped the script with exit status 1
   * - s26
     - effcbad
     - ``qbank``
     - ``signoff run --release -j 3`` on f04's partition
     - +38.3
     - 0
     - +7.2 at FF
     - not judged
     - passed
     - SIGNOFF PASS under the release bars, 29 passed, s24's figures
   * - s27
     - effcbad
     - ``qbank``
     - ``make signoff-qbank targets-qbank scan-shift-qbank`` and
       ``signoff run --record`` on f04's partition
     - +38.3
     - 0
     - +7.2 at FF
     - not judged
     - passed
     - SIGNOFF PASS, 29 passed, and 28 passed with ``--record`` (rows
       unchanged); targets and scan shift passed
   * - s28
     - 8326221
     - ``qcache``
     - ``signoff run --record -j 10`` on f04's top
     - +4.0
     - 0
     - +8.1 at FF
     - not judged
     - passed
     - SIGNOFF PASS, 29 passed; the top's rows of ``signoff.csv`` renewed
   * - s29
     - 8326221
     - ``qcache``
     - ``signoff run --release -j 8`` on f04's top
     - +4.0
     - 0
     - +8.1 at FF
     - not judged
     - passed
     - SIGNOFF PASS under the release bars, 30 passed, s28's figures
   * - s30
     - 8326221
     - ``qcache``
     - the top's steps of ``make signoff`` on f04, one at a time, and
       ``make handoff``
     - +4.0
     - 0
     - +8.1 at FF
     - not judged
     - passed
     - targets, floorplan check, scan shift (48 chains), flat timing in
       both modes, four-state on RTL and final netlists, sign-off (30
       passed) and hand-off passed
   * - m05
     - e005c9e, 723f142
     - ``qcache``
     - bench ``errors`` run on a copy of the RTL without the reset of the
       header error log, with each commit's bench
     -
     -
     -
     -
     -
     - e005c9e's bench passed it; 723f142's failed on ``HEADER_ERROR_LOG``
       after a core reset
   * - s31
     - 723f142
     - ``qcache``
     - ``signoff run --only lock,design,bench,mutants,coverage``
     -
     -
     -
     -
     -
     - 5 passed; mutants 30 of 30, 20 of 20 in control; lines 578 of 578,
       branches 254 of 254


Records
-------

.. toctree::

   r01_r02_first_placement
   r03_qbank_clock_tree
   r05_r06_top_clock_tree
   r07_r08_partition_to_gds
   r09_top_routability
   r10_partition_clean_route
   r11_top_on_routed_views
   r12_partition_ir_and_slew
   r13_partition_signoff
   e01_timing_eco
   r14_top_route
   r15_top_global_route
   e02_top_eco
   r17_top_route
   r18_r21_branch_balance
   g01_g02_top_grid
   r25_top_route_new_grid
   r27_top_route_bank_inputs
   e06_e12_held_route_eco
   e13_e17_flat_eco
   c01_clean_build
   release_1.0
   c02_c03_repeat_builds
   b01_top_clock_balance
   r30_top_route_resistance
   d01_release_build
   f01_mended_rtl_build
   f03_reset_pin_outputs
   f03_top_route_passes
   f04_clean_build
   rtl_freeze
   bench_and_mutants
   target_scripts
   hierarchy_checks
