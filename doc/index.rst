Queue cache
===========

The queue cache holds the hardware message queues of one mesh quadrant of a
128-core server SoC. It is built in ASAP7 at 900 MHz as a top level with four
bank partitions and a droop sensor at its centre.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   models
