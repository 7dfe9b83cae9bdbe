# Floorplan and scan targets

set block [ord::get_db_block]
if {$block == "NULL"} {
  puts "FAIL database: none loaded, give it as openroad -exit -no_init -db DATABASE scripts/check_floorplan.tcl"
  exit 1
}
set level [$block getName]
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
puts "check_floorplan: $level"
if {$level ni {qbank qcache}} {
  puts "FAIL level: $level has no targets here"
  exit 1
}
if {[$die dx] == 0 || [$core dx] == 0} {
  puts "FAIL outline: $level has no die or core area"
  exit 1
}

proc check {name passed figure} {
  global failures
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    lappend failures $name
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_text {box} {
  return [format "(%.2f %.2f) to (%.2f %.2f) um" \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Follow a net back through buffers, inverters and clock gates to a port
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "unknown"
}

# Find the scan loads of a net, through buffers and inverters
proc chain_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin == "SI"} {
      lappend sinks [list flop $inst]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend sinks [list macro "[$inst getName]/$pin"]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

# Load the flow's settings
if {[catch {source $root/flow/$level/config.tcl} message]} {
  check settings 0 "flow/$level/config.tcl can't be read: $message"
}

# Check utilization
# The outline is sized for 56% from the synthesized area and then frozen. A
# placed partition may drift by 2 points as tie cells and repair buffers come
# and go, and further out the outline no longer fits the netlist.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used_area / $core_area}]
if {$level == "qbank"} {
  check utilization [expr {abs($utilization - 56.0) <= 2.0}] \
    [format "%.1f%% of %.1f um2, target 56%% within 2 points" $utilization $core_area]
} else {
  puts [format "INFO utilization: %.1f%% of %.1f um2, no target at this level" $utilization $core_area]
}

# Check routing layers
set top_layers {qbank M6 qcache M7}
set expected_top [dict get $top_layers $level]
set top_level [[[ord::get_db_tech] findLayer $expected_top] getRoutingLevel]
set flow_top [expr {[info exists top_routing_layer] ? $top_routing_layer : "unset"}]
check top_layer [expr {$flow_top == $expected_top}] "the flow routes to $flow_top, target $expected_top"

# Supply ports take the bumps on the top metal, so only signal ports count.
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_pins [lsort -unique $high_pins]
check pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal ports have shapes above $expected_top [lrange $high_pins 0 4]"

# Find the macros
set srams {}
set banks {}
set sensor ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^fake(ram|regfile)} $master_name]} {
    lappend srams $inst
  } elseif {$master_name == "qbank"} {
    lappend banks $inst
  } elseif {$master_name == "droop_sensor"} {
    set sensor $inst
  }
}

# Check SRAM orientations
# Every fakeram has its pins on one side edge. In the partition the logic lies
# east of the SRAM columns, toward the spine; at the top it lies toward the
# die's centre line from both handle tables.
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst $srams {
  set box [$inst getBBox]
  set pins_west 0
  set pins_east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] - [$box xMin] < $dbu} { incr pins_west }
    if {[$box xMax] - [$pin_box xMax] < $dbu} { incr pins_east }
  }
  set toward [expr {$level == "qbank" || ([$box xMin] + [$box xMax]) / 2 < $die_middle_x ? "east" : "west"}]
  set facing [expr {$pins_east > $pins_west ? "east" : ($pins_west > $pins_east ? "west" : "neither")}]
  check "orientation [$inst getName]" [expr {$facing == $toward}] \
    "[$inst getOrient], pins face $facing, logic lies $toward"
}

# Find the edge of a port
# A port is on an edge when a shape of its pin touches it.
proc edge_of {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
    }
  }
  return [lsort -unique $edges]
}

# Find the centre of a port
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$level == "qbank"} {
  # Check partition pin sides
  # The pins face the spine (east in the master), in the half of that edge
  # nearest the die centre (south for u_bank0).
  set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] != "SIGNAL" && [$bterm getSigType] != "CLOCK"} {
      continue
    }
    incr count
    lassign [pin_centre $bterm] x y
    if {[edge_of $bterm] != "east" || $y > $die_middle_y} {
      lappend misplaced [$bterm getName]
    }
  }
  check pin_side [expr {[llength $misplaced] == 0}] \
    "[expr {$count - [llength $misplaced]}] of $count ports on the south half of the east edge [lrange $misplaced 0 4]"
}

