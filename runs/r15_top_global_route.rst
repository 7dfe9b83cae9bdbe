Top flow fixes judged at global route (run r15)
===============================================

Run r15 took the top from synthesis to global route on the partition's r13
views, in a scratch copy of the checkout at 4 threads, to judge the changes
that sign-off run s05 called for before a full detailed route is spent on
them. It was not routed in detail.

Three attempts, each on the commit's own flow:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Result at global route
   * - 294f448
     - ports that meet logic buffered after ``global_route``; ``repair_design``
       with ``test_mode`` freed and margins of 20% slew and 10% capacitance
     - crash: ``RSZ-0073 driver pin grt_port_buffer5057/Y not found in global
       routes``, then signal 11 in ``GlobalRouter::getPinGridPositions`` under
       ``repair_design``
   * - 294f448 with the port buffers moved ahead of ``global_route`` (a
       working copy; the move landed in 3c317d3)
     - as above
     - setup -5.8 ps at SS, hold -19.7 ps at FF: ``RSZ-0064`` left the chain
       link ``u_address_space/asid[89]`` to ``asid[130]/SI`` unrepaired
   * - 3c317d3
     - delay cell before each hold endpoint that repair leaves under the
       margin (``flow/common/hold_mend.tcl``)
     - setup -5.8 ps at SS, hold +8.0 ps at FF, 893 hold buffers, no
       overflow (M3 22.9% at most), 418,599 um

::

   qcache: buffered 19 ports
   [INFO RSZ-0034] Found 299 slew violations.
   [INFO RSZ-0038] Inserted 494 buffers in 278 nets.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   qcache: hold mending round 1 put a delay cell before 1 pins
   qcache: hold mending round 2 put a delay cell before 1 pins
   qcache at global route: setup WNS -5.8 ps TNS -5.8 ps at SS, hold WNS 8.0 ps TNS 0.0 ps at FF, 893 hold buffers, 764 s

Run r14 had -25.4 ps setup and -1.8 ps hold at the same stage, and its
extracted layout lost another 6 ps of hold. Placement gave +113.6 ps
(17,123 cells) and the tree +41.1 ps setup and -2.1 ps hold. Synthesis to
global route took 25 minutes at 4 threads.

Clock pin slews at TT are not measured before detailed routing; the ECO stage
splits the nets whose pins exceed 60 ps (see the record of e02).
