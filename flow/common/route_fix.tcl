# Reroute at the last router markers
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $root/build/$level
source $root/flow/$level/config.tcl
set round [expr {[info exists ::env(FIX_ROUND)] ? $::env(FIX_ROUND) : 1}]
if {$round == 1} {
  read_db $build/5_2_route.odb
  set markers_report $build/reports/route_drc.rpt
} else {
  read_db $build/5_3_fix_round[expr {$round - 1}].odb
  set markers_report $build/reports/route_fix_drc_round[expr {$round - 1}].rpt
}
set block [ord::get_db_block]
set start [clock seconds]

# Read the markers that detailed routing left
# The router stops changing a few markers after its early passes. Their nets
# are unrouted here and routed again from their guides, with every other net
# held as fixed wiring. A plain detailed_route would pass over the whole
# level again, and at the top it left hundreds of markers in its first pass.
proc marker_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers [regexp -all -line {^violation type} $text]
  set names {}
  foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
    lappend names $name
  }
  return [list $markers [lsort -unique $names]]
}
lassign [marker_nets $markers_report] markers names
puts "$design: round $round, $markers markers, on [llength $names] nets"
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
if {$markers == 0} {
  write_db $build/5_3_fix.odb
  puts "$design: wrote $build/5_3_fix.odb"
  exit 0
}

# Add the markers of the routing as read back
# Read back from its database, the top's routing shows markers that the
# router did not report (build f03: 2,629 against 1,958 after the first two
# passes). Their nets are routed again in the first round too.
if {$round == 1 && [info exists ::env(FIX_CHECK_ROUTING)] && $::env(FIX_CHECK_ROUTING)} {
  set check $build/reports/route_check_drc.rpt
  drt::check_drc -output_file $check
  lassign [marker_nets $check] checked checked_names
  puts "$design: $checked markers in the routing as read back, on [llength $checked_names] nets"
  set names [lsort -unique [concat $names $checked_names]]
}

# Unroute the nets at the markers
set unrouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
if {$unrouted == 0} {
  puts "$design: route fix failed, no signal net at the markers to reroute"
  exit 1
}
puts "$design: rerouting $unrouted nets"
write_db $build/5_3_unrouted.odb

# Route them with every other net held
set output $build/5_3_fix_round$round.odb
set report $build/reports/route_fix_drc_round$round.rpt
file delete $report $output $build/5_3_fix.odb
set ::env(ECO_ROUTE_IN) $build/5_3_unrouted.odb
set ::env(ECO_ROUTE_OUT) $output
set ::env(ECO_ROUTE_DRC) $report
if {[catch {exec openroad -threads [thread_count] -no_init -exit $root/flow/common/eco_route.tcl >@ stdout 2>@ stderr}]
    || ![file isfile $output] || ![file isfile $report]} {
  puts "$design: route fix failed in its detailed route"
  file delete $output
  exit 1
}
file delete $build/5_3_unrouted.odb

# Route the nets of any marker left in another round
# A marker against held wiring can stay through every pass (build f03: one
# M3 short), and its nets are freed only in the next round.
lassign [marker_nets $report] markers names
puts "$design: round $round, $markers routing markers left after [expr {[clock seconds] - $start}] s"
if {$markers == 0} {
  file copy -force $output $build/5_3_fix.odb
  puts "$design: wrote $build/5_3_fix.odb"
  exit 0
}
if {$round >= 3} {
  puts "$design: route fix failed after $round rounds, kept $output"
  exit 1
}
set ::env(FIX_ROUND) [expr {$round + 1}]
if {[catch {exec openroad -threads [thread_count] -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
  exit 1
}
