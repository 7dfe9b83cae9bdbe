Top clock skew: balancing the register tree's branches (runs r18 to r21)
======================================================================

The top's ``core_clk`` skew missed its target on the routed layout of run
r14: 126.9 ps at SS against 111 ps (``scripts/targets/clock_tree.tcl``),
from ``u_config`` at 382 ps to the gated address-space registers at 509 ps.
Runs r18 to r21 judged a fix at the tree and global-route stages, in a
scratch copy of the checkout at one thread, starting from the scan-stitched
database of run r15 (the same netlist, floorplan and placement). None was
routed in detail.

Where the spread comes from
---------------------------

The clock-tree target script, with ``SPEF=global_route``, read the r15
database at global route: skew 152.2 ps, insertion 580.9 ps. Grouped by
the branch that clocks them (a clock gate, or the tree buffer that drives
the registers directly), the registers of one gate arrive within 5 to
60 ps of each other, but the gates' own clock pins arrive from 321 to
430 ps. The tree builder balances a clock gate as one sink, whatever the
registers behind it, so a gate with a short tree below it leaves its
registers early. After the tree stage, on placement estimates, the earliest
registers were those of ``u_config``'s capture gate (391 ps against a
median of 458 ps) and the latest eight ungated registers of the south-east
crossbar and response queue and the two SRAM clock pins (494 to 514 ps).
At global route the latest were the address-space registers behind
``g_core[42]`` (575 ps), whose 16 registers hang on a two-level tree in the
densest bins.

The fix
-------

``flow/qcache/branches.tcl`` (``balance_branches``) puts a BUFx4 delay
buffer at the input of every branch whose earliest register is more than a
window ahead of the latest register of all, round by round, as long as the
branch's own latest register stays 25 ps clear of that latest. The banks
are left to their trunk, whose pins are balanced again afterwards. It runs
in the tree stage after ``repair_design`` on placement estimates, and in
the global-route stage after slew repair on routed estimates, with an
incremental global route after each round. The arrivals it reads are the
stage's own late arrivals at SS, with the 5% derate.

.. list-table:: Tree stage, then global route; skew and insertion from the clock-tree target script on global-route estimates
   :header-rows: 1

   * - Run
     - Window, tree stage / global route
     - Delay buffers
     - Setup after the tree (ps)
     - At global route: setup / hold (ps), hold buffers
     - Skew (ps)
     - Insertion (ps)
   * - r15
     - none / none
     - 0
     - +41.1
     - -8.2 / +7.0, 845
     - 152.2
     - 580.9
   * - r18
     - 80 / none
     - 11
     - +44.4
     - -3.7 / +2.5, 863
     - 130.9
     - 575.3
   * - r19
     - 60 / none
     - 106
     - +28.4
     - -35.8 / +0.4, 866
     - 115.4
     - 577.4
   * - r20
     - 70 / none
     - 23
     - +28.4
     - +10.7 / +2.1, 764
     - 140.9
     - 605.0
   * - r21
     - 80 / 90
     - 11 + 80
     - +44.4
     - +6.9 / +2.5, 796
     - 102.0
     - 575.3

Run r22 built the committed flow (ef06840) from synthesis to global route
by make, at 6 threads, and gave r21's figures to the tenth of a
picosecond.

The log of r21's global-route stage::

   qcache: branch round 0, 5442 registers on 189 branches, 481.5 to 604.1 ps, median 521.1 ps at SS
   qcache: branch round 1, 5442 registers on 189 branches, 508.7 to 604.1 ps, median 529.5 ps at SS
   qcache: branch round 2, 5442 registers on 189 branches, 512.8 to 604.1 ps, median 531.6 ps at SS
   qcache: 80 branch delay buffers on routed estimates
   qcache at global route: setup WNS 6.9 ps TNS 0.0 ps at SS, hold WNS 2.5 ps TNS 0.0 ps at FF, 796 hold buffers, 783 s

Reading
-------

- Placement estimates misjudge the gated branches whose registers lie
  apart. In r20 the tree stage delayed ``g_port[1].u_lookup``'s check gate,
  whose 94 registers lie up to 37 um from it; at global route its last
  tree level took 57 ps and its registers came out latest of all, at
  605 ps. Balancing again on routed estimates (r21) is what brought the
  skew under the target.
- A narrow window at the tree stage (r19) delays most branches and costs
  setup on the paths they launch: the lookup's ``lookup_asid`` registers
  missed by 35.8 ps at global route.
- The latest registers are left as they are, so insertion does not grow;
  it stays over 556 ps on global-route estimates in every run, as in r15,
  whose route (run r17) measured 512.6 ps after extraction.
- Run r17 routed r15's database: its final extraction read 125.3 ps of
  skew where global route had read 152.2 ps, every register 37 to 71 ps
  earlier, and 15 of the 20 latest registers the same. If r21 shrinks the
  same way, its 102.0 ps would route under the target; that is an
  estimate. Extracted figures come only from a routed run on this flow,
  which has not been made.
- The two sign-off misses of r17's timing lie on the tree's spread too: the
  setup miss is captured behind an early lookup gate, and the hold misses
  are scan inputs into late registers (see the record of r17).

The tree builder's own balancing (runs r23 and r24)
---------------------------------------------------

Two options of ``clock_tree_synthesis`` were tried on r22's scan database,
in a scratch copy at 3 threads, before more hand-placed delay was added.

* ``-balance_levels`` (run r23): the tree builder answers
  ``[WARNING CTS-0132] -balance_levels is obsolete.`` and builds the same
  tree; the database after the tree stage had the same MD5 as r22's.
* ``-no_insertion_delay`` (run r24): the tree builder then balances each
  clock gate as a plain sink, without the latency of the tree behind it.
  The registers' spread before the branch delays widened from 429.0 to
  542.8 ps (r22) to 305.5 to 527.1 ps, the branch delays at the tree stage
  grew from 11 buffers to 253 and still left 380.3 to 677.8 ps, and hold
  repair after the tree put in 1,253 buffers against r22's 534. The run was
  stopped at global route.

The default, in which the tree builder counts a gate's own tree into its
latency, stays, with the branch delays of ``flow/qcache/branches.tcl`` on
top of it.

Where the hold buffers go
-------------------------

r22's 796 hold buffers form 697 chains. Traced through the combinational
cells from each chain's first buffer, 450 chains start at a top register
and 223 at an input port (24 go deeper than eight cells). At their far end,
347 end at a register's ``D``, 238 at a scan input ``SI`` (one scan hop
each), 79 at a handle table's inputs, and only 4 at a bank's pins. The
hold buffers therefore mend the spread of the top's own register tree and
the ports' budget, not a latency gap to the banks: the tree stage puts the
banks' pins 3.7 ps ahead of the register tree's mean (``banks -3.7 ps after
the register tree``), from the banks' own insertion of 230.4 ps at SS in
their views. An input port launches at the registers' mean arrival with no
minimum delay, so every port register clocked later than the mean needs
its hold made up on the port's path. In r22's last branch round at global
route the latest registers arrived at 604.1 ps against a median of 531.6 ps.
