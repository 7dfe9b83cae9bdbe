# Reroute at the last router markers
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $root/build/$level
source $root/flow/$level/config.tcl
read_db $build/5_2_route.odb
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
lassign [marker_nets $build/reports/route_drc.rpt] markers names
puts "$design: $markers markers after detailed route, on [llength $names] nets"
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
if {$markers == 0} {
  write_db $build/5_3_fix.odb
  puts "$design: wrote $build/5_3_fix.odb"
  exit 0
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
set report $build/reports/route_fix_drc.rpt
file delete $report $build/5_3_fix.odb
set ::env(ECO_ROUTE_IN) $build/5_3_unrouted.odb
set ::env(ECO_ROUTE_OUT) $build/5_3_fix.odb
set ::env(ECO_ROUTE_DRC) $report
if {[catch {exec openroad -threads [thread_count] -no_init -exit $root/flow/common/eco_route.tcl >@ stdout 2>@ stderr}]
    || ![file isfile $build/5_3_fix.odb] || ![file isfile $report]} {
  puts "$design: route fix failed in its detailed route"
  file delete $build/5_3_fix.odb
  exit 1
}
file delete $build/5_3_unrouted.odb

# Fail on any marker left
lassign [marker_nets $report] markers names
puts "$design: $markers routing markers left after [expr {[clock seconds] - $start}] s"
if {$markers > 0} {
  file rename -force $build/5_3_fix.odb $build/5_3_fix_markers.odb
  puts "$design: route fix failed, kept $build/5_3_fix_markers.odb"
  exit 1
}
puts "$design: wrote $build/5_3_fix.odb"
