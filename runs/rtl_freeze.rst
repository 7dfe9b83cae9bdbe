RTL freeze
==========

The RTL of both levels is frozen at the commit that adds this record. From
here an RTL change needs a reason from a report, a review finding or a
failing test, and its commit names that reason.

The last changes before the freeze came from the first full pass:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - e54230f
     - ASID read held in a register for one more ``core_clk`` cycle; response
       parity formed at the response queues and carried with the response
     - the AHB register read (-53.2 ps at global route, r06) and the parity
       XOR behind the crossbar (-20.2 ps at placement, r05)

The bench then reached 100% of lines and branches at both levels and caught
30 of 30 mutants at the top (runs c01 to c04 and m03 in the bench record).

The partition's outline is fixed at a core of 88.236 x 113.4 um (1,634 sites
by 420 rows) and a die of 90.396 x 115.56 um, the width that the first
synthesis gave for 56% utilization. The final layout of run r08 measured
57.7%. The top's die of 328.3 x 246.2 um follows from this outline.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 6e7585b
     - A queue configuration's next pop of a parked dequeue waits while the
       sensor stall is held (``bank_pipeline``)
     - review finding R21: the pops went on through a droop alarm
   * - 91a0315
     - ``ahb_hreadyout`` high in AHB reset; a transfer that starts before the
       slave leaves reset gets ERROR (``ahb_slave``)
     - review finding R20: the first transfer after ``ahb_rst_n`` ended OKAY
       without effect

   * - f77b08e
     - the state register of ``ahb_slave`` keeps its encoding through
       synthesis (``fsm_encoding = "none"``)
     - review finding R22, from run s22: the recoded register stayed in an
       illegal code from a random start

The first two are laid out in build f01, the third in build f02
(``f01_mended_rtl_build.rst``).
