Clean build from committed files (run c01)
==========================================

Run c01 builds both levels in a new clone of the repository with an empty
``build/`` (a link to an empty folder), by make alone, for the release's
``make signoff``. It started at commit f8e0bd0 with ``make grt-qcache``;
commits ded156c and 5ad0bb4, which change only the ECO stage, flat timing,
the hand-off scripts and the Makefile, were pulled into the clone before the
top's detailed route, so its later stages run at 5ad0bb4 (the stages that
ran before are kept by make's content stamps, and the partition's ECO stage
ran again on its new script and wrote the same database).

Stage times
-----------

.. list-table:: Wall-clock times of run c01 (stage logs' times)
   :header-rows: 1

   * - Stages
     - Started
     - Minutes
     - Threads
   * - ``qbank`` synthesis to global route
     - 21:19
     - 4.5
     - 4 to 8
   * - ``qbank`` detailed route
     - 21:24
     - 84
     - 4
   * - ``qbank`` repair, ECO, final stage and views
     - 22:48
     - 4
     - 4
   * - ``qcache`` synthesis to placement
     - 22:52
     - 10
     - 8
   * - ``qcache`` scan stitching and tree
     - 23:02
     - 6
     - 10
   * - ``qcache`` global route and repair
     - 23:08
     - 55
     - 10
   * - ``qcache`` detailed route
     - 00:05
     - 224
     - 14

Results so far
--------------

- The partition's sign-off (the command of ``make signoff-qbank``, at
  four jobs, 21 minutes) on c01's partition gave::

     SIGNOFF PASS qbank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  (``lock`` is not applicable in a clone outside the project's folder.)
- The top at global route read setup -16.2 ps at SS on one endpoint (TNS
  -16.2 ps) and hold +10.3 ps at FF, with 875 hold buffers, no overflow,
  and 5 clock pins over 60 ps at TT on routed estimates. r27 read
  +11.2 ps and +10.2 ps at the same stage on the main build's partition.

The partition is not the main build's
-------------------------------------

c01's partition matches the main build's to the scan stage (the same
databases byte for byte), but its tree stage differs: ``flow/common/cts.tcl``
hangs each SRAM on the register tree in the order of ``lsort -unique`` over
the instances' handles, and a handle's text is an address that changes from
run to run, so the SRAMs' clock buffers ``clkbuf_sram_0`` to ``_6`` went to
other SRAMs (the same SRAM and leaf pairs, other names). Everything after
the tree then differs in names and detail, and so do the views that the top
is built on. Each clean build is therefore a layout of its own and is
signed off on its own; sorting the instances by name would make the stage
repeat, and changes the partition from its tree stage on.

The top's detailed route
------------------------

The route ran beside sign-off run s15, the ECO runs e16 and e17 and CI, so
its first two passes took longer than r27's. It left no marker::

   pass 0: 11,552 markers, 49.5 minutes (r27: 11,664, 29 minutes)
   pass 1:  2,071 markers, 69.9 minutes (r27:  2,064, 43 minutes)
   pass 2:  1,775 markers, 38.5 minutes
   pass 3:    142 markers, 27.6 minutes
   pass 4:     35 markers, 18.7 minutes
   pass 5:      0 markers, 14.8 minutes
   [INFO DRT-0267] cpu time = 32:15:15, elapsed time = 03:38:58, memory = 23779.69 (MB), peak = 28029.60 (MB)
   qcache: 0 routing markers left

The top's ECO and final stage
-----------------------------

The ECO stage ran by make at commit 5ad0bb4 (31.6 minutes, one round; the
route of its changed nets took 1,004 s)::

   qcache before ECO at SS: setup WNS 8.1 ps, hold WNS 7.9 ps, shift setup WNS 4485.1 ps, shift hold WNS 7.9 ps
   qcache before ECO at FF: setup WNS 256.8 ps, hold WNS 2.7 ps, shift setup WNS 4697.4 ps, shift hold WNS 2.7 ps
   qcache before ECO, flat boundary: func at SS setup -57.8 ps, hold -3.5 ps; func at FF setup 188.8 ps, hold 1.0 ps; ...
   qcache: misses flat func at SS setup, flat func at SS hold, 6 slew or capacitance violators, 5 partition inputs over 60 ps, starting the ECO
   qcache ECO: 53 cells inserted, 12 resized, 0 removed, 168 nets rerouted, 0 routing markers, 1893 s
   qcache after ECO at SS: setup WNS 8.8 ps, hold WNS 11.1 ps, shift setup WNS 4485.6 ps, shift hold WNS 13.5 ps
   qcache after ECO at FF: setup WNS 265.3 ps, hold WNS 8.3 ps, shift setup WNS 4706.5 ps, shift hold WNS 8.3 ps
   qcache after ECO, flat boundary: func at SS setup 13.4 ps, hold 12.5 ps; func at FF setup 235.6 ps, hold 4.3 ps; shift at SS setup 8821.2 ps, hold 121.5 ps; shift at FF setup 9320.4 ps, hold 49.8 ps

Its clock pins read up to 58.9 ps at TT (5 over the stage's 50 ps mark,
none over sign-off's 60 ps). The final stage (fill, extraction, GDS with
the banks merged) then ran by make in 3 minutes.

Sign-off
--------

``make signoff`` in the clone, pulled to commit d1f857d (which changes only
records and docs after 5ad0bb4), found every stage up to date and passed
every step in 1 h 20 min; the release runs s16 and s17 followed. Both are in
``release_1.0.rst``.
