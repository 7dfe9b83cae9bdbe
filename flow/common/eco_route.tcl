# Detailed route of an ECO's changed nets
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
source $root/flow/$level/config.tcl
set start [clock seconds]
set in $::env(ECO_ROUTE_IN)
set out $::env(ECO_ROUTE_OUT)
set base [file rootname $out]
set threads [thread_count]

# Compute pin access in a session of its own
# With the nets held in the same session, the router wrote back stale access
# points of the held nets' pins and crashed.
if {[info exists ::env(ECO_ROUTE_ACCESS)]} {
  read_db $in
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  pin_access
  write_db $::env(ECO_ROUTE_ACCESS)
  exit 0
}
set ::env(ECO_ROUTE_ACCESS) ${base}_access.odb
file delete $::env(ECO_ROUTE_ACCESS)
exec openroad -threads $threads -no_init -exit [info script] >@ stdout 2>@ stderr
unset ::env(ECO_ROUTE_ACCESS)
puts "$design: pin access done after [expr {[clock seconds] - $start}] s"

# Hold the routed nets
# Each routed net's shapes become special wiring and its wire is detached, so
# that the router routes only the changed nets and destroys no held wire.
set held_db ${base}_held.odb
set held_list ${base}_held.txt
file delete $held_db $held_list
exec env HOLD_IN=${base}_access.odb HOLD_OUT=$held_db HOLD_LIST=$held_list \
  openroad -python -no_init -exit $root/flow/common/hold_nets.py >@ stdout 2>@ stderr
if {![file isfile $held_db] || ![file isfile $held_list]} {
  puts "$design: ECO route failed, the held database was not written"
  exit 1
}

# Route the changed nets
read_db $held_db
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
# A caller may bound the router's passes (ECO_ROUTE_PASSES); the router
# otherwise runs until no marker is left or its 64th pass.
set bound {}
if {[info exists ::env(ECO_ROUTE_PASSES)] && $::env(ECO_ROUTE_PASSES) != ""} {
  set bound [list -droute_end_iter [expr {$::env(ECO_ROUTE_PASSES) - 1}]]
}
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 -no_pin_access {*}$bound
puts "$design: changed nets routed after [expr {[clock seconds] - $start}] s"

# Release the held nets
# Each line of the list is a net's name and the id of its detached wire.
set channel [open $held_list]
set lines [split [string trim [read $channel]] \n]
close $channel
set released 0
foreach line $lines {
  set cut [string last " " $line]
  set name [string range $line 0 [expr {$cut - 1}]]
  set id [string range $line [expr {$cut + 1}] end]
  set net [$block findNet $name]
  if {$net == "NULL"} {
    puts "$design: ECO route failed, no held net $name"
    exit 1
  }
  if {[$net getWire] != "NULL"} {
    puts "$design: ECO route failed, the router wired the held net $name"
    exit 1
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  [odb::dbWire_getWire $block $id] attach $net
  incr released
}
if {$released != [llength $lines]} {
  puts "$design: ECO route failed, released $released of [llength $lines] held nets"
  exit 1
}

# Check that every signal net with two pins or more has a wire
# The router leaves a net without guides unrouted and reports no marker.
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL"
      && [$net getITermCount] + [$net getBTermCount] >= 2} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  puts "$design: ECO route failed, [llength $open_nets] nets without a wire: [lrange $open_nets 0 9]"
  exit 1
}
write_db $out

# Give the held nets their guides back, for a later round's global route
exec env GUIDES_FROM=${base}_access.odb GUIDES_TO=$out \
  openroad -python -no_init -exit $root/flow/common/restore_guides.py >@ stdout 2>@ stderr
file delete ${base}_access.odb $held_db
puts "$design: released $released held nets, wrote $out after [expr {[clock seconds] - $start}] s"
