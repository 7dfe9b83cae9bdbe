# Scan chain stitching
source [file join [file dirname [info script]] setup.tcl]
read_db $build/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the scan flops
# The reset synchronizer's flops have no scan twin, so only SDFH cells are
# stitched. Every one of them is clocked from the clk port.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  $bterm getName
}]]
set chain_count [llength $scan_inputs]
set chain_length [expr {int(ceil([llength $flops] / double($chain_count)))}]
puts "$design: [llength $flops] scan flops in $chain_count chains of at most $chain_length"
if {$chain_length > 600} {
  error "$design: chains of $chain_length flops exceed 600"
}

# Group the flops by clock net
# Flops behind one clock gate share a subtree after CTS, so a chain that
# steps through one group at a time sees little skew between neighbours.
# Ordered by location alone, most shift hops crossed two gated subtrees and
# needed a hold buffer each.
set groups [dict create]
foreach inst $flops {
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
puts "$design: [dict size $groups] clock groups"

# Order the groups and the flops in each by nearest neighbour
# The walk starts at the scan ports on the east edge and takes the nearest
# remaining group centre, then the nearest remaining flop within the group.
proc nearest_walk {items start_x start_y} {
  set order {}
  set x $start_x
  set y $start_y
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return $order
}
set port_box [[$block findBTerm scan_in\[0\]] getBBox]
set centres {}
dict for {net members} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend centres [list $net [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set ordered {}
set x [$port_box xMin]
set y [$port_box yMin]
foreach net [nearest_walk $centres $x $y] {
  set members [lmap inst [dict get $groups $net] {list $inst {*}[$inst getLocation]}]
  set walk [nearest_walk $members $x $y]
  lappend ordered {*}$walk
  lassign [[lindex $walk end] getLocation] x y
}

# Cut the walk into chains of equal length
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [lrange $ordered [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
}

# Stitch each chain
# SDFH has only QN, so each flop inverts and a chain of odd length returns the
# pattern inverted at scan_out.
set report [open $build/reports/scan_chains.txt w]
set used_drivers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set input_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous $input_net
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Drive the port from the last flop through its port buffer
  # Synthesis left each scan_out on a buffer from a tie cell. The buffer is
  # kept as the port's driver, fed from the chain's end and moved to the pin.
  set output [$block findBTerm scan_out\[$chain\]]
  set buffer ""
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer == "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "$design: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [$buffer findITerm A]
  lappend used_drivers [[$buffer_input getNet] getName]
  $buffer_input disconnect
  $buffer_input connect $previous
  set pin_box [$output getBBox]
  $buffer setLocation [expr {[$pin_box xMin] - 2 * $dbu}] [$pin_box yMin]

  set inverted [expr {[llength $members] % 2 ? "inverted" : "true"}]
  puts $report [format "chain %d scan_in\[%d\] scan_out\[%d\] %d flops %s first %s last %s" \
    $chain $chain $chain [llength $members] $inverted [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts "$design: chain $chain has [llength $members] flops, scan_out $inverted"
}
close $report

# Remove the tie cells left without loads
foreach net_name [lsort -unique $used_drivers] {
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    continue
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      puts "$design: removed [$tie getName], which fed only the scan ports"
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Legalize the moved port buffers
detailed_placement
check_placement

write_db $build/5_scan.odb
puts "$design: wrote $build/5_scan.odb"
