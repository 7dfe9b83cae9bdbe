# Scan chain stitching
source [file join [file dirname [info script]] setup.tcl]
read_db $build/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each scan flop's clock port
# The clock nets still run from the ports through the clock gates alone, so
# the walk back from a flop's CLK ends at a clock port. The reset
# synchronizers' flops have no scan twin, so only SDFH cells are stitched.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_port {net} {
  while {[set driver [net_driver $net]] != ""} {
    set inst [$driver getInst]
    set clock_input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set clock_input $iterm
      }
    }
    if {$clock_input == ""} {
      return ""
    }
    set net [$clock_input getNet]
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}
set domain [dict create]
set flops [dict create]
dict for {clock chains} $scan_chain_clocks {
  dict set flops $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "$design: [$inst getName] is clocked from '$port', not from [dict keys $flops]"
  }
  dict lappend flops $port $inst
  dict set domain [$inst getName] $port
}
dict for {clock members} $flops {
  puts "$design: [llength $members] $clock scan flops"
}

# Mark the first stages of synchronizers
# A flop whose data comes from the other clock, directly or through the one
# gate of a synchronous reset, is a first stage and must not end a chain,
# where its output would reach a port buffer as well as the next stage.
proc foreign_source {net clock} {
  set driver [net_driver $net]
  if {$driver == ""} {
    return 0
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {[dict exists $::domain $name]} {
    return [expr {[dict get $::domain $name] != $clock}]
  }
  return -1
}
set first_stages {}
dict for {name clock} $domain {
  set inst [$block findInst $name]
  set data_net [[$inst findITerm D] getNet]
  set found [foreign_source $data_net $clock]
  if {$found < 0} {
    set found 0
    foreach iterm [[[net_driver $data_net] getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [foreign_source [$iterm getNet] $clock] == 1} {
        set found 1
      }
    }
  }
  if {$found} {
    lappend first_stages $name
  }
}
puts "$design: [llength $first_stages] synchronizer first stages kept off chain ends"

# Group the flops by clock net
# Flops behind one clock gate share a subtree after the tree is built, so a
# chain that takes one group at a time sees little skew between neighbours.
# Chains cut by location alone cross between gated subtrees at most hops,
# and every such hop needs hold buffers.
set groups [dict create]
dict for {clock members} $flops {
  set clock_groups [dict create]
  foreach inst $members {
    dict lappend clock_groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  dict set groups $clock $clock_groups
  puts "$design: $clock scan flops in [dict size $clock_groups] clock groups"
}

# Find where a pin meets the core
# Returns the corner of the pin's inner edge with the lower x and y, and the
# direction into the core.
proc pin_inside {name} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $name] getBBox]
  set die [$block getDieArea]
  set gaps [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
    [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 {return [list [$box xMax] [$box yMin] 1 0]}
    1 {return [list [$box xMin] [$box yMin] -1 0]}
    2 {return [list [$box xMin] [$box yMax] 0 1]}
    3 {return [list [$box xMin] [$box yMin] 0 -1]}
  }
}

# Walk to the nearest remaining item
# Items are lists of a value and its x and y.
proc nearest_walk {items x y} {
  set order {}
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
    lassign [lrange $item 1 2] x y
  }
  return $order
}

# Order a clock's flops group by group from a scan port
# The groups are taken by nearest centre, and the flops of each group by
# nearest neighbour from the end of the group before.
proc group_walk {clock_groups port} {
  lassign [pin_inside $port] x y
  set centres {}
  dict for {net members} $clock_groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr sum_x $inst_x
      incr sum_y $inst_y
    }
    lappend centres [list $net [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set order {}
  foreach net [nearest_walk $centres $x $y] {
    set walk [nearest_walk [lmap inst [dict get $clock_groups $net] {list $inst {*}[$inst getLocation]}] $x $y]
    lappend order {*}$walk
    lassign [[lindex $walk end] getLocation] x y
  }
  return $order
}

# Keep a synchronizer's first stage off the chain's end
# The last flop that is no first stage moves to the end.
proc keep_off_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[[lindex $order $index] getName] ni $::first_stages} {
      return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }
  error "every flop of a chain is a synchronizer's first stage"
}

