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
# are unrouted here and routed again from their guides, with every other wire
# kept in place.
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

# One round only, because the router passes over the whole partition again,
# about 15 minutes.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
for {set round 1} {$markers > 0 && $round <= 1} {incr round} {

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
    puts "$design: no signal net at the markers to reroute"
    break
  }
  puts "$design: round $round, rerouting $unrouted nets"

  # Route them again
  set report $build/reports/route_fix_drc.rpt
  file delete $report
  detailed_route -output_drc $report -verbose 1
  lassign [marker_nets $report] markers names
  puts "$design: round $round left $markers markers"
}
puts "$design: $markers routing markers left after [expr {[clock seconds] - $start}] s"

write_db $build/5_3_fix.odb
puts "$design: wrote $build/5_3_fix.odb"
