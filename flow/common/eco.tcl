# Timing ECO on the routed database
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set corner SS
set build $root/build/$level
source $root/flow/$level/config.tcl
suppress_message STA 1212
suppress_message STA 1111
set start [clock seconds]

# Name the input and output databases
set stage_before [dict get {qbank 5_3_fix.odb qcache 5_2_route.odb} $level]
set input [file join $build [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : $stage_before}]]
set output [file join $build [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_4_eco.odb"}]]
if {![file isfile $input]} {
  puts "$design: ECO failed, no routed database at $input"
  exit 1
}

# Extract the routed wires in a child session
# Extraction drops the router's patches from the wires in memory, so it is
# run on its own copy of the database, before and after the ECO.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_EXTRACT_SPEF)
  exit 0
}
proc extract_child {db spef} {
  file delete $spef
  set ::env(ECO_EXTRACT) $db
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr
  unset ::env(ECO_EXTRACT) ::env(ECO_EXTRACT_SPEF)
  if {![file isfile $spef]} {
    puts "$::design: ECO failed, no parasitics extracted from $db"
    exit 1
  }
}
set spef_before [file rootname $output]_before.spef
extract_child $input $spef_before
puts "$design: extracted $input after [expr {[clock seconds] - $start}] s"

# Check that the partitions' views are those the top was built on
# Only a level with hardened partitions has them: see eco_views.tcl.
source $root/flow/common/eco_views.tcl
if {[llength $block_libs] > 0} {
  set ::env(ECO_VIEWS_OUT) $build/reports/eco_views.txt
  if {[catch {exec openroad -no_init -exit $root/flow/common/eco_views.tcl >@ stdout 2>@ stderr} err]} {
    puts "$design: ECO failed, the views session stopped: $err"
    exit 1
  }
  unset ::env(ECO_VIEWS_OUT)
  set channel [open $build/reports/eco_views.txt]
  set delivered_views [read $channel]
  close $channel
}

# Measure clock pin slews at the typical corner in a child session
source $root/flow/common/clock_split.tcl
set clock_slew_signoff 60
set clock_slew_limit 50
set clock_slews_before [clock_slews $input $spef_before $build/reports/eco_clock_slews_before.txt $clock_slew_limit]

# Read the routed database
read_db $input
set block [ord::get_db_block]
if {![design_is_routed]} {
  puts "$design: ECO failed, $input is not routed"
  exit 1
}
if {[llength $block_libs] > 0 && [view_digests] != [string trim $delivered_views]} {
  puts "$design: ECO failed, the partitions' views differ from those in $input; rebuild the top from its tree stage"
  exit 1
}

# Read Liberty for the slow and fast corners
source [expr {$level == "qcache" ? "$root/flow/qcache/corners.tcl" : "$root/flow/common/corners.tcl"}]

# Read constraints of the built tree
# Scan enable is a constant in both sign-off modes. Its port is left out of
# timing, and it is held off for setup and freed for hold, as at global
# route, so that hold is repaired on the shift paths too.
set ::clock_tree_built 1
set ::leave_scan_enable_free 1
read_sdc $sdc
source $root/flow/common/parasitics.tcl
set_false_path -from [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}

# Read parasitics for both corners
# ASAP7 has one set of extraction rules, which serves both corners.
proc read_corners {spef} {
  read_spef -corner SS $spef
  read_spef -corner FF $spef
}

# Measure setup and hold slack at each corner in both modes
# Each mode is timed on its own constraints in a child session that reads
# the database and its extracted parasitics alone (eco_shift.tcl): the
# functional mode with scan enable held off, as sign-off times it. Repair
# below frees scan enable for hold, so that shift paths are repaired too.
# Until run r27 hold was judged with scan enable free on the functional
# constraints, which gave the scan inputs the functional budgets: -12.9 ps
# at FF on r25 where sign-off read -4.2 ps. Until run e10 the functional
# mode was timed in this session, which keeps estimates on the nets that it
# changed (see eco_shift.tcl).
proc corner_slacks {db spef} {
  global root build design
  set slacks {}
  foreach mode {func shift} {
    set label [expr {$mode == "func" ? "" : "shift "}]
    set ::env(ECO_SHIFT_MODE) $mode
    set ::env(ECO_SHIFT_DB) $db
    set ::env(ECO_SHIFT_SPEF) $spef
    set ::env(ECO_SHIFT_OUT) $build/reports/eco_${mode}_slack.txt
    file delete $::env(ECO_SHIFT_OUT)
    if {[catch {exec openroad -no_init -exit $root/flow/common/eco_shift.tcl >@ stdout 2>@ stderr} err]} {
      puts "$design: ECO failed, the $mode-mode session stopped: $err"
      exit 1
    }
    set channel [open $::env(ECO_SHIFT_OUT)]
    set lines [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    if {[llength $lines] != 4} {
      puts "$design: ECO failed, the $mode-mode session wrote [llength $lines] of 4 slack lines"
      exit 1
    }
    foreach line $lines {
      lassign $line corner_name check slack
      dict set slacks $corner_name "$label$check" $slack
    }
  }
  unset ::env(ECO_SHIFT_MODE)
  return $slacks
}

proc report_slacks {label slacks} {
  global design build
  set lines {}
  dict for {corner_name checks} $slacks {
    set parts {}
    dict for {check slack} $checks {
      lappend parts [format "%s WNS %.1f ps" $check $slack]
    }
    lappend lines [format "%s %s at %s: %s" $design $label $corner_name [join $parts {, }]]
  }
  set channel [open $build/reports/eco_summary.txt a]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

proc missed_checks {slacks} {
  set missed {}
  dict for {corner_name checks} $slacks {
    dict for {check slack} $checks {
      if {$slack < 0} {
        lappend missed "$check at $corner_name"
      }
    }
  }
  return $missed
}

# Count slew and capacitance violators with the test inputs free
# The test mode and scan enable nets are constants in each sign-off mode,
# and repair skips a net under case analysis, but sign-off judges their
# slew in both modes.
set test_mode_port [get_ports -quiet test_mode]
proc free_test_mode {} {
  if {$::test_mode_port != ""} {
    unset_case_analysis $::test_mode_port
  }
}
proc hold_test_mode {} {
  if {$::test_mode_port != ""} {
    set_case_analysis 0 $::test_mode_port
  }
}
proc electrical_violators {} {
  free_test_mode
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators}
  hold_test_mode
  return [regexp -all {VIOLATED} $report]
}

# List the ports that meet logic without a buffer
source $root/flow/common/ports.tcl

# List the partitions' inputs over the slew that their views assume
# A partition's timing views hold each input's setup and hold as one number
# at an ideal slew (see bank_inputs.tcl), so the top's timing does not see
# how a slow input slows the partition's first cell. Global route gives each
# slow input a buffer beside its pin, but its setup repair removed the four
# before the banks' scan_in[7] in run r27 (RSZ-0059), and flat timing then
# missed setup by 21.6 ps with 229 ps of slew at u_bank2/scan_in[7]. The ECO
# measures the inputs again on the extracted wires: in run r27 five of 436
# were over 60 ps at SS, four of them scan_in[7]. Only the top has
# partitions.
set partition_master [expr {$level == "qcache" ? "qbank" : ""}]
set partition_input_limit 60
proc slow_partition_inputs {master limit} {
  global design
  set slow {}
  if {$master == ""} {
    return $slow
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      # The clock pin is the tree's
      if {![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] == "CLOCK"
          || [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] == "clk"} {
        continue
      }
      incr count
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $limit} {
        lappend slow [get_full_name $pin]
      }
    }
  }
  if {$count == 0} {
    puts "$design: ECO failed, no input of $master found"
    exit 1
  }
  return $slow
}

