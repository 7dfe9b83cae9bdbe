# Top steps on routed estimates

# Drive slow bank inputs from close by (see bank_inputs.tcl)
# 137 of 436 bank inputs were over 60 ps at SS on routed estimates in run
# r25, 9 of them over 200 ps.
source $root/flow/qcache/bank_inputs.tcl
estimate_parasitics -global_routing
buffer_bank_inputs qbank 60 grt_bank_input
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Split the clock nets again on routed estimates
# Placement estimates miss the detours of global route: in run r25 three
# leaf nets of the address space's per-core gates ran around the sensor
# from (143, 144) down to y = 92 and back up, about 150 um for pins 15 to
# 40 um apart, which extraction read at 212 to 220 ps at TT while the
# placement estimate had them under 50 ps. Routed estimates read 262 to
# 279 ps on the same pins. The child session reads a copy of the database
# with its global route.
source $root/flow/common/clock_split.tcl
set copy $build/5_1_grt_clock_split.odb
write_db $copy
set slews [clock_slews $copy "" $build/reports/grt_clock_slews_routed.txt 45 global_routing]
file delete $copy
set split [split_clock_nets $slews 50 grt_route_clock]
puts "$design: $split clock buffers split slow pins off their nets on routed estimates"
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Balance the register tree's branches again on routed estimates
# See branches.tcl. Placement estimates misjudge the gated branches whose
# registers lie apart: a gate that the tree stage delayed in run r20 had
# the latest registers of all at global route, 45 ps later than without
# the delay (run r18). Routed estimates track extraction: when run r17
# routed the database of run r15, every register arrived 37 to 71 ps
# earlier in the final stage's extraction than at global route, and 15 of
# the 20 latest registers were the same.
source $root/flow/qcache/branches.tcl
estimate_parasitics -global_routing
set delayed [balance_branches 90.0 3 grt_branch_delay {global_route -start_incremental} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}]
puts "$design: $delayed branch delay buffers on routed estimates"
