Integration
===========

The queue cache comes to chip integration as one hard block, ``qcache``, of
328.32 x 246.24 um (build f04). You place it once in each mesh quadrant, with
its north edge against the quadrant's mesh ring stop. Inside it the bank partition
``qbank`` is placed four times, the two handle-table SRAMs stand on either side
of a central spine, and the droop sensor sits at the die centre on a supply of
its own. You integrate the top level only, and you can treat the banks, the
tables and the sensor as part of it. The block routes signals on M1 to M7 and
carries its power meshes on M8 and M9, and no chip-level signal route may cross
it. Its supplies come from C4 bumps on M9.

These notes describe build f04, built from committed files with an empty
``build/`` by the RTL and flow of commit 8326221. Both levels pass sign-off
under the release bars with nothing open, the partition in sign-off run s26
and the top in sign-off run s29. The top's sign-off figures below come from
run s28, its sign-off on the same layout with the figures recorded.
``make signoff`` was not run on f04 as one command. Each of its steps was
run on this build one at a time, and each passed, the partition's in run
s27 and the top's in run s30, flat timing across both levels, the
four-state checks and the hand-off included. ``signoff/pending`` is empty.
Build f04 supersedes release 1.0 (commit d1f857d, run c01).

Figures in these notes name their run. Where a section gives an earlier
run's figure, the floorplan, pins and bumps are the same in f04, since its
scripts place them. Figures that include the SRAMs are estimates, because
the SRAM models are typical only.

Hand-off set
------------

``make handoff`` writes the hand-off set into ``build/handoff/`` from the final
layouts that sign-off judged. ``make signoff`` runs it as its last step, after
both levels' sign-off runs and the project's own checks, and a full ``make
signoff`` therefore leaves a set that matches its verdicts. The target has no
prerequisites and never starts a layout build. You can also run it alone once
both levels have a final layout and a sign-off report. ``HANDOFF_RUN``
names the run in the manifest, ``HANDOFF_DIR`` writes the set to another folder
under ``build/``, and a copy of the manifest goes to
``runs/handoff_manifest.csv`` unless ``HANDOFF_MANIFEST`` names another file.