# Cut each clock's walk into chains
# A clock's chains take equal pieces of its walk, which starts at the
# westmost of their scan_in pins.
proc pin_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [$box xMin]
}
set chains [dict create]
dict for {clock clock_chains} $scan_chain_clocks {
  set clock_chains [lsort -command {apply {{a b} {expr {[pin_x scan_in\[$a\]] - [pin_x scan_in\[$b\]]}}}} $clock_chains]
  dict set scan_chain_clocks $clock $clock_chains
  set walk [group_walk [dict get $groups $clock] scan_in\[[lindex $clock_chains 0]\]]
  set piece_length [expr {int(ceil([llength $walk] / double([llength $clock_chains])))}]
  set piece 0
  foreach chain $clock_chains {
    set members [lrange $walk [expr {$piece * $piece_length}] [expr {($piece + 1) * $piece_length - 1}]]
    dict set chains $chain [keep_off_end $members]
    incr piece
  }
}
dict for {chain members} $chains {
  if {[llength $members] > 600} {
    error "$design: chain $chain has [llength $members] flops, over 600"
  }
}

# Deal the scan pins out again by chain ends
# The pins were placed before the chains existed. Each chain of the level's
# dealt clocks takes the scan_in slot nearest its first flop and the
# scan_out slot nearest its last, both dealt west to east along one edge,
# which keeps the port wires short.
proc pin_shapes {name} {
  set shapes {}
  foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
proc move_pin {name shapes} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  }
  $bpin setPlacementStatus PLACED
}
proc chains_by_x {chains clock_chains end} {
  return [lsort -command [list apply {{chains end a b} {
    expr {[lindex [[lindex [dict get $chains $a] $end] getLocation] 0] - [lindex [[lindex [dict get $chains $b] $end] getLocation] 0]}
  }} $chains $end] $clock_chains]
}
foreach clock $scan_dealt_clocks {
  set clock_chains [dict get $scan_chain_clocks $clock]
  foreach {port end} {scan_in 0 scan_out end} {
    set slots [lsort -command {apply {{a b} {expr {[lindex $a 0 1] - [lindex $b 0 1]}}}} \
      [lmap chain $clock_chains {pin_shapes $port\[$chain\]}]]
    foreach chain [chains_by_x $chains $clock_chains $end] shapes $slots {
      move_pin $port\[$chain\] $shapes
    }
  }
}

# Stitch each chain
# SDFH has only QN, so each flop inverts, and a chain of odd length returns
# its pattern inverted at scan_out.
set report [open $build/reports/scan_chains.txt w]
set old_drivers {}
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    [$block findBTerm scan_in\[$chain\]] connect $previous
  }
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Drive the port from the chain's end through its port buffer
  # Synthesis left each scan_out on a buffer from a tie cell, which is kept
  # as the port's driver and moved 2 um inside the pin.
  set output [$block findBTerm scan_out\[$chain\]]
  set buffer [net_driver [$output getNet]]
  if {$buffer == "" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
    error "$design: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer [$buffer getInst]
  set buffer_input [$buffer findITerm A]
  lappend old_drivers [[$buffer_input getNet] getName]
  $buffer_input disconnect
  $buffer_input connect $previous
  lassign [pin_inside scan_out\[$chain\]] x y step_x step_y
  $buffer setLocation [expr {$x + 2 * $dbu * $step_x}] [expr {$y + 2 * $dbu * $step_y}]

  set clock [dict get $domain [[lindex $members 0] getName]]
  set inverted [expr {[llength $members] % 2 ? "inverted" : "true"}]
  puts $report [format "chain %d scan_in\[%d\] scan_out\[%d\] %d flops %s first %s last %s clock %s" \
    $chain $chain $chain [llength $members] $inverted [[lindex $members 0] getName] \
    [[lindex $members end] getName] $clock]
  puts "$design: chain $chain has [llength $members] $clock flops, scan_out $inverted"
}
close $report

# Remove the tie cells left without loads
foreach net_name [lsort -unique $old_drivers] {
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
