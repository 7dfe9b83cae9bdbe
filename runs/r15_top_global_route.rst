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
   * - ec85842
     - clock nets with a pin over 50 ps at TT on placement estimates split
       before global routing (``flow/common/clock_split.tcl``, child session
       at TT)
     - 30 clock pins over 45 ps at TT before (worst 103.5 ps), 7 nets split,
       10 over 45 ps after global route (worst 65.4 ps); setup -8.2 ps at SS,
       hold +7.0 ps at FF, 845 hold buffers, no overflow; repeated with the
       same figures

The log of the 3c317d3 attempt::

   qcache: buffered 19 ports
   [INFO RSZ-0034] Found 299 slew violations.
   [INFO RSZ-0038] Inserted 494 buffers in 278 nets.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   qcache: hold mending round 1 put a delay cell before 1 pins
   qcache: hold mending round 2 put a delay cell before 1 pins
   qcache at global route: setup WNS -5.8 ps TNS -5.8 ps at SS, hold WNS 8.0 ps TNS 0.0 ps at FF, 893 hold buffers, 764 s

A second round of splitting, measured on the database before legalization,
left the same 65.4 ps after global route and was taken out again. The pin
at 65.4 ps is ``u_request_crossbar/g_bank[3].valid``, alone on the buffer
that the split put in; the two bank clock nets, which each drive two banks
from the channel between them, stay at 50.5 to 50.8 ps on estimates.

Run r14 had -25.4 ps setup and -1.8 ps hold at the same stage, and its
extracted layout lost another 6 ps of hold. Placement gave +113.6 ps
(17,123 cells) and the tree +41.1 ps setup and -2.1 ps hold. Synthesis to
global route took 25 minutes at 4 threads.

The ECO stage splits the nets whose pins still exceed 60 ps at TT after
extraction (see the record of e02). The database of the last attempt is
the input of run r16, the top's full detailed route at 14 threads outside
the main build.
