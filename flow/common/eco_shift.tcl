# Slack of a routed database in one sign-off mode, for the ECO stage
# Sign-off times shift mode from its own constraints (a 10 ns period, scan
# enable and test mode held at 1, the scan ports' own budgets), and the
# functional mode with scan enable held at 0. This child session reads the
# mode's constraints on the database and its extracted parasitics alone and
# writes the worst setup and hold slack at each corner, one line each:
# CORNER CHECK SLACK. The functional mode is timed here too since run e10:
# the ECO session itself keeps its own estimates on the nets that it changed,
# and read +19.2 ps of setup at SS on a route where this session, like
# sign-off, reads -13.6 ps (a port net rerouted around the cells that the
# ECO resized).
# Inputs: LEVEL, ECO_SHIFT_DB, ECO_SHIFT_SPEF, ECO_SHIFT_OUT, and
# ECO_SHIFT_MODE (func or shift, shift if unset).
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set corner SS
set build $root/build/$level
set mode [expr {[info exists ::env(ECO_SHIFT_MODE)] ? $::env(ECO_SHIFT_MODE) : "shift"}]
set ::env(SDC) $root/constraints/${level}_${mode}.sdc
source $root/flow/$level/config.tcl
suppress_message STA 1212
suppress_message STA 1111
read_db $::env(ECO_SHIFT_DB)
source [expr {$level == "qcache" ? "$root/flow/qcache/corners.tcl" : "$root/flow/common/corners.tcl"}]
set ::clock_tree_built 1
read_sdc $sdc
# With scan enable held at 1, OpenSTA passes no clock edge through the
# kit's clock gates (ICG, SE at 1), and the gated registers would go
# untimed; sign-off times them. In shift mode scan enable is freed here and
# its own port is left out, which times the shift paths and the functional
# paths beside them at the shift constraints. In the functional mode it is
# held at 0, as sign-off holds it.
if {$mode == "shift"} {
  unset_case_analysis [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}
set_false_path -from [get_ports scan_en]
read_spef -corner SS $::env(ECO_SHIFT_SPEF)
read_spef -corner FF $::env(ECO_SHIFT_SPEF)
set channel [open $::env(ECO_SHIFT_OUT) w]
foreach corner_name {SS FF} {
  puts $channel [format "%s setup %.3f" $corner_name [sta::worst_slack -scene $corner_name -max]]
  puts $channel [format "%s hold %.3f" $corner_name [sta::worst_slack -scene $corner_name -min]]
}
close $channel
puts "$design: $mode-mode slack written to $::env(ECO_SHIFT_OUT)"
