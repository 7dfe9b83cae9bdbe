# Write the top's bump map from its power grid
# Usage: DB=<odb> MAP=<toml file> openroad -exit scripts/write_bump_map.tcl
# The map is the [power] sources of signoff/qcache.toml. Each bump is a 16 um
# pad that lands on the M9 straps of its own net, and each strap under the pad
# gets three feed points along it.
foreach var {DB MAP} {
  if {![info exists ::env($var)]} {
    puts stderr "write_bump_map: $var is not set"
    exit 1
  }
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Collect the M9 straps of each supply
proc m9_straps {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}
foreach net {VDD VSS VDD_SNS} {
  set straps($net) [m9_straps $net]
  if {[llength $straps($net)] == 0} {
    puts stderr "write_bump_map: $net has no M9 strap"
    exit 1
  }
}

# Find the sensor's stack
# Core bumps keep off the sensor and its halo, where VDD_SNS rises.
set sensor_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "droop_sensor"} {
    set box [$inst getBBox]
    set halo [expr {round(5.0 * $dbu)}]
    set sensor_box [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
if {$sensor_box == ""} {
  puts stderr "write_bump_map: no droop_sensor instance"
  exit 1
}

# Find the feed points that a pad covers
# A strap counts when its whole width lies under the pad, and each point's
# 1.6 um square must lie on the strap.
set pad_half [expr {round(8.0 * $dbu)}]
set point_half [expr {round(0.8 * $dbu)}]
proc feed_points {net cx cy} {
  global straps pad_half point_half dbu
  set points {}
  foreach strap $straps($net) {
    lassign $strap x0 y0 x1 y1
    if {$x0 < $cx - $pad_half || $x1 > $cx + $pad_half} { continue }
    set x [expr {($x0 + $x1) / 2}]
    foreach offset {-6.0 0.0 6.0} {
      set y [expr {$cy + round($offset * $dbu)}]
      if {$y - $point_half < $y0 || $y + $point_half > $y1} { continue }
      lappend points [list $x $y]
    }
  }
  return $points
}

# Centre a pad on the nearest strap of its net, so that it covers three
# The pad must stay on the die.
proc nearest_strap {net x y} {
  global straps pad_half die
  set best $x
  set best_distance ""
  foreach strap $straps($net) {
    lassign $strap x0 y0 x1 y1
    if {$y < $y0 || $y > $y1} { continue }
    set centre [expr {($x0 + $x1) / 2}]
    if {$centre - $pad_half < [$die xMin] || $centre + $pad_half > [$die xMax]} { continue }
    if {$best_distance == "" || abs($centre - $x) < $best_distance} {
      set best $centre
      set best_distance [expr {abs($centre - $x)}]
    }
  }
  return $best
}

# Lay out the core bumps
# Rows stand 24 um apart and alternate between VDD and VSS. Each row has a
# bump every 48 um, and the rows of the two nets are offset by 24 um, so each
# net has one bump in every 48 x 48 um and every bank has bumps of both nets.
set pitch 48.0
set row_pitch 24.0
set rows [expr {int(($die_height - 16.0) / $row_pitch) + 1}]
set first_y [expr {($die_height - ($rows - 1) * $row_pitch) / 2.0}]
set columns [expr {int(($die_width - 16.0 - $row_pitch) / $pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $pitch - $row_pitch) / 2.0}]
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  set net [expr {$row % 2 == 0 ? "VDD" : "VSS"}]
  set cy [expr {round(($first_y + $row * $row_pitch) * $dbu)}]
  for {set column 0} {$column < $columns} {incr column} {
    set cx [nearest_strap $net [expr {round(($first_x + $column * $pitch + ($row % 2) * $row_pitch) * $dbu)}] $cy]
    lassign $sensor_box sx0 sy0 sx1 sy1
    if {$cx + $pad_half > $sx0 && $cx - $pad_half < $sx1 && $cy + $pad_half > $sy0 && $cy - $pad_half < $sy1} {
      continue
    }
    lappend bumps [list $net $cx $cy]
  }
}

# Put the sensor's bump over its stack
lassign $sensor_box sx0 sy0 sx1 sy1
lappend bumps [list VDD_SNS [expr {($sx0 + $sx1) / 2}] [expr {($sy0 + $sy1) / 2}]]

# Write the map
set out [open $::env(MAP) w]
puts $out "# Bumps: [llength $bumps] pads of 16 um, written by scripts/write_bump_map.tcl"
puts $out "# from the top's power grid; regenerate rather than edit."
foreach net {VDD VSS VDD_SNS} {
  set entries {}
  set pads 0
  foreach bump $bumps {
    lassign $bump bump_net cx cy
    if {$bump_net != $net} { continue }
    set points [feed_points $net $cx $cy]
    if {[llength $points] == 0} {
      puts stderr "write_bump_map: the $net pad at ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}]) covers no strap"
      exit 1
    }
    incr pads
    foreach point $points {
      lassign $point x y
      lappend entries [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  puts "write_bump_map: $net has $pads pads and [llength $entries] feed points"
  puts $out "sources.$net = \["
  set line "  "
  foreach entry $entries {
    if {[string length "$line$entry, "] > 90} {
      puts $out [string trimright $line]
      set line "  "
    }
    append line "$entry, "
  }
  puts $out [string trimright [string trimright $line] ","]
  puts $out "\]"
}
close $out
puts "write_bump_map: wrote $::env(MAP)"
