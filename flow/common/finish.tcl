# Fill, extraction and stream
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $root/build/$level
source $root/flow/$level/config.tcl
read_db $build/5_4_eco.odb
suppress_message STA 1212
suppress_message STA 1111
set start [clock seconds]

# Fill every row
# Fillers of all three flavours keep each gap's threshold implant that of a
# neighbour.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# Save the routed database and its netlist
# The DEF is written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v
puts "$design: wrote $build/6_final.odb, .def and .v"

# Read constraints of the built tree
source $root/flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc

# Extract parasitics
# ASAP7 has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner SS $build/6_final.spef
read_spef -corner FF $build/6_final.spef
puts "$design: extracted after [expr {[clock seconds] - $start}] s"

# Report timing
set report $build/reports/final_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary [format "%s extracted: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF" \
  $design [sta::worst_slack -scene SS -max] [sta::total_negative_slack -scene SS -max] \
  [sta::worst_slack -scene FF -min] [sta::total_negative_slack -scene FF -min]]
set channel [open $build/reports/final_summary.txt w]
puts $channel $summary
close $channel
puts $summary

# Write a KLayout technology with every LEF of the level
# Absolute LEF paths keep the vias, whatever folder the DEF is read from.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs {*}$macro_lefs
set channel [open $platform/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_entries [join [lmap lef $lefs {string cat <lef-files> $lef </lef-files>}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
file mkdir $build/gds
set channel [open $build/gds/$design.lyt w]
puts -nonewline $channel $technology
close $channel

# Stream out with the hardened blocks merged
# The fakeram and fakeregfile macros and the sensor have no layout, so their
# cells stay empty, as their abstracts allow.
set merged_gds [lmap flavour {L R SL} {string cat $platform/gds/asap7sc7p5t_28_ ${flavour} _220121a.gds}]
lappend merged_gds {*}$stream_blocks
set ::env(GDS_ALLOW_EMPTY) $empty_cells
exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def -rd in_files=[join $merged_gds " "] \
  -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$build/gds/$design.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "$design: wrote $build/6_final.gds after [expr {[clock seconds] - $start}] s"
