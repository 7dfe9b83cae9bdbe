# Reroute at the last router markers
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $root/build/$level
source $root/flow/$level/config.tcl
set round [expr {[info exists ::env(FIX_ROUND)] ? $::env(FIX_ROUND) : 1}]
set rounds 4
if {$round == 1} {
  set input $build/5_2_route.odb
  set markers_report $build/reports/route_drc.rpt
} else {
  set input $build/5_3_fix_round[expr {$round - 1}].odb
  set markers_report $build/reports/route_fix_drc_round[expr {$round - 1}].rpt
}
set start [clock seconds]

# Free the nets around the markers that a round left
# A marker against held wiring can stay through every pass of a round (build
# f03: an M4 short between two clock nets stayed through 35 passes of a round
# that freed only those two nets), so each later round frees every net with
# wiring within 1 um of a marker, on its layer or the layers next to it.
set near_names {}
if {$round > 1} {
  set near $build/reports/route_fix_near_round$round.txt
  file delete $near
  if {[catch {exec env NEAR_DB=$input NEAR_REPORT=$markers_report NEAR_OUT=$near NEAR_MARGIN=1.0 \
        openroad -python -no_init -exit $root/flow/common/near_nets.py >@ stdout 2>@ stderr}]
      || ![file isfile $near]} {
    puts "$design: route fix failed, the nets near the markers were not listed"
    exit 1
  }
  set channel [open $near]
  set near_names [split [string trim [read $channel]] \n]
  close $channel
}
read_db $input
set block [ord::get_db_block]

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
if {[llength $near_names] > 0} {
  set names [lsort -unique [concat $names $near_names]]
  puts "$design: round $round, [llength $names] nets at the markers and near them"
}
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
set output $build/5_3_fix_round$round.odb
set report $build/reports/route_fix_drc_round$round.rpt
file delete $report $output $build/5_3_fix.odb
set ::env(ECO_ROUTE_IN) $build/5_3_unrouted.odb
set ::env(ECO_ROUTE_OUT) $output
set ::env(ECO_ROUTE_DRC) $report
# Bound each round's route: a stubborn marker otherwise holds a round for all
# 64 passes (build f03: 64 passes and 2,528 s, at about 30 s a pass after the
# 19th, for one marker), and the next round frees the nets around it.
set ::env(ECO_ROUTE_PASSES) 24
if {[catch {exec openroad -threads [thread_count] -no_init -exit $root/flow/common/eco_route.tcl >@ stdout 2>@ stderr}]
    || ![file isfile $output] || ![file isfile $report]} {
  puts "$design: route fix failed in its detailed route"
  file delete $output
  exit 1
}
file delete $build/5_3_unrouted.odb

# Route the nets of any marker left, and of the wiring near it, in another round
lassign [marker_nets $report] markers names
puts "$design: round $round, $markers routing markers left after [expr {[clock seconds] - $start}] s"
if {$markers == 0} {
  file copy -force $output $build/5_3_fix.odb
  puts "$design: wrote $build/5_3_fix.odb"
  exit 0
}
if {$round >= $rounds} {
  puts "$design: route fix failed after $round rounds, kept $output"
  exit 1
}
set ::env(FIX_ROUND) [expr {$round + 1}]
if {[catch {exec openroad -threads [thread_count] -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
  exit 1
}
