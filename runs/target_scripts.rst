Target scripts on the global-routed databases
=============================================

The targets that the sign-off command does not judge are measured by
``scripts/targets/layout.tcl`` (utilization, SLVT share, aspect, plain
channels and the ``VDD_SNS`` net) and ``scripts/targets/clock_tree.tcl``
(skew and insertion delay, one corner a session), which
``scripts/targets/run_targets.sh`` runs for ``make targets-qbank`` and
``make targets-qcache``. No level has a final database yet, so run t01 took
them on the databases after global route, the partition's of run r03 and the
top's of run r06, at commit 7ebf769 with these scripts added. The clock
figures rest on parasitics estimated from the global route
(``SPEF=global_route``) and are estimates.

::

   SPEF=global_route scripts/targets/run_targets.sh qbank
   PASS layout slvt: 3.7% (482 of 12904 standard cells), at most 25%
   FAIL layout utilization: 60.3% of 10006.0 um2, target 56% within 2 points
   PASS clock_tree_SS insertion core_clk: 295.6 ps at SS, at most 333
   PASS clock_tree_SS skew core_clk: 79.7 ps at SS over 3217 sinks, at most 111

.. list-table:: Run t01
   :header-rows: 1

   * - Target
     - Limit
     - ``qbank``
     - ``qcache``
   * - utilization, cells, taps and macros over the core
     - 56% within 2 points
     - 60.3% (55.9% on the placed database)
     - 68.1%, no target
   * - SLVT share of the standard cells
     - 25%
     - 3.7%
     - 2.1%
   * - aspect
     - 4:3 within 5%
     -
     - 1.333 (328.32 x 246.24 um)
   * - plain channels
     - 12 um
     -
     - 10.82 um (two, north to south), 8.00 um (four, bank to table)
   * - ``VDD_SNS`` connections
     - the sensor pin and one port
     -
     - ``u_sensor/VDD_SNS`` and port ``VDD_SNS``
   * - ``VDD_SNS`` shapes outside the sensor and its halo
     - none
     -
     - 0 of 86
   * - ``core_clk`` insertion at SS and FF
     - 333 ps, 556 ps at the top
     - 295.6 ps, 170.6 ps
     - 594.8 ps, 375.0 ps
   * - ``core_clk`` skew at SS and FF
     - 111 ps
     - 79.7 ps, 50.2 ps
     - 117.1 ps, 88.7 ps
   * - ``ahb_clk`` insertion and skew at SS
     - 556 ps, 111 ps
     -
     - 239.1 ps, 36.3 ps

The partition misses its utilization. It was 55.9% when placed and rose to
60.3% by global route, when the tree and the repair had added 3,591 cells,
3,072 of them hold buffers (``HB4``). The script holds the utilization in the
same band as the floorplan check, so the miss stands until the hold repair
takes less area or the outline changes. The script also prints the share of
the cells alone in the core beside the macros (35.6%), a measure that the
partition was not sized by.

The top's figures in the table used bank views written from the
global-routed partition with a propagated clock, kept under this run's build
folder, in which the latest bank register is 267.9 ps after ``clk`` at SS. With
the views in ``build/qbank/views``, written from the placed partition with an
unbuffered clock net, that latency is 767.4 ps and the clock pin loads 333 fF,
so the latest bank register appears at 1,461.8 ps and the skew is 984.2 ps. Neither view
belongs to the tree that run r06 balanced, so the top's clock figures must be
taken again on the final views. With the routed partition's views, the table
SRAMs' clock pins are the latest sinks (594.8 ps at SS), and the earliest is a
bank request register of the top (477.7 ps).

Failures seen
-------------

Each check was run once on a bad input. The doctored copies were written by
short OpenROAD sessions under this run's build folder and were not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``layout.tcl``, ``qbank``
     - a copy of the global-routed partition with every third cell that has an
       SLVT twin swapped to it (``swapMaster``, 4,140 cells)
     - ``FAIL slvt: 35.8% (4622 of 12904 standard cells)``
   * - ``layout.tcl``, ``qbank``
     - the global-routed partition itself
     - ``FAIL utilization: 60.3%``
   * - ``layout.tcl``, ``qcache``
     - a copy of the global-routed top with ``u_table0`` moved 6 um east, the
       die widened by 40 um, the table's ``VDD`` pin moved onto ``VDD_SNS``,
       and an M7 ``VDD_SNS`` strap added from (10, 10) to (60, 11) um
     - ``FAIL aspect: 1.496``, ``FAIL channel u_bank0 u_table0/u_sram: 14.00
       um`` and the same for ``u_bank2``, ``FAIL sensor_supply_pins: 2
       instance pins``, ``FAIL sensor_supply_wiring: 1 outside``
   * - ``clock_tree.tcl``, ``qcache``
     - the global-routed top, at SS
     - ``FAIL insertion core_clk: 594.8 ps``, ``FAIL skew core_clk: 117.1 ps``
   * - ``clock_tree.tcl``, ``qbank``
     - the stitched placement with no ``6_final.spef``
     - ``FAIL parasitics: ... not found``
   * - ``run_targets.sh``, ``qbank``
     - no ``6_final.spef``
     - ``FAIL inputs: build/qbank/6_final.spef is missing or empty``
   * - ``run_targets.sh``, ``qbank``
     - ``6_final.odb`` cut to its first 2 MB, on which OpenROAD crashes
     - ``FAIL layout: stopped with exit 139 before its verdict``, and the
       same for both clock sessions

Not written
-----------

The static IR drop of each level is judged by the sign-off command's ``ir``
check, at the workload's power with the SRAM and sensor loads of the
configuration and the limits of 1.0% in ``qbank`` and 2.0% at the top, on
every supply net, ``VDD_SNS`` included. The timing of the sensor's pins
against its Liberty at SS and FF is part of its ``slack`` and ``constrained``
checks, and shorts between ``VDD_SNS`` and other nets are found by its
``routing`` check. The project therefore has no script of its own for these.
The constraints set no ``set_max_transition -clock_path``, so no clock-tree
slew script was written either.

Not run: every script on a final database and its extracted SPEF, which do not
exist yet, and the top's clock check on the final partition's views.
