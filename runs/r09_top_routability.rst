Top hold buffers, density and the first detailed pass
=====================================================

Run r09 took the top from the r06 netlist (synthesized before the ASID read
register and the parity change) through scan, clock trees and global route
again, with the causes found on the partition in r07 applied. It ran the
stage scripts of commit 78855e2 directly with 6 threads, on the placed
partition's views with each corner's clock arcs moved by that corner's
insertion (243.6 ps at SS, 175.9 ps at TT and 138.6 ps at FF, measured on the
partition after global route). r06 had added 280 ps at every corner, which
put about 141 ps of false hold on every bank input at FF.

Changes
-------

- Chains grouped by clock net and walked by nearest neighbour, as in the
  partition. The rule that no chain ends on a synchronizer's first stage
  looped forever when two first stages sat at a chain's end, and was fixed.
- Hold repair with an 8 ps margin, then one more setup pass that keeps the
  hold buffers and a last hold pass. Without that pass the first tree ended
  at -123.7 ps, because a 168 ps delay cell (``hold5809``) sat on a net that
  the AHB read multiplexer shares with a hold path from ``config_queue[3]``.
- Placement density 0.50 in place of 0.60. At 0.60 the tree and repair took
  the densest 10 um bins of the top's logic to 76%, at 0.50 to 67%.
- Global route leaves 60% of M2 and 45% of M3 free for pin access.

Figures
-------

.. list-table::
   :header-rows: 1

   * -
     - r06
     - r09
   * - Setup and hold after the tree (ps)
     - -75.0 and +8.5
     - +22.1 and +1.3
   * - Setup and hold at global route (ps)
     - -53.2 and +10.4
     - +11.0 and +5.7
   * - Hold buffers at global route
     - 6,181
     - 1,090
   * - Hold buffers on scan inputs, bank pins, table pins, other
     - 4,080, 397, 17, 1,687
     - 155, 0, 8, 927
   * - Global route usage and overflow
     - 10.9%, 0
     - 14.5%, 0
   * - Global route wire length
     - 309k um
     - 402k um

Detailed route
--------------

The first pass took 54.5 minutes and left 9,757 markers, mostly on M2
(end-of-line keep-out 1,947, recheck 1,273), then spacing and shorts on M3
and M4. The router reached 18.7 GB in that pass, and the run was stopped
early in the second pass at 19.2 GB, so no trend from pass to pass exists.
r06 had reached 19 GB with 8 threads, so the thread count does not set the
memory. The cause is not known. The power grid's via arrays (about 80,000 V6
and 108,000 V7 shapes) are one suspect, not yet tested.

Not run: detailed routing to the end, fill, GDS, extraction and sign-off.