# Report slack before any change
# A second round (below) adds to the first round's summary.
if {![info exists ::env(ECO_ROUND)]} {
  file delete $build/reports/eco_summary.txt
}
read_corners $spef_before
set before [corner_slacks $input $spef_before]
report_slacks "before ECO" $before
set missed [missed_checks $before]
set violators_before [electrical_violators]
set ports_before [unbuffered_ports $block]
set clock_misses_before [slews_over $clock_slews_before $clock_slew_signoff]
set partition_inputs_before [slow_partition_inputs $partition_master $partition_input_limit]
set channel [open $build/reports/eco_summary.txt a]
puts $channel [format "%s before ECO: %d slew or capacitance violators, %d unbuffered ports, %d clock pins over %d ps and %d over %d ps at TT" \
  $design $violators_before [llength $ports_before] [llength $clock_misses_before] $clock_slew_signoff \
  [llength $clock_slews_before] $clock_slew_limit]
puts $channel [format "%s before ECO: %d partition inputs over %d ps at SS: %s" $design \
  [llength $partition_inputs_before] $partition_input_limit [join $partition_inputs_before]]
close $channel
if {$violators_before > 0} {
  lappend missed "$violators_before slew or capacitance violators"
}
if {[llength $ports_before] > 0} {
  lappend missed "[llength $ports_before] unbuffered ports"
}
if {[llength $clock_misses_before] > 0} {
  lappend missed "[llength $clock_misses_before] clock pins over $clock_slew_signoff ps"
}
if {[llength $partition_inputs_before] > 0} {
  lappend missed "[llength $partition_inputs_before] partition inputs over $partition_input_limit ps"
}

