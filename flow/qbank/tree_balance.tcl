# Bank tree report and repair

# Report the tree
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clock core_clk
set report $build/reports/cts_tree.txt
report_clock_skew -setup > $report
report_clock_skew -hold >> $report

# Repair slew and capacitance
# This buffers scan_en, which case analysis hid from repair during placement.
repair_design
detailed_placement
estimate_parasitics -placement
puts "$design: repair_design done after [expr {[clock seconds] - $start}] s"

