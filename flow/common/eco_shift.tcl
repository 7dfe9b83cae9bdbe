# ECO slack in one mode at one corner
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set corner $::env(ECO_SHIFT_CORNER)
set build $root/build/$level
set mode [expr {[info exists ::env(ECO_SHIFT_MODE)] ? $::env(ECO_SHIFT_MODE) : "shift"}]
set ::env(SDC) $root/constraints/${level}_${mode}.sdc
source $root/flow/$level/config.tcl
suppress_message STA 1212
suppress_message STA 1111
read_db $::env(ECO_SHIFT_DB)
# Read Liberty for this corner alone
# The port budgets count from the register whose clock arrival is nearest
# the mean of every corner loaded, so one corner is read, as sign-off does.
# setup.tcl is not used, since it also reads the LEFs.
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {L R SL} {
  dict for {group date} $liberty_dates {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib*]
  }
}
foreach lib [concat $macro_libs $block_libs] {
  read_liberty $lib
}
# Read the parasitics before the constraints, whose port budgets count from
# the clock arrivals that the parasitics give (run e13).
read_spef $::env(ECO_SHIFT_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
# Free scan enable in shift mode and hold it at 0 in the functional mode
# With scan enable at 1, OpenSTA passes no clock edge through the kit's
# clock gates and would leave the gated registers untimed.
if {$mode == "shift"} {
  unset_case_analysis [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}
set_false_path -from [get_ports scan_en]
set channel [open $::env(ECO_SHIFT_OUT) w]
puts $channel [format "%s setup %.3f" $corner [sta::worst_slack -max]]
puts $channel [format "%s hold %.3f" $corner [sta::worst_slack -min]]
close $channel
puts "$design: $mode-mode slack at $corner written to $::env(ECO_SHIFT_OUT)"