if {$level == "qcache"} {
  # Check the die outline
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check aspect [expr {abs($aspect / (4.0 / 3.0) - 1.0) <= 0.05}] \
    [format "%.1f x %.1f um, %.3f, target 4:3 within 5%%" [um [$die dx]] [um [$die dy]] $aspect]

  # Check bank placements
  set expected_orients {u_bank0 R0 u_bank1 MY u_bank2 MX u_bank3 R180}
  set bank_boxes [dict create]
  foreach inst $banks {
    set name [$inst getName]
    dict set bank_boxes $name [$inst getBBox]
    set expected [expr {[dict exists $expected_orients $name] ? [dict get $expected_orients $name] : "none"}]
    check "orientation $name" [expr {[$inst getOrient] == $expected}] "[$inst getOrient], target $expected"
  }
  check banks [expr {[dict size $bank_boxes] == 4}] "[dict size $bank_boxes] of 4 partitions placed"

  if {[dict size $bank_boxes] == 4} {
    set spine_west [expr {max([[dict get $bank_boxes u_bank0] xMax], [[dict get $bank_boxes u_bank2] xMax])}]
    set spine_east [expr {min([[dict get $bank_boxes u_bank1] xMin], [[dict get $bank_boxes u_bank3] xMin])}]
    set channel_south [expr {max([[dict get $bank_boxes u_bank2] yMax], [[dict get $bank_boxes u_bank3] yMax])}]
    set channel_north [expr {min([[dict get $bank_boxes u_bank0] yMin], [[dict get $bank_boxes u_bank1] yMin])}]
    set channel [um [expr {$channel_north - $channel_south}]]
    check channel [expr {$channel <= 12.0}] [format "%.2f um between north and south partitions, at most 12" $channel]

    # Check top pin sides
    # Mesh ports go north over the spine, AHB ports west between u_bank0 and
    # u_bank2, and test ports south.
    set groups [list \
      north {req* rsp* core_clk core_rst_n} \
      west {ahb_*} \
      south {scan_in* scan_out* scan_en test_mode}]
    foreach {edge patterns} $groups {
      set count 0
      set misplaced {}
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
          if {[string match $pattern $name]} { set matched 1 }
        }
        if {!$matched} {
          continue
        }
        incr count
        lassign [pin_centre $bterm] x y
        set placed [expr {[edge_of $bterm] == $edge}]
        if {$edge == "north" && ($x < $spine_west || $x > $spine_east)} { set placed 0 }
        if {$edge == "west" && ($y < $channel_south || $y > $channel_north)} { set placed 0 }
        if {!$placed} {
          lappend misplaced $name
        }
      }
      check "pin_side $edge" [expr {$count > 0 && [llength $misplaced] == 0}] \
        "[expr {$count - [llength $misplaced]}] of $count ports placed [lrange $misplaced 0 4]"
    }
  }

  # Check the sensor, its halo and keep-out
  check sensor [expr {$sensor != ""}] "u_sensor [expr {$sensor != "" ? "found" : "missing"}]"
  if {$sensor != ""} {
    set box [$sensor getBBox]
    set offset_x [um [expr {([$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]) / 2}]]
    set offset_y [um [expr {([$box yMin] + [$box yMax] - [$die yMin] - [$die yMax]) / 2}]]
    check sensor_centre [expr {abs($offset_x) <= 1.0 && abs($offset_y) <= 1.0}] \
      [format "%s, %.2f and %.2f um from the die centre, at most 1" [box_text $box] $offset_x $offset_y]

    set halo [expr {5 * $dbu}]
    set intruders {}
    foreach inst [$block getInsts] {
      if {$inst == $sensor} {
        continue
      }
      set other [$inst getBBox]
      if {[$other xMin] < [$box xMax] + $halo && [$other xMax] > [$box xMin] - $halo &&
          [$other yMin] < [$box yMax] + $halo && [$other yMax] > [$box yMin] - $halo} {
        lappend intruders [$inst getName]
      }
    }
    check sensor_halo [expr {[llength $intruders] == 0}] \
      "[llength $intruders] instances within 5 um of the sensor [lrange $intruders 0 4]"

    set master [$sensor getMaster]
    set covered {}
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer == "NULL"} {
        continue
      }
      if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 &&
          [$obstruction xMax] >= [$master getWidth] && [$obstruction yMax] >= [$master getHeight]} {
        lappend covered [$layer getName]
      }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5} {
      if {$layer ni $covered} {
        lappend missing $layer
      }
    }
    check sensor_keepout [expr {[llength $missing] == 0}] \
      "obstructed over the whole outline on [lsort -unique $covered], missing [llength $missing] of M1 to M5 $missing"
  }
}

