Top routed on the global-route repairs (run r17)
================================================

Run r17 routed the top's global-route database of run r15 in detail, in
the main build at 14 threads, on commit 8bc0978 (the flow of ec85842). The
database was copied from r15's scratch build, whose stamps match the
committed flow, so make ran only the detailed-route stage. The ECO stage
that followed was stopped in its second routing attempt (below); the
final stage then ran by hand on the route without the ECO's edits, and the
whole sign-off run (s07) and the project's own checks judged that layout.

Detailed route
--------------

.. list-table:: Markers after each pass, and minutes at 14 threads
   :header-rows: 1

   * - Pass
     - r17 markers
     - r17 minutes
     - r14 markers (10 threads)
   * - 0
     - 11,802
     - 26
     - 11,046
   * - 1
     - 1,973
     - 40
     - 2,338
   * - 2
     - 1,417
     - 37
     - 1,634
   * - 3
     - 79
     - 20
     - 188
   * - 4 (guides)
     - 9
     - 36
     - 32
   * - 5 (guides)
     - 4
     - 4
     - 8
   * - 6 (guides)
     - 4
     - 0.4
     - 8
   * - 7 (stubborn tiles)
     - 0
     - 6
     - 0

The route took 2 h 50 min (r14: 4 h 34 min) and left no marker::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 24:52:32, elapsed time = 02:49:45, memory = 21348.68 (MB), peak = 26193.74 (MB)
   Total wire length = 367897 um.
   qcache: 0 routing markers left

Wire by layer: M2 41,701 um, M3 103,059, M4 71,526, M5 74,462, M6 55,819,
M7 21,328.

Clock tree on the routed layout
-------------------------------

