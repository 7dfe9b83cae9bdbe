# Top scan chains
source [file join [file dirname [info script]] .. common setup.tcl]
read_db $build/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each scan flop's clock port
# The clock nets still run from the ports through the clock gates alone, so
# the walk back from a flop's CLK ends at core_clk or ahb_clk.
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
set flops [dict create core_clk {} ahb_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "$design: [$inst getName] is clocked from '$port', not from core_clk or ahb_clk"
  }
  dict lappend flops $port $inst
  dict set domain [$inst getName] $port
}
puts "$design: [llength [dict get $flops core_clk]] core_clk and [llength [dict get $flops ahb_clk]] ahb_clk scan flops"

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

# Order one band as a loop from the south edge
# The band's west half runs north and its east half returns south, so both
# ends of the chain lie near the scan pins under the spine.
proc band_order {members} {
  set by_x [lsort -integer -index 1 [lmap inst $members {list $inst {*}[$inst getLocation]}]]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order [lmap entry [concat $north $south] {lindex $entry 0}]
  while {[[lindex $order end] getName] in $::first_stages} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  return $order
}

# Split the core_clk flops into bands by x
# Chain 15 holds the ahb_clk flops, and chains 0 to 14 take equal bands of
# the core_clk flops, west to east in the order of their scan_in pins.
set ahb_chain 15
set core_chains {}
for {set chain 0} {$chain < $ahb_chain} {incr chain} {
  lappend core_chains $chain
}
proc pin_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [$box xMin]
}
set core_chains [lsort -command {apply {{a b} {expr {[pin_x scan_in\[$a\]] - [pin_x scan_in\[$b\]]}}}} $core_chains]
set core_flops [lsort -integer -index 1 [lmap inst [dict get $flops core_clk] {list $inst {*}[$inst getLocation]}]]
set band_length [expr {int(ceil([llength $core_flops] / double([llength $core_chains])))}]
set chains [dict create]
set band 0
foreach chain $core_chains {
  set members [lmap entry [lrange $core_flops [expr {$band * $band_length}] [expr {($band + 1) * $band_length - 1}]] {lindex $entry 0}]
  dict set chains $chain [band_order $members]
  incr band
}
dict set chains $ahb_chain [band_order [dict get $flops ahb_clk]]
dict for {chain members} $chains {
  if {[llength $members] > 600} {
    error "$design: chain $chain has [llength $members] flops, over 600"
  }
}

# Move each scan_out pin to the slot below its chain's end
# The pins were placed before the chains existed, so the core chains'
# scan_out pins are dealt out again west to east in band order.
proc pin_shapes {name} {
  set shapes {}
  foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
set slots [lsort -command {apply {{a b} {expr {[lindex $a 0 1] - [lindex $b 0 1]}}}} \
  [lmap chain $core_chains {pin_shapes scan_out\[$chain\]}]]
foreach chain $core_chains shapes $slots {
  set bterm [$block findBTerm scan_out\[$chain\]]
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
  # as the port's driver and moved beside the pin.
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
  set pin_box [$output getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]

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
