# Global and detailed routing
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $root/build/$level
set step $::env(STEP)
source $root/flow/$level/config.tcl
if {$step == "global"} {
  read_db $build/5_cts.odb
} else {
  read_db $build/5_1_grt.odb
}
suppress_message STA 1212
suppress_message STA 1111
set start [clock seconds]

# Read Liberty for the slow and fast corners
define_corners SS FF
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner {SS FF} {
  foreach flavour {L R SL} {
    dict for {group date} $liberty_dates {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib*]
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

# Read constraints of the built tree
set ::clock_tree_built 1
set ::leave_scan_enable_free 1
read_sdc $sdc
source $root/flow/common/parasitics.tcl

# Leave scan enable out of repair
# scan_en is a constant in both sign-off modes, and its buffer tree would
# otherwise be repaired against the functional period.
set_false_path -from [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}

# Set routing layers
# M1 serves pin access only, as on every ASAP7 block, and M7 and above
# belong to the top. Clock nets stay on M4 to M6, where their RC is
# estimated.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# Leave more room on M2 and M3
# Most first-pass markers of the detailed router lay on M2 and M3, where the
# pins are reached, and each pass took about 20 minutes. Fewer global routes
# there leave the router room for pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

if {$step == "global"} {
  # Route globally
  global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt
  puts "$design: global route done after [expr {[clock seconds] - $start}] s"

  # Repair slew and capacitance on routed estimates
  # The margins cover the difference between the global route's estimate and
  # the extracted wire.
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

  # Repair setup, then hold at the fast corner
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 50
  unset_dont_use {HB*xp67_ASAP7*}
  repair_timing -hold -hold_margin 8 -max_buffer_percent 30
  set_dont_use {HB*xp67_ASAP7*}
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_final.rpt
  check_placement
  global_connect
  puts "$design: repair at global route done after [expr {[clock seconds] - $start}] s"

  # ASAP7's technology LEF has no antenna rules, so no diodes are inserted
  # and check_antennas has nothing to find.

  # Report timing on routed estimates
  estimate_parasitics -global_routing
  set report $build/reports/grt_timing.txt
  report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $report
  set summary [format "%s at global route: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF, %d s" \
    $design [sta::worst_slack -scene SS -max] [sta::total_negative_slack -scene SS -max] \
    [sta::worst_slack -scene FF -min] [sta::total_negative_slack -scene FF -min] [expr {[clock seconds] - $start}]]
  set channel [open $build/reports/grt_summary.txt w]
  puts $channel $summary
  close $channel
  puts $summary

  write_db $build/5_1_grt.odb
  puts "$design: wrote $build/5_1_grt.odb"
} else {
  # Route in detail
  detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
  puts "$design: detailed route done after [expr {[clock seconds] - $start}] s"

  # Count the router's markers
  set markers 0
  if {[file exists $build/reports/route_drc.rpt]} {
    set channel [open $build/reports/route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  puts "$design: $markers routing markers left"

  write_db $build/5_2_route.odb
  puts "$design: wrote $build/5_2_route.odb"
}