Before it copies anything, the script checks its inputs. Every input must
exist and must not be empty. Sign-off must have judged each level's final
database and GDS as they are now, which it tells from the SHA-256 that the
sign-off report keeps of every file it read. Each level's netlist, parasitics
and GDS must come from one final stage, the partition's views must have been
written from its final database and netlist, and the flat timing and target
reports must be newer than the layouts. Any failure stops the script, and
nothing is taken from an earlier stage. A level that failed sign-off still
gets its files, and the manifest records each level's verdict.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
     - Contents
   * - ``gds/``
     - ``qcache.gds``, ``qbank.gds``
     - The top with the four banks merged, and the partition alone
   * - ``netlist/``
     - ``qcache.v``, ``qbank.v``
     - Final netlist of each level. In ``qcache.v`` each bank is an instance
       of ``qbank``.
   * - ``netlist/``
     - ``qcache_flat.v``
     - Both levels in one file. Each bank instance is bound to its own copy of
       the partition (``qbank_u_bank0`` to ``qbank_u_bank3``), and the SRAMs
       and the sensor are black boxes.
   * - ``netlist/``
     - ``qcache_flat_check.txt``
     - The flat netlist check. The netlist must link with only the 30 SRAMs
       and the sensor unresolved, and hold exactly the top's leaf cells plus
       four times the partition's.
   * - ``views/``
     - ``qcache.lef``, ``qcache_ss.lib``, ``qcache_tt.lib``, ``qcache_ff.lib``
     - The block's abstract and timing models, written from its final layout
       and parasitics in one session a corner, from constraints without the
       ports' driving cell
   * - ``views/``
     - ``qbank.lef``, ``qbank_ss.lib``, ``qbank_tt.lib``, ``qbank_ff.lib``
     - The partition's abstract and timing models, those that the top was
       built on
   * - ``sdc/``
     - ``qcache_func.sdc``, ``qcache_shift.sdc``, ``qbank_func.sdc``,
       ``qbank_shift.sdc``
     - Constraints by level and mode
   * - ``spef/``
     - ``qcache_ss.spef``, ``qcache_tt.spef``, ``qcache_ff.spef``,
       ``qbank_ss.spef``, ``qbank_tt.spef``, ``qbank_ff.spef``
     - Extracted parasitics by level and corner. ASAP7 has one RC corner, so
       the three files of a level are copies of one extraction.
   * - ``budgets/``
     - ``qbank_budgets_func.csv``, ``qbank_budgets_shift.csv``
     - The partition's port budgets by port group: the top's share, the bank's
       share, the reference register, its mean clock arrival at SS and FF, and
       the bound on the reset
   * - ``budgets/``
     - ``qbank_budget_func.sdc``, ``qbank_budget_shift.sdc``
     - The same budgets as constraints, each with its reference pin
   * - ``budgets/``
     - ``qbank_boundary_slack.csv``
     - Worst setup and hold at the boundary of each bank copy, by mode, taken
       from the flat timing
   * - ``sensor/``
     - ``droop_sensor.lef``, ``droop_sensor_ss.lib``, ``droop_sensor_tt.lib``,
       ``droop_sensor_ff.lib``, ``droop_sensor.sv``
     - The sensor's abstract, Liberty and behavioural model
   * - ``sensor/``
     - ``droop_sensor_timing.txt``
     - Every arc of the sensor as annotated in the top, checked against 200 ps
       clock to output, 150 ps setup and 40 ps hold, with one path each way
   * - ``timing/``
     - ``flat_timing_func_ss.txt``, ``flat_timing_func_ff.txt``,
       ``flat_timing_shift_ss.txt``, ``flat_timing_shift_ff.txt``
     - Timing across both levels with extracted parasitics, one report for
       each mode and corner
   * - ``supply/``
     - ``supply.csv``
     - The ``VDD_SNS`` connection and wiring checks of the top, and the static
       IR drop of every supply net at both levels with sign-off's verdict
   * - the set itself
     - ``MANIFEST.csv``
     - Size and SHA-256 of every file, the commit (marked dirty when the work
       tree has changes), the run, and notes on the parasitics, the verdicts
       and the SRAM estimates

On the final layouts of build f04 the flat netlist holds 61,942 leaf
cells, which is 20,014 of the top and 10,482 in each bank copy, macros
included (``make handoff`` in run s30).

The block's own timing models are for placing it in the SoC. For sign-off of
the SoC you time the block flat, from its netlists, parasitics and
constraints, because a model hides the paths inside it. The project's
flat timing (``make flat-timing-qcache``) reads the top's SPEF first and then
the partition's SPEF once under each bank's instance path, all under one
parasitic name, so that the two halves of each boundary net join at the bank
pin. Read them in the same order when you run OpenSTA yourself, because a read
of the top's file after the banks' starts each net afresh. Load one corner a
session and read the parasitics before the SDC, as sign-off does: the SDC
counts the port budgets from the register whose clock arrival is nearest the
mean, and that register depends on the corners loaded and on the parasitics
read. The project's flat timing also leaves the banks' registers and the
macros out of that mean while it reads the SDC, so that the budgets count
from the register that sign-off counts from (``u_address_space/asid[2018]``
on the layout of run e12); counted over both levels, they came 39 ps
earlier.

Floorplan and pins
------------------

The outline follows from the partition's outline, fixed at RTL freeze
(90.396 x 115.56 um). The macros stand as follows in run r17 and, placed by
the same floorplan script, in build f04. Coordinates are in um from the
south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Box
   * - ``u_bank0``
     - ``qbank``
     - R0
     - (1.080, 128.544) to (91.476, 244.104)
   * - ``u_bank1``
     - ``qbank``
     - MY
     - (236.844, 128.544) to (327.240, 244.104)
   * - ``u_bank2``
     - ``qbank``
     - MX
     - (1.080, 2.160) to (91.476, 117.720)
   * - ``u_bank3``
     - ``qbank``
     - R180
     - (236.844, 2.160) to (327.240, 117.720)
   * - ``u_table0/u_sram``
     - ``fakeram7_2048x39``
     - MY
     - (99.476, 74.640) to (119.806, 241.240)
   * - ``u_table1/u_sram``
     - ``fakeram7_2048x39``
     - R0
     - (208.514, 74.640) to (228.844, 241.240)
   * - ``u_sensor``
     - ``droop_sensor``
     - R0
     - (152.172, 105.120) to (176.172, 141.120)