# Copy the database unchanged when nothing misses
if {[llength $missed] == 0} {
  file copy -force $input $output
  # The copy keeps the input's time, which make would read as out of date.
  file mtime $output [clock seconds]
  puts "$design: nothing misses, wrote $output unchanged"
  exit 0
}
puts "$design: misses [join $missed {, }], starting the ECO"

# Remove fillers
set fillers [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isFiller}] 1]]
if {$fillers > 0} {
  remove_fillers
  puts "$design: removed $fillers fillers"
}

# Record every cell and every net's pins
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set places_before [cell_places $block]
set pins_before [net_pins $block]

# Set routing layers as at global route
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
global_route -start_incremental

# Buffer every port that meets logic
# The scan chains' ends at the partitions and a few outputs reach their
# ports with no buffer. The buffer sits at the port.
set dbu [$block getDbUnitsPerMicron]
buffer_port_nets $block $ports_before eco_port
puts "$design: buffered [llength $ports_before] ports"

# Split the clock nets with slow pins
set split [split_clock_nets $clock_slews_before $clock_slew_signoff eco_clock]
puts "$design: $split clock buffers split slow pins off their nets"

# Drive the slow partition inputs harder
# Each slow input's driver, a buffer or an inverter, takes the strongest
# cell of its kind. A new buffer on the net served worse: beside the pin
# (run e07) it left the driver the whole wire, 113 to 128 um up from the port
# buffers at the die's lower edge for the banks' scan_in[7], and took 120 to
# 137 ps with it; halfway along (run e08) the second half still read 116 ps
# of slew at the pin. Either way the views read setup -44 ps at SS, where the
# path from port to pin has about 136 ps. On r27's route, timing alone with
# the four port buffers swapped for BUFx12f gave those paths +43 to +65 ps
# (+18 to +26 ps before) and the pins 116 to 196 ps of slew (176 to 231 ps).
# The wire's own resistance keeps three of them over the limit, which the
# summary reports.
proc strengthen_partition_inputs {pins} {
  global design
  set block [ord::get_db_block]
  foreach pin_name $pins {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
    set drivers {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
    if {[llength $drivers] != 1} {
      puts "$design: [llength $drivers] cell drivers on the net of $pin_name, left as it is"
      continue
    }
    set inst [lindex $drivers 0]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set stronger BUFx12f_ASAP7_75t_R
    } elseif {[string match INV* $master]} {
      set stronger INVx8_ASAP7_75t_R
    } else {
      puts "$design: the driver of $pin_name is a $master, left as it is"
      continue
    }
    if {$master != $stronger} {
      replace_cell [get_cells [$inst getName]] $stronger
    }
    puts "$design: driver [$inst getName] of $pin_name from $master to $stronger"
  }
}
if {[llength $partition_inputs_before] > 0} {
  strengthen_partition_inputs $partition_inputs_before
}

