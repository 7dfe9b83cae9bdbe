# Rebuild a routed database on the LEFs of the current views
# A database keeps the abstract of each hardened partition that it was built
# on, and OpenDB cannot change a master once read. When the partition is
# routed again, its abstract moves by a few tenths of a micron, and the top
# would no longer be made with the view that the partition delivers. The
# routed top is written as DEF and read back over the current LEFs; the nets
# whose wires enter a partition's obstructions away from its pins are then
# routed again by the ECO.
# Inputs: ECO_VIEWS_INPUT and ECO_VIEWS_OUTPUT (databases).
source [file join [file dirname [info script]] setup.tcl]
set input $::env(ECO_VIEWS_INPUT)
set output $::env(ECO_VIEWS_OUTPUT)
set def [file rootname $output].def
set script [file rootname $output]_def.tcl
set channel [open $script w]
puts $channel "read_db $input\nwrite_def $def"
close $channel
if {[catch {exec openroad -no_init -exit $script >@ stdout 2>@ stderr} err] || ![file isfile $def]} {
  puts "$design: views rebuild failed, could not write $def: $err"
  exit 1
}
file delete $script
read_def $def
source [file join $root flow $level global_connect.tcl]
global_connect

# Count the nets whose wires enter a partition's obstruction on its layers
# Shapes that overlap one of the partition's pins on the same layer reach
# that pin and are left alone.
set block [ord::get_db_block]
# Place a master's box by the instance's outline and orientation
proc place_box {origin box} {
  lassign $origin ox1 oy1 ox2 oy2 orient
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  if {$orient in {MY R180}} {
    lassign [list [expr {$ox2 - $ox1 - $x2}] [expr {$ox2 - $ox1 - $x1}]] x1 x2
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {$oy2 - $oy1 - $y2}] [expr {$oy2 - $oy1 - $y1}]] y1 y2
  }
  if {$orient ni {R0 MX MY R180}} {
    puts "place_box: orientation $orient is not handled"
    exit 1
  }
  return [list [expr {$ox1 + $x1}] [expr {$oy1 + $y1}] [expr {$ox1 + $x2}] [expr {$oy1 + $y2}]]
}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "BLOCK"} {
    continue
  }
  set outline [$inst getBBox]
  set origin [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax] [$inst getOrient]]
  set boxes {}
  foreach box [$master getObstructions] {
    lappend boxes [list [[$box getTechLayer] getName] obs {*}[place_box $origin $box]]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer == "NULL"} {
          continue
        }
        lappend boxes [list [$layer getName] pin {*}[place_box $origin $box]]
      }
    }
  }
  lappend partitions [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax] $boxes]
}
proc overlaps {boxes kind layer x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box box_layer box_kind bx1 by1 bx2 by2
    if {$box_kind == $kind && $box_layer == $layer && $x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}
proc enters_obstruction {layer x1 y1 x2 y2} {
  foreach partition $::partitions {
    lassign $partition px1 py1 px2 py2 boxes
    if {$x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1 &&
        [overlaps $boxes obs $layer $x1 $y1 $x2 $y2] && ![overlaps $boxes pin $layer $x1 $y1 $x2 $y2]} {
      return 1
    }
  }
  return 0
}
set crossing {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set hit 0
  while {!$hit && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      if {[enters_obstruction [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend crossing [$net getName]
  }
}
set channel [open [file rootname $output]_crossing.txt w]
puts $channel [join $crossing \n]
close $channel
puts "$design: [llength $crossing] nets enter a partition's obstruction away from its pins"
write_db $output
file delete $def
puts "$design: rebuilt $input on the current views as $output"