The spine runs from x = 91.476 to 236.844 um between the west and east banks.
The channel between the north and south banks is 10.82 um (runs r17 and s30).

The pins are placed by the flow's pin placer on M4 and M6 along the west edge
and on M5 and M7 along the north and south edges, at least two tracks apart.
The table gives them as placed in the final layout of run r17. The placer
places them again in every build, within the same regions. Take the exact
positions from the layout that you integrate. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span along the edge (um)
   * - North
     - ``req0_*``
     - 102
     - M5 (72), M7 (30)
     - x = 124.1 to 187.5
   * - North
     - ``req1_*``
     - 102
     - M5 (54), M7 (48)
     - x = 143.4 to 200.2
   * - North
     - ``rsp0_*``
     - 90
     - M5 (71), M7 (19)
     - x = 153.0 to 194.0
   * - North
     - ``rsp1_*``
     - 90
     - M5 (53), M7 (37)
     - x = 156.6 to 197.2
   * - North
     - ``core_rst_n``
     - 1
     - M7
     - x = 140.1
   * - North
     - ``core_clk``
     - 1
     - M5
     - x = 236.8, at the east end of the spine
   * - West
     - ``ahb_h*``
     - 90
     - M6 (70), M4 (20)
     - y = 117.7 to 128.5
   * - West
     - ``ahb_clk``
     - 1
     - M6
     - y = 119.4
   * - West
     - ``ahb_rst_n``
     - 1
     - M6
     - y = 126.9
   * - South
     - ``scan_in[47:0]``
     - 48
     - M5
     - x = 91.8 to 236.8
   * - South
     - ``scan_out[47:0]``
     - 48
     - M5 (42), M7 (6)
     - x = 91.5 to 235.4
   * - South
     - ``scan_en``, ``test_mode``
     - 2
     - M5
     - x = 94.6 and 96.2
   * - Top of the stack
     - ``VDD``, ``VSS``
     -
     - M9
     - The M9 straps of each net over the whole die
   * - Top of the stack
     - ``VDD_SNS``
     -
     - M9
     - Three straps over the sensor, x = 154.172, 162.172 and 170.172, each
       1.6 um wide, y = 106.32 to 139.92

The north edge carries 386 pins, the west edge 92 and the south edge 98. The
mesh pins lie over the spine between the two handle tables, and the AHB pins
lie in the channel between ``u_bank2`` and ``u_bank0``.

Bumps and supplies
------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Connection
   * - ``VDD``
     - C4 bumps on the block's M9 mesh
   * - ``VSS``
     - C4 bumps on the M9 mesh, shared by the core and the sensor
   * - ``VDD_SNS``
     - One bump of its own over the sensor. It is a quiet supply for the
       sensor alone and must be tied to no core rail, in the block or in the
       package.

The grid of the committed flow carries ``VDD`` and ``VSS`` on M8 and M9 meshes
of 1.92 um straps, 6.0 um apart per net, with M7 stitches every 5.4 um per net
down to the banks' M6 supply pins. The sensor has its own
stack of ``VDD_SNS`` and ``VSS`` straps from its M6 pins to M9, and the core
straps are cut over it and its halo.

