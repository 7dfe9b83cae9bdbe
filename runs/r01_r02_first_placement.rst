First placement of both levels
==============================

Runs r01 and r02 took the full-size RTL through synthesis, floorplan, power
grid and timing-driven placement at commit 6d80674, with 8 threads.

``qbank`` synthesized to 9,512 cells at ``RESP_DEPTH`` 22, of them 3,208 scan
flops, 34 clock gates and 9.7% SLVT. The plan estimated 23,000 cells, and the
whole ``RESP_DEPTH`` range moves the bank by about 1,400 cells, so the depth
was set to 22 and the estimate corrected (finding R12). The outline was sized
from the synthesized area: 420 rows, 115.56 um tall and 90.4 um wide. The
placed partition is legal at 55.9% utilization.

::

   qbank placed: 9313 cells (SLVT 5.2%), 2552 taps, 7 macros, utilization 55.9%, WNS 159.9 ps, TNS 0.0 ps

The top synthesized to 15,581 cells with the banks as black boxes. The die
came out 298.9 x 246.2 um, an aspect of 1.21 rather than 4:3, because the
banks are narrower than planned. Placement met the trial target of -55 ps
but the stage stopped on its own check:

::

   qcache placed: 16620 cells (SLVT 2.3%), 5746 taps, 7 macros, utilization 73.5%, WNS -20.5 ps, TNS -38.6 ps
   unconstrained endpoints: scan_out[16] ... scan_out[47]

The bank views came from the unstitched partition, whose ``scan_out`` is tied
low, so the top's bank scan outputs had no arc. The fix is to build the top
from the stitched partition's views (run r03 onward).

The worst top path runs from a response queue's read pointer through the
response crossbar's arbitration into the XOR tree of ``rsp0_parity``, about 20
gates. Carrying each response's parity through the response queues would
take the XOR tree off this path.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``qbank`` cells
     - 23,000 planned
     - 9,512 synthesized
   * - ``qbank`` WNS at placement
     - not measured
     - +159.9 ps
   * - ``qcache`` WNS at placement
     - not measured
     - -20.5 ps

Not run: clock trees, routing and any hold analysis.