The clock-tree target script on the final layout and its extraction
(``make targets-qcache``'s inputs):

- ``core_clk``: skew 125.3 ps at SS (limit 111), from
  ``bank_req_entry[39]`` at 387.3 ps to ``u_address_space/asid[1174]`` at
  512.6 ps; insertion 512.6 ps (limit 556). At FF: skew 85.6 ps, insertion
  315.5 ps.
- ``ahb_clk``: skew 24.2 ps, insertion 210.2 ps at SS.

On the ECO stage's own extraction of the routed database
(``5_4_eco_before.spef``, extracted before fill) the same script read
137.5 ps and 536.0 ps. At global route (r15) it read 152.2 ps and
580.9 ps on routed estimates. Register by register, every arrival in the
final extraction was 37 to 71 ps earlier than at global route (48.2 ps on
average), and 15 of the 20 latest registers were the same address-space
registers in both. Runs r18 to r21 rest on this to balance the tree at
global route.

ECO stage
---------

The ECO stage found on the extracted route::

   qcache: 0 nets enter a partition's obstruction away from its pins
   qcache: 18 of 5729 clock pins over 50 ps at TT, worst 137.0 ps
   qcache before ECO: setup WNS -13.1 ps, hold WNS -16.8 ps at SS
   qcache before ECO: setup WNS 286.9 ps, hold WNS -10.9 ps at FF
   qcache before ECO: 2 slew or capacitance violators, 0 unbuffered ports, 11 clock pins over 60 ps and 18 over 50 ps at TT, 0 nets in a partition's obstruction
   qcache: split 3 clock nets
   [INFO RSZ-0038] Inserted 23 buffers in 39 nets.
   [INFO RSZ-0032] Inserted 36 hold buffers.
   qcache: repair inserted 62 cells, resized 5 and removed 0
   qcache: 141 changed nets, unrouted 77 that still had wires

Its reroute again covered the whole die: 1,651 markers after the first
pass (22 min) and 1,066 after the second (24 min). In the third pass the
router stopped on the scan input of a flop on a net that the ECO had not
changed, as in run e02::

   [ERROR DRT-1231] Pin g_bank\[0\].u_responses\/entries\[262\]$_DFF_P_/SI does not have access point
   qcache: no access point at g_bank\[0\].u_responses\/entries\[262\]$_DFF_P_/SI, unrouting _05238_ and routing again

The second attempt starts the whole route again; it was stopped at 1,555
markers in its first pass. The router had guides for the changed nets
alone (``Number of guides: 1366``), yet its passes walk the whole die and
its first pass left 1,651 markers for 141 changed nets. The stage reroutes
the database that it rebuilt by DEF on the current views; whether that
round trip drops the router's patches has not been checked. The final
stage ran on that rebuilt database (``5_4_eco_views.odb``, copied to
``5_4_eco.odb``), as the stage does when nothing misses, and sign-off's
DRC passed on it on a sample of 165 of 825 windows, which speaks against
lost patches but does not rule them out.

Final stage
-----------

The final stage (fill, extraction, GDS with the banks merged) took 2
minutes at 14 threads::

   qcache extracted: setup WNS 4.2 ps TNS 0.0 ps at SS, hold WNS -9.8 ps TNS -15.2 ps at FF

.. image:: qcache_routed_r17.png
   :alt: the routed top of run r17, with the four banks, the two tables and the sensor

The project's own checks on the final layout
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/targets`` layout
     - PASS: 19,513 cells, SLVT 2.5%, aspect 1.333, channels at most
       10.82 um, ``VDD_SNS`` reaches only the sensor (86 shapes)
   * - ``scripts/targets`` clock tree
     - FAIL: ``core_clk`` skew 125.3 ps at SS over 5,446 sinks (limit 111),
       85.6 ps at FF; insertion 512.6 ps at SS and 315.5 ps at FF (limit
       556); ``ahb_clk`` 24.2 ps skew, 210.2 ps insertion at SS
   * - scan shift (48 chains, top and bank netlists)
     - PASS
   * - flat timing, func
     - PASS: worst boundary setup +4.5 ps (into ``u_bank0`` at SS), hold
       +11.9 ps (into ``u_bank0`` at FF); r14 missed by 27.1 ps on the scan
       input that has a port buffer now
   * - flat timing, shift
     - PASS: setup +8,879.9 ps, hold +34.6 ps (into ``u_bank0`` at FF)
   * - four-state on the final netlists
     - FAIL: the six functional control outputs stay known, but 45 of the 48
       ``scan_out`` bits are unknown after reset (r14: 47)

Sign-off run s07
----------------

``signoff run signoff/qcache.toml --record -j 11`` on that layout took
35 minutes, DRC 30 of them. Its lines for the checks that did not pass::

   OPEN  electrical   11 of 13 items passed, 338 s
           fail slew/func/SS: 2 pins over; worst _18876_/Y 0.3418 ns (at most 0.32), _24071_/Y 0.3357 ns (at most 0.32)
   OPEN  slack        35 of 42 items passed, 344 s
           fail setup/func/SS: -0.013137 ns (at least 0), asid_read$_DFF_P_/QN to g_port[0].u_lookup/lookup_asid[3]$_DFF_P_/D; 1 of 11792 endpoints miss, by 0.01314 ns in all
           fail hold/func/SS: -0.012516 ns (at least 0), scan_in[3] to g_bank[3].u_responses/entries[301]$_DFF_P_/SI; 2 of 11706 endpoints miss, by 0.01523 ns in all
           fail hold/func/TT: -0.006603 ns (at least 0), scan_in[3] to g_bank[3].u_responses/entries[301]$_DFF_P_/SI; 2 of 11706 endpoints miss, by 0.01184 ns in all
           fail hold/func/FF: -0.008881 ns (at least 0), scan_in[10] to g_bank[2].u_responses/entries[129]$_DFF_P_/SI; 3 of 11706 endpoints miss, by 0.01876 ns in all
   OPEN  clocks       14 of 16 items passed, 568 s
           fail slew/func/TT: 137.05 ps (at most 60), u_address_space/asid[650]$_DFF_P_/CLK; 11 of 5548 pins over
   FAIL  macros       15 of 16 items passed, 626 s
           fail pending/*: nothing fails under the pending row qcache:macros: remove the row
   FAIL  ir           1 of 3 items passed, 1006 s
           fail drop/VDD: 4.9443 % (at most 2), 34.6 mV at u_bank1 (281.829, 187.108)
           fail drop/VSS: 5.9453 % (at most 2), 41.6 mV at u_bank0 (46.49, 186.759)
   PASS  drc          3 of 3 items passed, 1826 s
           note: the deck ran on 165 of the die's 825 windows; --seed draws others
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row qcache:levels: remove the row
   SIGNOFF FAIL qcache (not signed off): 23 passed; failed: macros, ir, levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The shift mode's hold, slew and clock-slew lines repeat the func mode's
figures. Structure, equivalence, the bench, gate-level simulation,
coverage, mutants, crossings, constraints, exceptions, the SDC, the grid,
power (206.3 mW, an estimate), routing, DRC on a sample and LVS passed.

Reading:

- ``macros`` and ``levels`` now pass: the top was built on the r13 view,
  and the partition's own run s06 judged the GDS that the top merges. Their
  pending rows are removed.
- Slew: 2 pins over 320 ps against 174 in s05; the port buffers and the
  slew repair with ``test_mode`` freed at global route did their work.
- Setup: the capture register ``g_port[0].u_lookup/lookup_asid[3]`` sits
  behind the lookup gate, clocked at 399 ps, while its launch register
  ``asid_read`` is on the ungated register tree at 477 ps. The lookup
  gates are among the early branches that the tree stage now delays (runs
  r18 to r21).
- Hold: the scan inputs' port budget counts from a reference register at
  423 ps, and the capture register of the worst path is clocked at 507 ps,
  so 84 ps of clock skew is spent on a path of 89 ps. The flow repairs hold at
  FF; these miss at SS and TT too. A narrower spread of the tree shortens
  it; the hold mending at global route could also take SS.
- Clock pin slew at TT: 11 pins, the worst at
  ``u_address_space/asid[650]``; the other ten were not read. The ECO
  stage splits such nets, but its reroute did not finish.
- IR: s05's power was the top's own 20.9 mW; s07 counts each bank with the
  46.31 mW of its own run (206.3 mW in all), and the solver's voltage
  report gives each bank one node, at its centre, where the worst drop
  lies (4.94% VDD at ``u_bank1``, 5.95% VSS at ``u_bank0``). Cells in the channels next to the
  banks read 1.5 to 3.0%. The grid is the one of r14 (the same via counts
  on both nets, over the banks and in the spine). Whether the single node
  overstates the drop of a bank fed along 23 straps per rail has not been
  checked; the drop stands as a miss.