The bumps are 16 um pads. Their rows stand 24 um apart and alternate between
``VDD`` and ``VSS``, with a pad every 48 um along a row and the rows of the two
nets offset by 24 um, so each net has one pad in every 48 x 48 um and every
bank has pads of both nets over it. Each pad is centred on an M9 strap of its
own net and lands on the straps of that net under it, with three feed points
on each strap, 6 um apart. The map is written from the grid by
``scripts/write_bump_map.tcl`` into the ``[power]`` sources of
``signoff/qcache.toml``, and the table gives the pad centres in um.

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Rows (y)
     - Pads along each row (x)
     - Left out
     - Feed points
   * - ``VDD``
     - 34
     - 15.12, 63.12, 111.12, 159.12, 207.12
     - 8.08, 56.08, 104.08, 152.08, 200.08, 248.08, 296.08
     - (152.08, 111.12), over the sensor's stack
     - 306
   * - ``VSS``
     - 34
     - 39.12, 87.12, 135.12, 183.12, 231.12
     - 35.08, 83.08, 131.08, 179.08, 227.08, 275.08, 323.08
     - (179.08, 135.12), over the sensor's stack
     - 291
   * - ``VDD_SNS``
     - 1
     - 123.12
     - 164.172, the centre of the sensor
     -
     - 6, on its straps at x = 162.172 and 170.172

The five pads of the east ``VSS`` column are centred 5.24 um inside the east
edge. They reach 2.76 um past it and land on two straps each. This is why
``VSS`` has 291 feed points against 306 on ``VDD``. Check these pads against
your package's bump rules before you take the map over.

This map belongs to the committed grid, on which build f04, release 1.0
(run c01) and the main build's top since run r27 are built. Layouts before
run r25 (run r17 and earlier) had an earlier grid (M8 and M9 straps of
1.6 um every 21.6 um, M7 every 10.8 um) and an earlier map of 39 ``VDD`` and
28 ``VSS`` pads, which the map above does not fit.

Static IR drop
^^^^^^^^^^^^^^

The specification's limit of 3% on ``VDD`` is shared out between the levels,
because their drops add. Each partition gets 1.0%, and the top gets 2.0% from
the bumps to the partition pins and in its own grid. ``VDD_SNS`` is held to
2%. Each SRAM counts as 3 mW and the sensor as 1 mW, and the logic takes the
activity of the testbench's ``workload`` test.

.. list-table::
   :header-rows: 1

   * - Net
     - Limit
     - Grid of run r17 (sign-off run s07)
     - Grid of run r25 (sign-off run s09b)
     - Committed grid, run r27 (sign-off run s10)
     - Build f04 (sign-off runs s26 and s28)
   * - ``VDD``, top
     - 2.0%
     - 4.94% (over), at ``u_bank1``
     - 1.37%, at ``u_bank1``
     - 1.25%
     - 1.25%, at ``u_bank1``
   * - ``VSS``, top
     - 2.0%
     - 5.95% (over), at ``u_bank0``
     - 1.27%
     - 1.48%
     - 1.48%, at ``u_bank2``
   * - ``VDD_SNS``
     - 2%
     - 0.03%
     - 0.04%
     - 0.04%
     - 0.04%
   * - ``VDD``, within ``qbank``
     - 1.0%
     - 0.66% (sign-off run s04)
     - 0.66% (sign-off run s08)
     - unchanged, the partition's grid is the same
     - 0.65% (``VSS`` 0.63%)

Sign-off runs s10 and s28 judged the top routed on the committed grid
(runs r27 and f04), with the banks at their own power. Run g03 had estimated
the same figures on r17's layout. The drop on ``VDD`` comes to 0.65% in the
partition and 1.25% in the top, together 1.90% of the specification's 3%.
The sign-off solver puts each bank's current into its M6 pins at the points nearest the
bank's centre, so its figure for a bank also counts the drop along those pins
to the nearest stitch.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge, layer
     - Period
     - Description
   * - ``core_clk``
     - North, M5
     - 1,111 ps (900 MHz), 10,000 ps in shift
     - The quadrant's mesh clock, a quarter of the DDR5-7200 I/O clock. It
       clocks the mesh ports, the banks, the tables and the sensor.
   * - ``ahb_clk``
     - West, M6
     - 2,500 ps (400 MHz), 10,000 ps in shift
     - The fabric clock, asynchronous to ``core_clk``. It clocks the AHB
       slave only.

