Timing and electrical ECO on the routed top (run e02)
=====================================================

Run e02 ran the ECO stage (``flow/common/eco.tcl`` at commit dbb96af, 10
threads) on the routed top of run r14 in the main build. Its route had been
built on the r12 partition views, and the current views are r13's. The stage
was started by its own command line, the one that ``make eco-qcache`` runs,
since make would have rebuilt the top from synthesis on the r13 views.

What the stage found before any change (``eco_summary.txt``)::

   qcache before ECO: setup WNS 6.2 ps, hold WNS 14.5 ps at SS
   qcache before ECO: setup WNS 259.4 ps, hold WNS -7.6 ps at FF
   qcache before ECO: 174 slew or capacitance violators, 19 unbuffered ports, 27 clock pins over 60 ps and 50 over 50 ps at TT, 2 nets in a partition's obstruction

* The routed database was written as DEF and read back over the current
  LEFs (``flow/common/eco_views.tcl``, 27 s), so that the layout is made
  with the r13 view of ``qbank``. Two top nets, ``alarm_level`` and
  ``port_net4246``, had M2 and M3 wires in the 0.1 um band by which the r13
  view's obstructions reach further than the r12 view's; they were
  unrouted. The same count by a Python scan of the wires agreed.
* 19 ports got a BUFx4 at the port, 9 clock nets were split (each net with a
  pin over 60 ps at TT: its pins over 50 ps moved to a buffer of the
  driver's size at their centre), and ``repair_design`` with ``test_mode``
  freed found 195 slew violations (with its 20% margin), resized 27 cells
  and put in 130 buffers.
* Hold repair put in 41 buffers and left one endpoint at -9.5 ps
  (``RSZ-0064``, ``u_address_space/asid[1852]/SI``, the scan input whose
  port had just gained a buffer). A first start of the stage was stopped at
  that point;
  the stage now puts a delay cell before each endpoint that repair leaves
  under the margin, and two rounds of one cell each cleared it.
* 201 cells were added and 27 resized; 489 nets changed, 286 of which still
  had wires and were unrouted.

Detailed routing
----------------

The router ran over the whole die, as in run e01, with every earlier wire in
place. It stopped three times on a pin without access point (``DRT-1231``),
each time on a scan pin of a flop that the ECO had not touched. After each
stop the stage unrouted that net and routed again from the wires that the
stopped attempt had left; the stage then allowed three attempts, and the
third stop ended the run after 3 hours 44 minutes (14:11 to 17:55) with no
database written.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Markers after each pass (minutes)
     - Stop
   * - 1
     - none
     - ``u_address_space/asid[1428]/SE``, at the start of the first pass
   * - 2
     - 4,325 (30), 1,292 (31)
     - ``u_ingress0/skid_data[65]/SI``, in the third pass
   * - 3
     - 5,521 (38), 2,486 (37)
     - ``check_entry[113]/SI``, at the end of the third pass

::

   [INFO DRT-0199]   Number of violations = 2486.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin check_entry\[113\]$_DFF_P_/SI does not have access point
   qcache: ECO failed, detailed route stopped in attempt 3

What this shows:

* An ECO at the top costs about as long as its first detailed route (276
  minutes in run r14): the first pass of each attempt treats the whole die
  and left 4,325 and 5,521 markers on a layout that had none, and each pass
  takes 30 to 40 minutes at 10 threads.
* A restart does not resume: its first pass tore the layout up again (5,521
  markers from a start of about 1,300).
* The stops fall on ``SI`` and ``SE`` pins of SDFHx1 (LVT) flops that the
  ECO did not touch. The ECO's edits came out the same at 1 thread as at 10
  (201 cells, 27 resizes, 489 nets), so they were made again up to detailed
  placement and that database was kept: none of the three flops has a new
  cell within 0.3 um of it in its row or the rows beside, so no new
  neighbour took their access. The cause is not known. The stage
  now allows six attempts (commit 7d5fcd9), which does not remove it.

So the top's ECO cannot serve as the routine last step. The top's global
route now carries the same repairs before detailed routing (run r15), and a
full route of the top on that database was started at 14 threads outside the
main build (run r16). The ECO should then find little or nothing to repair,
and copy the database.
