# Top steps on routed estimates

# Drive slow bank inputs from close by (see bank_inputs.tcl)
# Extraction reads these inputs up to 10% slower than routed estimates, so
# the limit here is 50 ps for the 60 ps of the banks' views. The drivers
# are changed in one pass and the buffers put in the next, on estimates of
# the new drivers.
source $root/flow/qcache/bank_inputs.tcl
estimate_parasitics -global_routing
set slow [slow_bank_inputs qbank 50]
global_route -start_incremental
set stronger [strengthen_bank_inputs $slow]
detailed_placement
global_route -end_incremental -allow_congestion

# Estimate from placement, then from the route
# Cells swapped inside the incremental route leave the estimator's state
# stale, and the next buffer insertion stops with EST-0104. A placement
# estimate ahead of the routed one clears it.
estimate_parasitics -placement
estimate_parasitics -global_routing
set slow [slow_bank_inputs qbank 50]
set buffered [buffer_bank_inputs $slow grt_bank_input]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
puts "$design: $stronger bank input drivers made stronger, $buffered bank inputs buffered beside the pin"

# Balance the register tree's branches again on routed estimates
# Placement estimates misjudge the gated branches whose registers lie apart,
# and routed estimates order the registers as extraction does.
source $root/flow/qcache/branches.tcl
estimate_parasitics -global_routing
set delayed [balance_branches 90.0 3 grt_branch_delay {global_route -start_incremental} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}]
puts "$design: $delayed branch delay buffers on routed estimates"

# Route again from the start
# The incremental routes above reroute only the changed nets around the
# others, and after 73 branch delay buffers one ended with overflow (runs
# c02 and c03) where a full route of the same placement had none. The
# clock nets are split and the banks balanced after it, on its routes.
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion_steps.rpt -verbose
estimate_parasitics -global_routing

# Split the clock nets again on routed estimates
# Placement estimates miss the detours of global route around the sensor,
# and the full route makes new ones. The child session reads a copy of the
# database with its global route.
source $root/flow/common/clock_split.tcl
set copy $build/5_1_grt_clock_split.odb
write_db $copy
set slews [clock_slews $copy "" $build/reports/grt_clock_slews_routed.txt 45 global_routing]
file delete $copy
set split [split_clock_nets $slews 50 grt_route_clock]
puts "$design: $split clock buffers split slow pins off their nets on routed estimates"
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Bring the banks to the registers' mean on routed estimates
# Routed estimates move the top's registers against the banks' trunk, so
# the tree stage's balance no longer holds here.
source $root/flow/qcache/bank_clock.tcl
set bank_pins [bank_clock_pins]
set insertion [bank_insertion $bank_views/qbank_ss.lib]
estimate_parasitics -global_routing
report_bank_balance $bank_pins $insertion "on routed estimates"
make_up_banks $bank_pins $insertion grt_bank_delay {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