The clock trees were measured on the final layouts of build f04 by the
project's clock-tree target script, a step of ``make signoff`` (runs s27 and
s30). Insertion runs from the clock port to the latest register, counted
into each bank through its view, and skew is between any two register or
macro clock pins of the level.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS
     - Insertion at FF
     - Skew at SS
     - Skew at FF
     - Sinks
   * - ``core_clk``, top
     - 457.3 ps
     - 282.1 ps
     - 105.8 ps
     - 79.4 ps
     - 5,446
   * - ``ahb_clk``, top
     - 222.8 ps
     - 126.6 ps
     - 41.7 ps
     - 25.1 ps
     - 105
   * - ``core_clk`` within ``qbank``
     - 273.4 ps
     - 158.4 ps
     - 63.8 ps
     - 38.2 ps
     - 3,217

The specification allows 111 ps of skew, 556 ps of insertion at the top and
333 ps within the partition. The top's flow delays the early branches of the
``core_clk`` register tree to balance them with the banks' registers, which
the partition's view at SS puts 250.1 ps after the bank pin (run s30). The
banks' registers are the latest sinks, and they set the top's insertion.

The port budgets count from the mean clock arrival at the block's own
registers, not from the clock pin. At the top the reference register of the
``core_clk`` budgets, the mean arrival at the top's port registers, lies
385.4 ps after the port edge at SS (sign-off run s28). Clock the registers on
your side of each port at that same moment, which means you balance your
tree to the block's insertion delay rather than to its clock pin.

Each reset is active low, asserts asynchronously and releases through a
synchronizer in its own domain, so you need no reset synchronizer outside the
block. Each partition synchronizes the core reset again, beside the bank.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge, layer
     - Minimum length
     - While asserted and after release
   * - ``core_rst_n``
     - North, M7
     - 8 cycles of ``core_clk`` and 4 of ``ahb_clk``
     - ``reqN_ready`` and ``rspN_valid`` fall with the reset. The request
       ports stay not ready after the release until the bank state and both
       handle tables are cleared, at most 2,100 cycles of ``core_clk``.
   * - ``ahb_rst_n``
     - West, M6
     - 8 cycles of ``core_clk`` and 4 of ``ahb_clk``
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` low from the assertion,
       through a path from the pin. A transfer that starts in the
       first two ``ahb_clk`` cycles after the release, while the slave's
       synchronizer still holds it in reset, gets ERROR and changes
       nothing.

The minimum length is 10 ns at the nominal clocks. It covers the two-flop
synchronizers in both directions of the AHB handshake, which lets both halves
see a transfer that was in flight. The effect of each reset alone is given in
the Interface document, section Resets. The constraints bound the paths from
both reset pins to one ``core_clk`` period (1,111 ps in ``func``, 10,000 ps in
``shift``) with no hold check, which keeps the asynchronous fall of
``reqN_ready`` and the rise of ``ahb_hreadyout`` prompt. The bound from
``ahb_rst_n`` to ``ahb_hreadyout`` and ``ahb_hresp`` adds their output delay
of 1,250 ps (2,361 ps in ``func``, 11,250 ps in ``shift``), since a bound
counts the output delay, so the same period is left inside the block.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Driver and load assumed
   * - ``req0_*``, ``req1_*``, ``rsp0_*``, ``rsp1_*``
     - ``core_clk``
     - 450 ps, 0
     - 450 ps, 0
     - BUFx4_ASAP7_75t_R, 5 fF
   * - ``ahb_h*``
     - ``ahb_clk``
     - 1,250 ps, 0
     - 1,250 ps, 0
     - BUFx4_ASAP7_75t_R, 10 fF on ``ahb_hrdata``, ``ahb_hreadyout`` and
       ``ahb_hresp``
   * - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` except bit 15
     - ``core_clk``
     - half the period, 555.5 ps in ``func`` and 5,000 ps in ``shift``, 0
     - the same
     - BUFx4_ASAP7_75t_R, 5 fF
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ahb_clk``
     - half the period, 1,250 ps in ``func`` and 5,000 ps in ``shift``, 0
     - the same
     - BUFx4_ASAP7_75t_R, 5 fF
   * - ``core_rst_n``, ``ahb_rst_n``
     - none
     - bounded to 1,111 ps from the pin in ``func`` and 10,000 ps in
       ``shift``, no hold check
     -
     - BUFx4_ASAP7_75t_R