# Repair slew and capacitance with the test inputs free
free_test_mode
repair_design -slew_margin 20 -cap_margin 10
hold_test_mode

# Repair setup where it misses, then hold
# The margins are those of global route. Untouched nets keep their extracted
# parasitics, and new or changed nets are estimated from the global router.
set_case_analysis 0 [get_ports scan_en]
if {[lsearch -glob $missed "setup*"] >= 0} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 50
}
unset_case_analysis [get_ports scan_en]
set hold_margin [expr {[info exists hold_margin] ? $hold_margin : 8}]
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin $hold_margin -setup_margin 10 -max_buffer_percent 30

# Mend the endpoints that hold repair leaves
source $root/flow/common/hold_mend.tcl
mend_hold FF $hold_margin eco_hold
mend_hold SS $hold_margin eco_hold_slow
# A delay cell before each data pin under 14 ps of hold at FF, with 100 ps
# of setup slack, of the registers on the clock nets split above. Their
# clock arrives later once the split net is routed: in run e07 a shift path
# into such a register came out of the route just under 0 ps at FF. Doing
# this for every endpoint (run e08) placed 292 delay cells, and the wider
# reroute around them took three output-port nets over 320 ps of slew.
set split_data_pins {}
foreach net [$block getNets] {
  if {![string match eco_clock_net* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach data [[$iterm getInst] getITerms] {
      if {[$data isInputSignal] && [$data getNet] != "NULL" && [[$data getNet] getSigType] ni {POWER GROUND CLOCK}
          && $data != $iterm} {
        set pin [sta::find_pin [[$data getInst] getName]/[[$data getMTerm] getName]]
        if {[[$data getMTerm] getSigType] != "CLOCK" && [get_property $pin slack_min] < 14 && [get_property $pin slack_max] >= 100} {
          lappend split_data_pins $pin
        }
      }
    }
  }
}
foreach pin $split_data_pins {
  insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_R -buffer_name eco_split_hold_delay -net_name eco_split_hold_net
}
puts "$design: [llength $split_data_pins] delay cells before the data pins of registers on split clock nets"
set_dont_use {HB*xp67_ASAP7*}

# Count new and resized cells
set places_after [cell_places $block]
set inserted 0
set resized 0
set changed_cells {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    incr inserted
    lappend changed_cells $name
  } elseif {[lindex [dict get $places_before $name] 0] != [lindex $place 0]} {
    incr resized
    lappend changed_cells $name
  }
}
set removed 0
foreach name [dict keys $places_before] {
  if {![dict exists $places_after $name]} {
    incr removed
  }
}
puts "$design: repair inserted $inserted cells, resized $resized and removed $removed"

# Legalize only the new and resized cells
# Every other placed cell is locked for detailed placement and released
# after it, so that no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [$inst getName] ni $changed_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
# global_connect skips a cell marked dont_touch (ODB-0383), which would leave
# the partition input buffers without supply; the repairs are done by now.
if {[llength $partition_inputs_before] > 0} {
  unset_dont_touch [get_cells eco_partition_input_buffer*]
}
global_connect

# Unroute every net whose pins changed or moved
# The repair has already removed the wires of the nets that it split, and
# moved or resized cells keep theirs until here.
proc unroute {block names} {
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
  return $unrouted
}

