Partition clock tree and global route
=====================================

Run r03 stitched eight scan chains of 401 flops by location, built the clock
tree with the SRAM clock pins on the register tree, repaired setup and hold
with both corners loaded, and routed globally, at commit 94a7931 with 4
threads.

::

   qbank after tree: setup WNS 21.2 ps TNS 0.0 ps at SS, hold WNS 13.4 ps TNS 0.0 ps at FF, 144 s
   qbank at global route: setup WNS 16.7 ps TNS 0.0 ps at SS, hold WNS 10.2 ps TNS 0.0 ps at FF, 98 s

The tree reached a largest insertion delay of about 300 ps at SS, and the
largest setup skew reported was 236 ps, between a pipeline flop and the clock
gate of the result stage. The gate's enable path was the only one repaired at
global route (one cell swapped to a faster threshold).

Detailed routing (r04) was started on this database. Its first pass left
5,529 router markers and the second was at 1,484 when this record was
written, so the partition has no final database, GDS or extracted timing yet.
The scan shift simulation passed on the stitched placement netlist (8 chains,
each chain inverting, no mismatch). It has not run on a routed netlist.