The mesh and AHB budgets are the same in both modes. They count from the mean
clock arrival at the port registers and hold at SS with 30 ps of setup
uncertainty and 5% OCV. At a mesh port 1,111 - 450 - 30 = 631 ps remain inside
the block, and at an AHB port 2,500 - 1,250 - 30 = 1,220 ps. The scan ports
have a budget in ``func`` too, because the ASAP7 scan flop times its scan
input in every mode. Sign-off checks the constraints against these drivers and
loads and against the specification's budgets.

The partition's ports are budgeted once for all four placements, with 60% of
the period outside the partition (667 ps) and 40% inside (444 ps), both from
the mean clock arrival at the bank's registers, with a BUFx4_ASAP7_75t_R
driver and 5 fF load. Flat timing across both levels on the final layouts of
build f04 meets them at every copy in both modes at SS and FF (run s30).
The top's global route gives each bank input over 50 ps of slew a stronger
driver, and a buffer beside the pin where that is not enough (186 drivers
and 53 buffers in build f04). The top's ECO stage judges the boundaries by
the same script as flat timing and mends any path under 10 ps of setup or
8 ps of hold. In build f04 it found none, and no bank input over 60 ps of
slew at SS.

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst boundary setup
     - Worst boundary hold
   * - ``func``
     - +104.7 ps, out of ``u_bank0`` at SS (run s30)
     - +28.5 ps, into ``u_bank2`` at FF, and +72.8 ps at SS (run s30)
   * - ``shift``
     - +8,929.1 ps, into ``u_bank3`` at SS (run s30)
     - +40.5 ps, into ``u_bank0`` at FF (run s30)

Test
----

The block has 48 scan chains, 16 at the top and 8 in each bank, and every
flop except those of the reset synchronizers is a scan flop. Every chain
inverts, because the scan flops have only a QN output. Top port
``16 + 8b + c`` carries chain ``c`` of bank ``b``, as the Interface document
gives in section Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops a chain
   * - top chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 363, and 355 in chain 9 (build f04)
   * - top chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``ahb_clk``
     - 103 (build f04)
   * - bank ``b``, chains 0 to 7
     - ``scan_in[16 + 8b + 7 : 16 + 8b]``, ``scan_out`` alike
     - ``core_clk``
     - 401 (build f04)

The specification's limit is 600 flops a chain, and no chain mixes the two
clock domains.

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

``scan_out`` is defined only in test mode. Outside it each bit shows the last
flop of its chain, which is often a data flop without reset and can stay
unknown after reset. You must not read ``scan_out`` while ``test_mode`` is 0.
With ``test_mode`` and ``scan_en`` at 1, every bit is known once its chain has
shifted known data for the chain's length, at most 600 cycles. The
four-state check that ``make signoff`` runs on the final netlists holds this
rule, and passes on those of build f04 (run s30).

While ``test_mode`` is 1, the reset pins reach the flops directly, past the
reset synchronizers, so the tester controls every reset and must hold it
steady through the shift. Clock gates are opened by ``scan_en``. A shift
simulation of every chain through both levels' final netlists
(``make scan-shift-qcache``) passed on all 48 chains in run s30.

Droop sensor
------------

``u_sensor`` is the power team's droop sensor, a black box of 24 x 36 um at
the die centre. No cell lies within its 5 um halo, and its LEF obstructs M1 to
M5 over its whole outline. The project writes its LEF, its Liberty at SS, TT
and FF, and the behavioural model that the testbench drives, from the power
team's figures. Software reads the sensor and sets its threshold through the
``SENSOR_CODE`` and ``SENSOR_CONTROL`` registers (Interface document, section
AHB-Lite slave).

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Layer
     - Timing, from the sensor's ``clk`` pin
   * - ``clk``
     - in
     - M5, south edge
     - ``core_clk``
   * - ``threshold[9:0]``, ``enable``
     - in
     - M5, south edge
     - 150 ps setup, 40 ps hold
   * - ``code[9:0]``, ``code_valid``, ``alarm``
     - out
     - M5, south edge
     - 200 ps after the edge at the smallest load of the SS view
   * - ``VDD_SNS``
     - supply
     - M6, four straps
     -
   * - ``VSS``
     - ground
     - M6, four straps
     -

