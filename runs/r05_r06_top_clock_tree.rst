Top floorplan at 4:3, clock trees and global route
==================================================

The first top floorplan (r02) was 298.9 x 246.2 um, an aspect of 1.21,
because the banks came out narrower than planned. In r05 the spine takes the
width that a 4:3 die leaves beside the banks: the die is 328.3 x 246.2 um and
the spine 145.4 um, with the 8 um pin channels beside the tables, the sensor
at the centre and a 10.8 um channel between north and south banks. The top
logic's density fell from 73.5% to 66.9%.

Built with ``make place-qcache`` from a clean clone, on the stitched
partition's abstract:

::

   qcache placed: 16823 cells (SLVT 2.3%), 6283 taps, 7 macros, utilization 66.9%, WNS -20.2 ps, TNS -20.2 ps, 206 s
   qcache: placement checks passed

Run r06 stitched fifteen ``core_clk`` chains of 353 to 360 flops and one
``ahb_clk`` chain of 107, and built the clock trees. The routed bank did not
exist yet, so r06 used the placed bank's views with a 280 ps insertion delay
added from the bank's own tree report. These figures are therefore estimates
of the top alone.

With the banks on the same net as the flops, the tree builder put the banks
and the clock gates on its macro tree and clocked a table 504 ps after the
banks:

::

   161.09         network latency u_bank1/clk
          665.46 network latency u_table1/u_sram/clk
          504.38 skew

The tables, the sensor and the banks were then taken off ``core_clk`` before
the tree was built. The tables and the sensor hang on the nearest register
leaf, and the banks get a trunk of their own, balanced against the register
tree by the insertion delay in their view. After repair:

::

   qcache after tree: setup WNS -75.0 ps TNS -700.4 ps at SS, hold WNS 8.5 ps TNS 0.0 ps at FF, 718 s
   qcache at global route: setup WNS -53.2 ps TNS -406.9 ps at SS, hold WNS 10.4 ps TNS 0.0 ps at FF, 421 s

The five worst paths run from ``u_config/address`` to
``core_response_data``, the AHB register read multiplexer in one cycle. The
fix is a pipeline stage in the configuration block's read path, which costs
one ``core_clk`` cycle of an AHB read that already waits for the handshake.

Hold repair added 6,181 buffers. Most of them serve the bank inputs, where the
added 280 ps insertion also applies at the fast corner, so the count is
expected to fall with the routed bank's own views. Detailed routing was stopped
at 70% of its first pass with 7,424 markers and 19 GB in use.

Not run: detailed routing to the end, fill, GDS, extraction, IR drop and the
whole sign-off run.
