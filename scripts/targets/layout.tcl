# Layout targets

set block [ord::get_db_block]
if {$block == "NULL"} {
  puts "FAIL database: none loaded, give it as openroad -exit -no_init -db DATABASE scripts/targets/layout.tcl"
  exit 1
}
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
puts "targets layout: $level"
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

# Sort the instances
# Fillers and decaps (CORE SPACER), taps and end caps are physical only and
# count as no cell. Taps still take core area.
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {$type == "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type] ||
            [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  } else {
    lappend cells $inst
  }
}
puts "INFO instances: [llength $cells] standard cells, [llength $taps] taps, [llength $macros] macros"
check cells [expr {[llength $cells] > 0}] "[llength $cells] standard cells found"

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Measure utilization
# The partition's outline was sized for standard cells, taps and macros over
# the core area. The share of the cells alone in the core left beside the
# macros is printed for comparison.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area [area_of $cells]
set tap_area [area_of $taps]
set macro_area [area_of $macros]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set cell_share [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "INFO areas: core %.1f um2, cells %.1f um2, taps %.1f um2, macros %.1f um2, cells alone %.1f%% of the core beside the macros" \
  $core_area $cell_area $tap_area $macro_area $cell_share]
if {$level == "qbank"} {
  check utilization [expr {abs($utilization - 56.0) <= 2.0}] \
    [format "%.1f%% of %.1f um2, target 56%% within 2 points" $utilization $core_area]
} else {
  puts [format "INFO utilization: %.1f%% of %.1f um2, no target at this level" $utilization $core_area]
}

# Count SLVT cells
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 100.0}]
check slvt [expr {$slvt_share <= 25.0}] \
  [format "%.1f%% (%d of %d standard cells), at most 25%%" $slvt_share $slvt [llength $cells]]

if {$level == "qcache"} {
  # Check the die outline
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check aspect [expr {abs($aspect / (4.0 / 3.0) - 1.0) <= 0.05}] \
    [format "%.3f (%.2f x %.2f um), target 4:3 within 5%%" $aspect [um [$die dx]] [um [$die dy]]]

  # Find the plain channels
  # A partition and a macro or partition face each other where their spans
  # overlap along one axis. The gap between them is a plain channel when no
  # other macro stands in it, so the spine, which holds the tables and the
  # sensor, is not one.
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] == "qbank"} {
      lappend banks $inst
    }
  }
  check banks [expr {[llength $banks] == 4}] "[llength $banks] of 4 partitions found"
  set widest 0.0
  set channels {}
  foreach bank $banks {
    foreach other $macros {
      if {$other == $bank} {
        continue
      }
      if {[[$other getMaster] getName] == "qbank" && [lsearch -exact $banks $other] < [lsearch -exact $banks $bank]} {
        continue
      }
      set a [$bank getBBox]
      set b [$other getBBox]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$overlap_y > 0 && $overlap_x <= 0} {
        lassign [list [expr {-$overlap_x}] [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
          [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]] width x0 y0 x1 y1
      } elseif {$overlap_x > 0 && $overlap_y <= 0} {
        lassign [list [expr {-$overlap_y}] [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
          [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]] width x0 y0 x1 y1
      } else {
        continue
      }
      set blocked 0
      foreach third $macros {
        if {$third == $bank || $third == $other} {
          continue
        }
        set c [$third getBBox]
        if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      set width [um $width]
      set pair "[$bank getName] [string map {\\/ /} [$other getName]]"
      lappend channels $pair
      set widest [expr {max($widest, $width)}]
      check "channel $pair" [expr {$width <= 12.0}] [format "%.2f um, at most 12" $width]
    }
  }
  check channels [expr {[llength $channels] > 0}] \
    [format "%d plain channels, widest %.2f um" [llength $channels] $widest]

  # Check the sensor supply
  # VDD_SNS must reach the sensor's own pin and the bump's port, and nothing
  # else. Its wiring must stay over the sensor and its 5 um halo, where its
  # stack rises to the bump.
  set sensor ""
  foreach inst $macros {
    if {[[$inst getMaster] getName] == "droop_sensor"} {
      set sensor $inst
    }
  }
  set net [$block findNet VDD_SNS]
  check sensor_supply [expr {$sensor != "" && $net != "NULL"}] \
    "sensor [expr {$sensor != "" ? [$sensor getName] : "missing"}], net VDD_SNS [expr {$net != "NULL" ? "found" : "missing"}]"
  if {$sensor != "" && $net != "NULL"} {
    set pins [lmap iterm [$net getITerms] {string cat [string map {\\/ /} [[$iterm getInst] getName]] / [[$iterm getMTerm] getName]}]
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    set sensor_pin [$sensor findITerm VDD_SNS]
    set own_pin [expr {$sensor_pin != "NULL" && [$sensor_pin getNet] == $net}]
    check sensor_supply_pins [expr {$own_pin && [llength $pins] == 1 && [llength $ports] == 1}] \
      "[llength $pins] instance pins [lrange $pins 0 4], [llength $ports] ports $ports, target [$sensor getName]/VDD_SNS and one port"

    set halo [expr {5 * $dbu}]
    set box [$sensor getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set shapes {}
    foreach swire [$net getSWires] {
      lappend shapes {*}[$swire getWires]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend shapes {*}[$bpin getBoxes]
      }
    }
    set outside {}
    foreach shape $shapes {
      if {[$shape xMin] < $x0 || [$shape yMin] < $y0 || [$shape xMax] > $x1 || [$shape yMax] > $y1} {
        lappend outside [box_text $shape]
      }
    }
    set routed [expr {[$net getWire] != "NULL"}]
    check sensor_supply_wiring [expr {[llength $shapes] > 0 && [llength $outside] == 0 && !$routed}] \
      "[llength $shapes] special shapes, [llength $outside] outside the sensor and its halo[expr {[llength $outside] ? " [lrange $outside 0 2]" : ""}][expr {$routed ? ", signal routing on the net" : ""}]"
  }
} elseif {[$block findNet VDD_SNS] != "NULL"} {
  check sensor_supply 0 "VDD_SNS exists in the partition"
}

# Report the verdict
if {![llength $failures]} {
  puts "targets layout $level: PASS"
  exit 0
}
puts "targets layout $level: FAIL [join $failures {, }]"
exit 1
