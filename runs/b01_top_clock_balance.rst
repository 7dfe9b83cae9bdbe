Top clock balance and bank inputs tried on release 1.0's placement (run b01)
============================================================================

Run b01 ran the top's new tree stage and global-route stage by hand on
release 1.0's scan-stitched top and partition views (run c01's build), so
that the tree stage could be judged before the clean builds reached it.
Its tree stage finished; its global-route stage stopped three times, each
time on a tool state that the next commit settled, and was not run to its
end. It ran beside the partition builds x01, c02 and c03.

Where the top's latency went in release 1.0
-------------------------------------------

The clock-tree target script, run on c01's final layout and parasitics at
SS, gives the parts of the top's ``core_clk`` latency::

   INFO trunk register_clock_delay_04322 input 5.0 ps
   INFO trunk register_clock_delay_44326 input 104.5 ps
   INFO trunk bank_clock_trunk input 58.8 ps
   INFO trunk bank_clock_west input 130.1 ps
   INFO u_bank0/clk: 216.8 ps, its latest register 230.7 ps later
   INFO core_clk register earliest 432.7 ps, mean 475.3 ps, latest 531.2 ps
   INFO core_clk qbank earliest 443.6 ps, mean 450.8 ps, latest 455.7 ps
   INFO core_clk droop_sensor earliest 466.4 ps, mean 476.8 ps, latest 476.8 ps
   INFO core_clk fakeram7_2048x39 earliest 510.2 ps, mean 523.9 ps, latest 527.0 ps

The banks' registers come from two parts: the trunk from the clock port to
the bank pins (216 to 225 ps through three BUFx12 stages, from the north
edge to the spine's edges), and the 230.7 ps from a bank's clock pin to its
latest register that its view gives. The top's registers come from five delay buffers at the register
tree's root (about 25 ps each), which the tree stage put in until the
banks' registers met the mean of the top's registers on placement
estimates, and from the tree below them. Branch balancing then lifted the
early branches toward the latest register, so the top's mean rose above the
banks. In c01 the registers' own spread (98.5 ps) set the skew; in the
build on another machine the banks landed 90 ps under the top's registers
and set it (128.5 ps), and the five root buffers set the insertion
(575.3 ps).

The new balance point
---------------------

The tree stage now holds the register tree back only until its latest
register is half the branch window (40 ps) after the banks' registers,
since branch balancing lifts the early registers into that window and
leaves the latest where it is. Global route brings early bank pins to the
registers' mean again on routed estimates (``flow/qcache/bank_clock.tcl``).
On c01's placement the tree stage then read (placement estimates, SS)::

   qcache: after the trunk, registers 304.8 to 443.3 ps (mean 354.5), bank pins 253.4/254.3/253.4/254.3 ps, bank registers 230.7 ps later
   qcache: after 2 delay buffers at the register root, registers 351.1 to 489.5 ps (mean 400.7), bank pins 215.9/216.8/215.8/216.7 ps
   qcache: branch round 3, 5442 registers on 187 branches, 409.6 to 489.4 ps, median 428.0 ps at SS
   qcache after tree: setup WNS 53.1 ps TNS 0.0 ps at SS, hold WNS 2.9 ps TNS 0.0 ps at FF, 260 s

The first root buffer also took 37 ps off the bank pins, because it takes
the register tree's load off the clock port's net. c01's tree stage had
read 428.6 to 567.0 ps with five root buffers, and +46.2 ps of setup.

At global route the registers read 431.2 to 543.9 ps on routed estimates
before branch balancing and 450.8 to 534.1 ps (mean 473.6 ps) after 67
branch delay buffers, with the banks' registers at 460.8 to 463.4 ps and the
tables at 494.2 and 502.3 ps. c01 had read 510.8 to 606.1 ps at the same
point.

Bank inputs at global route
---------------------------

184 of 436 bank inputs were over 50 ps at SS on routed estimates. 173
drivers were made stronger (inverters beside the pin to INVx4, the scan
ports' buffers, 114 to 128 um from the banks' scan pins, to BUFx12f) and 61
inputs still over 50 ps got a buffer beside the pin.

Stops and fixes
---------------

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Fix
   * - ``[ERROR EST-0104] inconsistent parasitics state`` after the driver
       swaps
     - an estimate from the global route inside the incremental route's
       window, and then cells swapped inside the window, leave the
       estimator's state stale for the next buffer insertion
     - swaps in a window of their own, then an estimate from placement
       ahead of the one from the route (commit f88285e); a scratch session
       on x01's partition showed the stop and the fix on three swapped
       inverters
   * - ``[ERROR RSZ-3006] Failed to insert buffer before loads for net
       alarm_level``
     - the bank-input buffers were dont-touch, and the second slew repair
       could not buffer the net that feeds the four banks' stall pins
     - no dont-touch (commit f57afd3); the first setup repair at global
       route had removed no buffer in this run

The run's global-route stage was not finished, so its timing and final
slews were not measured; runs c02 and c03 carry the stage to its end on
the release's partition.