set changed_nets {}
set places_after [cell_places $block]
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] != $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL"} {
        lappend changed_nets [$net getName]
      }
    }
  }
}
set pins_after [net_pins $block]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins} {
    lappend changed_nets $name
  }
}

# Add the nets whose wires cross a new or moved cell on M1 or M2
# The router leaves routed nets alone in its first passes, so a wire that
# a new cell's pins or obstructions now short would stay until then.
proc nets_over_cells {block names} {
  set bucket [expr {5 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    for {set i [expr {[$box xMin] / $bucket}]} {$i <= [$box xMax] / $bucket} {incr i} {
      for {set j [expr {[$box yMin] / $bucket}]} {$j <= [$box yMax] / $bucket} {incr j} {
        dict lappend boxes "$i $j" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set found {}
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
      while {!$hit && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M1 M2}} {
          continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set i [expr {$x1 / $bucket}]} {!$hit && $i <= $x2 / $bucket} {incr i} {
          for {set j [expr {$y1 / $bucket}]} {!$hit && $j <= $y2 / $bucket} {incr j} {
            if {![dict exists $boxes "$i $j"]} {
              continue
            }
            foreach box [dict get $boxes "$i $j"] {
              lassign $box bx1 by1 bx2 by2
              if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

set moved_cells {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] != $place} {
    lappend moved_cells $name
  }
}
set crossed_nets [nets_over_cells $block $moved_cells]
puts "$design: [llength $crossed_nets] nets have wires over [llength $moved_cells] new or moved cells"
set changed_nets [lsort -unique [concat $changed_nets $crossed_nets]]
puts "$design: [llength $changed_nets] changed nets, unrouted [unroute $block $changed_nets] that still had wires"
global_route -end_incremental

# Route in detail
# The router can stop on a pin without access point (DRT-1231) on a net
# that was not changed, where wires of the nets around the pin block every
# access (runs e02 and r17). The nets of that pin's cell and of the cells
# within a micron of it are then unrouted, routed globally again, and the
# route is run once more.
proc pin_cell {block pin} {
  set slash [string last / $pin]
  set inst_name [string range $pin 0 $slash-1]
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  return $inst
}

proc neighbour_nets {block inst reach} {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $reach}]
  set y1 [expr {[$box yMin] - $reach}]
  set x2 [expr {[$box xMax] + $reach}]
  set y2 [expr {[$box yMax] + $reach}]
  set names {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMin] >= $x2 || [$other_box xMax] <= $x1 || [$other_box yMin] >= $y2 || [$other_box yMax] <= $y1} {
      continue
    }
    if {[[$other getMaster] getType] == "BLOCK"} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Route the changed nets in a child session, with the others held
# See eco_route.tcl. Until run e06 this session routed the whole die: its
# first pass took 38.7 minutes for 154 changed nets and left 1,931 markers,
# and its third 13,001 (stopped).
set placed [file rootname $output]_placed.odb
set routed [file rootname $output]_routed.odb
set report $build/reports/eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  write_db $placed
  file delete $report $routed
  set route_log $build/logs/eco_route_$attempt.log
  set ::env(ECO_ROUTE_IN) $placed
  set ::env(ECO_ROUTE_OUT) $routed
  set ::env(ECO_ROUTE_DRC) $report
  set failed [catch {exec openroad -threads [thread_count] -no_init -exit $root/flow/common/eco_route.tcl \
    > $route_log 2>@1} err]
  set channel [open $route_log]
  set route_text [read $channel]
  close $channel
  foreach line [split $route_text \n] {
    if {[regexp {^(qcache|qbank|hold_nets):|DRT-0199|ERROR|Error} $line]} {
      puts $line
    }
  }
  if {!$failed && [file isfile $routed]} {
    break
  }
  if {$attempt >= 2 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_text -> pin]} {
    puts "$design: ECO failed, detailed route stopped in attempt $attempt (see $route_log)"
    exit 1
  }
  set inst [pin_cell $block $pin]
  if {$inst == "NULL"} {
    puts "$design: ECO failed, no cell at $pin"
    exit 1
  }
  set blocked [neighbour_nets $block $inst $dbu]
  global_route -start_incremental
  set unrouted [unroute $block $blocked]
  global_route -end_incremental
  puts "$design: no access point at $pin, unrouted $unrouted nets around it, routing again"
  set changed_nets [lsort -unique [concat $changed_nets $blocked]]
}
unset ::env(ECO_ROUTE_IN) ::env(ECO_ROUTE_OUT) ::env(ECO_ROUTE_DRC)
puts "$design: detailed route done after [expr {[clock seconds] - $start}] s"

# Count the router's markers
if {![file exists $report]} {
  puts "$design: ECO failed, the router wrote no marker report"
  exit 1
}
set channel [open $report]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "$design: $markers routing markers left"

# Report slack after the ECO
# This session's netlist is that of the routed database, whose wires only
# the child sessions read.
extract_child $routed [file rootname $output].spef
read_corners [file rootname $output].spef
set after [corner_slacks $routed [file rootname $output].spef]
report_slacks "after ECO" $after
set violators_after [electrical_violators]
set ports_after [unbuffered_ports $block]
set clock_slews_after [clock_slews $routed [file rootname $output].spef $build/reports/eco_clock_slews_after.txt $clock_slew_limit]
set clock_misses_after [slews_over $clock_slews_after $clock_slew_signoff]
set partition_inputs_after [slow_partition_inputs $partition_master $partition_input_limit]
set channel [open $build/reports/eco_summary.txt a]
puts $channel [format "%s after ECO: %d slew or capacitance violators, %d unbuffered ports, %d clock pins over %d ps and %d over %d ps at TT" \
  $design $violators_after [llength $ports_after] [llength $clock_misses_after] $clock_slew_signoff \
  [llength $clock_slews_after] $clock_slew_limit]
puts $channel [format "%s after ECO: %d partition inputs over %d ps at SS: %s" $design \
  [llength $partition_inputs_after] $partition_input_limit [join $partition_inputs_after]]
close $channel
set summary [format "%s ECO: %d cells inserted, %d resized, %d removed, %d nets rerouted, %d routing markers, %d s" \
  $design $inserted $resized $removed [llength $changed_nets] $markers [expr {[clock seconds] - $start}]]
set channel [open $build/reports/eco_summary.txt a]
puts $channel $summary
close $channel
puts $summary

# Keep the output only when the router and timing are clean
# A round whose route is clean but whose timing misses is followed by one
# more round on its routed database, whose repairs then read extracted
# wires on every net: the first round reads its new and changed nets from
# global-route estimates, and in run e07 a shift path into a register on a
# split clock net, over 14 ps of hold at FF on those estimates, came out of
# the route just under 0 ps.
set missed [missed_checks $after]
if {$markers == 0 && [llength $missed] > 0 && ![info exists ::env(ECO_ROUND)]} {
  set round1 [file rootname $output]_round1.odb
  file rename -force $routed $round1
  puts "$design: ECO round 1 misses [join $missed {, }]; round 2 starts from $round1"
  set ::env(ECO_ROUND) 2
  set ::env(ECO_INPUT) $round1
  if {[catch {exec openroad -threads [thread_count] -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
    puts "$design: ECO failed in round 2"
    exit 1
  }
  exit 0
}
if {$markers > 0 || [llength $missed] > 0} {
  set misses [expr {[llength $missed] ? [join $missed {, }] : "none"}]
  puts "$design: ECO failed with $markers routing markers and misses: $misses; kept $routed"
  exit 1
}
file rename -force $routed $output
puts "$design: wrote $output"