The hand-off script times the sensor's interface in the top against this
Liberty. On the final layout of build f04 (run s30) the paths into the
sensor's inputs have +560.5 ps of setup slack at SS and +8.5 ps of hold
slack at FF, and the paths from its outputs +667.2 ps of setup at SS and
+100.4 ps of hold at FF. The output arcs, with their loads in the layout, read
196.1 to 205.9 ps at SS. The banks stop issuing operations 2.82 cycles after
the alarm output changes (the testbench's ``alarm`` test in sign-off run
s28), within the specification's 4 cycles.

``VDD_SNS`` rises from its bump through a stack of its own to the sensor's M6
pins. It must connect exactly the sensor's ``VDD_SNS`` pin and its own port,
and every shape of it must lie over the sensor and its halo. On the final
layout of build f04 the net connects ``u_sensor/VDD_SNS`` and the port
alone, with 86 shapes, none outside the sensor and its halo (run s30). The
sensor is taken as a 1 mW load. If the power team delivers views of its own,
compare them with these before you replace them, because the block is timed
to these figures.

Power
-----

The power figures come from sign-off's power check, with the activity of the
testbench's ``workload`` test. That test configures 64 queues, 16 in each
bank, with rings of 16 entries, warms up for 300 cycles and then measures over
2,000 cycles, in which each port sends one operation per cycle and the two
ports send to different banks. The power window is the measured span, 7,011.7
to 9,235.7 ns of the simulation, in every sign-off run of both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Run
     - Counted
   * - ``qbank``, each copy
     - 46.32 mW
     - sign-off run s26, on the layout of build f04
     - The bank's cells and its 7 SRAMs
   * - ``qcache``, top alone
     - 20.9 mW
     - sign-off run s05, on the layout of run r14
     - The top's own cells and macros, without the banks
   * - ``qcache`` with its four banks
     - 206.98 mW
     - sign-off run s28, on the layout of build f04
     - The top and each bank at its own 46.32 mW

All three are estimates, because they rest on the typical-only SRAM models.
Power at other workloads and dynamic IR drop have not been measured.

Known limits
------------

Timing and power through the SRAMs rest on the fakeram models, which exist at
the typical corner only. The constraints derate the SRAMs' cell delays by 10%
early and late, against 5% on every other cell and net, and every figure that
includes them is an estimate.

``signoff/pending`` is empty: nothing that sign-off or the project's own
checks judge is open on the layouts named above.

Other limits that you should know:

* Sign-off's DRC of the top ran on a sample of the die's windows (165 of
  825, sign-off run s28). LVS and the routing check passed.
* A clean build of release 1.0 does not repeat another exactly, because
  its partition's tree stage orders the SRAMs by their handles' addresses,
  which change from run to run. The flow on ``main`` orders them by name,
  and four clean builds of the partition gave the same stage outputs (runs
  x01, c02, c03 and d01). The hand-off set of release 1.0 (run c01) is
  superseded by f04's.
* The partitions' timing views hold each input's setup and hold as one
  number at an ideal slew at the pin (so does the top's Liberty in the
  hand-off set, which ``write_timing_model`` writes the same way). Drive the
  top's inputs with a buffer close to the pin: in run r25 a bank input at
  291 ps of slew read 88 ps slower inside the bank than its view said.
* The sensor's Liberty starts its load index at 2.88 fF, so a lightly loaded
  code bit reads a clock to output of 196.1 ps at SS (run s30), extrapolated
  below the table, against the 200 ps of the power team's figure.
* Each level's three SPEF files are one extraction, because the ASAP7
  platform has one RC corner.
