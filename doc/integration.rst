Integration
===========

The queue cache is handed to chip integration as one hard macro, ``qcache``,
placed once in each mesh quadrant of the SoC with its north edge against the
quadrant's mesh ring stop. Inside it the bank partition ``qbank`` is placed
four times. You integrate only the top level, and you can treat the partitions
and the droop sensor as part of it.

The design is not signed off yet. The README gives its current state, and
``signoff/pending`` lists every open item with its figure. Read both before you
take a view from a build.

Views
-----

Every view is built from a clean checkout with the installed tools.
``make views`` runs the flow for both levels to GDS and writes the views below.
``make signoff`` rebuilds everything and runs the sign-off checks as well.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``build/qcache/views/qcache.gds``
   * - abstract
     - ``build/qcache/views/qcache.lef``
   * - timing model at SS, TT and FF
     - ``build/qcache/views/qcache_ss.lib``, ``qcache_tt.lib``,
       ``qcache_ff.lib``
   * - flat netlist, both levels
     - ``build/qcache/views/qcache.v``
   * - parasitics at SS, TT and FF
     - ``build/qcache/views/qcache_ss.spef``, ``qcache_tt.spef``,
       ``qcache_ff.spef``
   * - constraints by mode
     - ``constraints/qcache_func.sdc``, ``constraints/qcache_shift.sdc``
   * - partition budgets
     - ``constraints/qbank_func.sdc``, ``constraints/qbank_shift.sdc``
   * - partition views
     - ``build/qbank/views/qbank.lef``, ``qbank_ss.lib``, ``qbank_tt.lib``,
       ``qbank_ff.lib``
   * - sensor views
     - ``views/droop_sensor.lef``, ``views/droop_sensor_ss.lib``,
       ``droop_sensor_tt.lib``, ``droop_sensor_ff.lib``,
       ``models/droop_sensor.sv``

Each Liberty view is written in a session that loads only its own corner, from
constraints without a driving cell on the clock ports. The timing of paths
through the SRAMs rests on the fakeram models, which exist at the typical
corner only, so every figure that includes them is an estimate. Flat timing
across both levels with extracted parasitics, in both modes, is run by
``make signoff``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Provide
   * - ``core_clk``
     - The quadrant's mesh clock, 900 MHz (1,111 ps), a quarter of the
       DDR5-7200 I/O clock. It enters on the north edge.
   * - ``ahb_clk``
     - The fabric clock, 400 MHz (2,500 ps), asynchronous to ``core_clk``. It
       enters on the west edge with the AHB ports.
   * - ``core_rst_n``, ``ahb_rst_n``
     - Active low. Each may be asserted at any time, asynchronously, and must
       be held for the minimum length that the Interface document gives.

Both clocks run at 100 MHz in scan shift. The design synchronizes the release
of each reset itself, so you need no reset synchronizer outside it. The effect
of each reset alone is given in the Interface document.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``req0_*``, ``req1_*``, ``rsp0_*``, ``rsp1_*``
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - ``ahb_h*``
     - ``ahb_clk``
     - 1,250 ps
     - 1,250 ps

The budgets count from the mean clock arrival at the port registers, and they
hold in ``func`` at the SS corner with 30 ps of setup uncertainty. Every mesh
port is registered at the boundary, so the outside share is yours alone.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Connection
   * - ``VDD``
     - C4 bumps that land on the block's M9 mesh
   * - ``VSS``
     - C4 bumps on M9, shared by the core and the sensor
   * - ``VDD_SNS``
     - One bump of its own above the sensor, at the centre of the block. It
       is a quiet supply for the sensor alone and must be tied to no core
       rail, in the block or in the package.

The block's static drop is held to 3% on ``VDD`` (1.0% inside each partition
and 2.0% in the top) and 2% on ``VDD_SNS``, counted from the bumps. The figures
assume 3 mW for each of the 30 SRAMs and 1 mW for the sensor, and they are not
yet measured.

Floorplan and pins
------------------

The outline is a rectangle of 328.32 x 246.24 um, which follows from the
partition outline fixed at RTL freeze (90.396 x 115.56 um). Take the exact
outline from the LEF of the build that you integrate.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North, over the central spine
     - ``req*``, ``rsp*``, ``core_clk``, ``core_rst_n``
   * - West, in the channel between the two west partitions
     - ``ahb_*``, ``ahb_clk``, ``ahb_rst_n``
   * - South, under the central spine
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``

The block routes signals on M1 to M7 and carries its power meshes on M8 and M9,
so no chip-level signal route may cross it. The sensor at the centre has its
own power stack from its bump to M6, and the core straps are cut over it.

Scan
----

The block has 48 scan chains of at most 600 flops each, 16 in the top and 8 in
each partition. They map to ``scan_in[47:0]`` and ``scan_out[47:0]`` as the
Interface document gives. Every chain inverts, because the scan flops have only
a QN output. Chain 15 holds the ``ahb_clk`` flops and is shifted by
``ahb_clk``, and every other chain is shifted by ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 900 MHz and 400 MHz
   * - ``shift``
     - 1
     - 1
     - both at 100 MHz

While ``test_mode`` is 1, the reset pins reach the flops directly, past the
reset synchronizers, so the tester controls every reset. Clock gates are opened
by ``scan_en``.

Droop sensor
------------

The project writes the sensor's views from the power team's figures. The LEF is
24 x 36 um with its signal pins on M5 along the south edge, ``VDD_SNS`` and
``VSS`` on M6, and M1 to M5 obstructed over the whole outline. The Liberty
views at SS, TT and FF give the outputs 200 ps after the clock pin, and the
inputs 150 ps setup and 40 ps hold. The behavioural model reads its droop code
from a variable in a testbench package. If the power team delivers views of its
own, compare them with these before you replace them, because the block is
timed to these figures.

Open items
----------

The following are not settled at the time of this build, and the README tracks
each of them:

* The design has not passed ``make signoff`` at either level. The top has no
  GDS yet, because its detailed route has not finished.
* Timing and power that include the SRAMs rest on typical-only models and are
  estimates.