# Trace the scan chains
# Each chain runs from a scan_in bit to the scan_out bit of the same index. A
# chain holds at most 600 flops of one clock, and does not end on the first
# stage of a synchronizer. Top chain 15 holds the AHB domain, as the top's
# constraints assume.
set chain_clocks {qbank clk qcache core_clk}
set scan_flops {}
set looped 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] == [[$inst findITerm QN] getNet]} {
      incr looped
    }
  }
}
set domains [dict create]
foreach inst $scan_flops {
  dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] $inst
}
set scan_names [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  $bterm getName
}]]
set scan_ports [lmap name $scan_names {$block findBTerm $name}]
puts "INFO scan: [llength $scan_flops] scan flops, [llength $scan_ports] scan inputs, $looped not yet in a chain"
dict for {clock members} $domains {
  puts "INFO scan: $clock clocks [llength $members] scan flops"
}

set chained 0
set own_inputs 0
foreach bterm $scan_ports {
  set name [$bterm getName]
  set net [$bterm getNet]
  set flops {}
  set clocks {}
  set end ""
  set visited [dict create]
  while {$net != "NULL" && $end == ""} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set end [expr {[llength $sinks] ? "[llength $sinks] scan loads at once" : "no scan load"}]
      break
    }
    lassign [lindex $sinks 0] kind target
    if {$kind == "port"} {
      set end $target
    } elseif {$kind == "macro"} {
      set end $target
    } else {
      if {[dict exists $visited [$target getName]]} {
        set end "a loop at [$target getName]"
        break
      }
      dict set visited [$target getName] 1
      lappend flops $target
      lappend clocks [clock_source [[$target findITerm CLK] getNet]]
      set net [[$target findITerm QN] getNet]
    }
  }
  if {![llength $flops] && [string match */scan_in* $end]} {
    puts "INFO chain $name: continues in $end"
    continue
  }
  incr own_inputs
  if {![llength $flops]} {
    puts "INFO chain $name: [expr {$end == "" ? "no scan load" : $end}]"
    continue
  }
  incr chained [llength $flops]
  set clocks [lsort -unique $clocks]
  set last [[lindex $flops end] getName]
  set expected_end [string map {scan_in scan_out} $name]
  set expected_clock [dict get $chain_clocks $level]
  if {$level == "qcache" && [string match {scan_in*15*} $name]} {
    set expected_clock ahb_clk
  }
  set good [expr {[llength $flops] <= 600 && $clocks == $expected_clock && $end == $expected_end &&
                  ![regexp {sync[^/.]*[/.]stage1} $last]}]
  check "chain $name" $good \
    "[llength $flops] flops on [join $clocks {, }] (target $expected_clock), ends at $end, last flop $last"
}

# Plan the chains until they are stitched
if {$chained == 0 && [llength $scan_flops] > 0} {
  set needed 0
  set plan {}
  dict for {clock members} $domains {
    set chains [expr {int(ceil([llength $members] / 600.0))}]
    incr needed $chains
    lappend plan "$clock [llength $members] flops in $chains chains"
  }
  puts "INFO scan plan: [join $plan {; }]"
  check scan_plan [expr {$needed <= $own_inputs}] "$needed chains of at most 600 flops needed, $own_inputs scan inputs at this level"
  check scan_stitched 0 "not yet stitched: $looped of [llength $scan_flops] scan flops loop to their own output"
} else {
  check scan_stitched [expr {$chained == [llength $scan_flops]}] \
    "$chained of [llength $scan_flops] scan flops in chains"
}

# Report the verdict
# A miss of the stitching alone exits with 3, so that a caller can tell it from
# a floorplan miss while the chains are not yet built.
if {![llength $failures]} {
  puts "check_floorplan: $level PASS"
  exit 0
}
puts "check_floorplan: $level FAIL [join $failures {, }]"
if {$failures == "scan_stitched"} {
  exit 3
}
exit 1
