# Queue bank scan shift mode

# Define the clock
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate the clock after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so their delays are derated by 10%.
set srams [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Hold the test ports
# In shift every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# Test mode bypasses the reset synchronizer, so the tester holds the reset.
set_case_analysis 1 [get_ports test_mode]

# Drive the inputs and load the outputs
# A session that writes the timing views sets ::writing_timing_views, because
# write_timing_model would add the clock port's driver to every arc.
if {![info exists ::writing_timing_views] || !$::writing_timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budget the partition ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set outside_share [expr {round(0.6 * $core_period)}]
set clocked_inputs [get_ports -filter "direction == input" {req_* rsp_* stall scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $outside_share $clocked_inputs
set_input_delay {*}$outside -min 0 $clocked_inputs
set_output_delay {*}$outside -max $outside_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Bound the reset
# With the synchronizer bypassed, rst_n reaches the flops' reset logic
# directly, and the tester changes it only between shift cycles. Its paths are
# bounded to one shift period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
