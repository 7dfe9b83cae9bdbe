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
# OpenDB cannot change a master once read, so a changed view calls for a
# rebuild of the top from its tree stage, which make does.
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
source $root/flow/common/corners.tcl

# Read parasitics for both corners
# One extraction serves both corners, since ASAP7 has one set of rules. The
# parasitics come before the constraints, whose port budgets count from the
# clock arrivals that the parasitics give.
proc read_corners {spef} {
  read_spef -corner SS $spef
  read_spef -corner FF $spef
}
read_corners $spef_before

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

# Run child sessions side by side
# Each job is {SETTINGS COMMAND LOG}. At most four run at once, and the
# procedure returns the jobs that ended with an error once all have ended.
proc run_children {jobs {limit 4}} {
  set running {}
  set failed {}
  foreach job $jobs {
    lassign $job settings command log
    if {[llength $running] >= $limit} {
      lappend failed {*}[wait_child [lindex $running 0]]
      set running [lrange $running 1 end]
    }
    set saved {}
    dict for {name value} $settings {
      if {[info exists ::env($name)]} {
        dict set saved $name $::env($name)
      }
      set ::env($name) $value
    }
    lappend running [list [open "|[list {*}$command >& $log]" w] $job]
    dict for {name value} $settings {
      if {[dict exists $saved $name]} {
        set ::env($name) [dict get $saved $name]
      } else {
        unset ::env($name)
      }
    }
  }
  foreach child $running {
    lappend failed {*}[wait_child $child]
  }
  return $failed
}
proc wait_child {child} {
  lassign $child channel job
  if {[catch {close $channel}]} {
    return [list $job]
  }
  return {}
}

# Measure setup and hold slack at each corner in both modes
# Each mode and corner is timed in a child session on the database and its
# parasitics alone (eco_shift.tcl), as sign-off times them. Repair below
# frees scan enable for hold, so that the shift paths are repaired too.
proc corner_slacks {db spef} {
  global root build design
  set jobs {}
  foreach mode {func shift} {
    foreach corner_name {SS FF} {
      set out $build/reports/eco_${mode}_[string tolower $corner_name]_slack.txt
      file delete $out
      set settings [dict create ECO_SHIFT_MODE $mode ECO_SHIFT_CORNER $corner_name ECO_SHIFT_DB $db \
        ECO_SHIFT_SPEF $spef ECO_SHIFT_OUT $out]
      lappend jobs [list $settings [list openroad -no_init -exit $root/flow/common/eco_shift.tcl] \
        $build/logs/eco_${mode}_[string tolower $corner_name]_slack.log]
    }
  }
  foreach job [run_children $jobs] {
    lassign $job settings command log
    puts "$design: ECO failed, the [dict get $settings ECO_SHIFT_MODE]-mode session at [dict get $settings ECO_SHIFT_CORNER] stopped (see $log)"
    exit 1
  }
  set slacks {}
  foreach job $jobs {
    lassign $job settings command log
    set mode [dict get $settings ECO_SHIFT_MODE]
    set corner_name [dict get $settings ECO_SHIFT_CORNER]
    set label [expr {$mode == "func" ? "" : "shift "}]
    set channel [open [dict get $settings ECO_SHIFT_OUT]]
    set lines [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    if {[llength $lines] != 2} {
      puts "$design: ECO failed, the $mode-mode session at $corner_name wrote [llength $lines] of 2 slack lines"
      exit 1
    }
    foreach line $lines {
      lassign $line line_corner check slack
      if {$line_corner != $corner_name || $check ni {setup hold} || ![string is double -strict $slack]} {
        puts "$design: ECO failed, the $mode-mode session at $corner_name wrote '$line'"
        exit 1
      }
      dict set slacks $corner_name "$label$check" $slack
    }
  }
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
# The views give each input's setup and hold at an ideal slew, so the top's
# timing misses how a slow input slows the partition's first cell. Global
# route buffers such inputs, but its setup repair can remove the buffers (run
# r27), so the ECO measures them again on the extracted wires.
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

# Judge the partitions' boundaries by flat timing
# The views time each partition input at an ideal slew and give one
# clock-to-output arc for both checks, so scripts/flat_timing.tcl is run in
# both modes at both corners. A negative boundary slack is a miss, and each
# path under the margins below is mended.
set flat_setup_margin 10
set flat_hold_margin 8
proc flat_judgement {label spef} {
  global root build design partition_master flat_setup_margin flat_hold_margin
  set result [dict create worst {} list {}]
  if {$partition_master == ""} {
    return $result
  }
  set netlist $build/reports/eco_flat_$label.v
  write_verilog -remove_cells {FILLER* TAPCELL*} $netlist
  # Each mode reads its own constraints, in a session a corner
  set jobs {}
  foreach mode {func shift} {
    foreach corner_name {SS FF} {
      set key ${mode}_[string tolower $corner_name]
      set list $build/reports/eco_flat_${label}_$key.list
      file delete $list
      set settings [dict create MODE $mode CORNER $corner_name SDC $root/constraints/${design}_$mode.sdc \
        TOP_NETLIST $netlist TOP_SPEF $spef REPORT $build/reports/eco_flat_${label}_$key.txt REPAIR_LIST $list \
        REPAIR_SETUP_MARGIN $flat_setup_margin REPAIR_HOLD_MARGIN $flat_hold_margin]
      lappend jobs [list $settings [list sta -no_init -exit $root/scripts/flat_timing.tcl] \
        $build/logs/eco_flat_${label}_$key.log]
    }
  }
  # The check ends with an error on negative slack, which the lines below judge
  run_children $jobs
  foreach job $jobs {
    lassign $job settings command log
    set mode [dict get $settings MODE]
    set corner_name [dict get $settings CORNER]
    set list [dict get $settings REPAIR_LIST]
    set channel [open $log]
    set text [read $channel]
    close $channel
    # The check may fail on negative slack alone, after its summary
    set failures [regexp -all -inline -line {^flat timing: FAIL (.*)$} $text]
    if {![regexp -line {^flat timing: \S+ at \S+ worst boundary setup (\S+) ps .*, hold (\S+) ps } $text -> setup hold]
        || ![file isfile $list] || ([llength $failures] > 0 && [lindex $failures 1] != "negative boundary slack")} {
      puts "$design: ECO failed, flat timing in $mode mode at $corner_name did not judge the boundaries (see $log)"
      exit 1
    }
    set channel [open $list]
    set lines [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    if {[lindex $lines end] != "end"} {
      puts "$design: ECO failed, the flat timing list of $mode mode at $corner_name is cut short (see $log)"
      exit 1
    }
    dict set result worst "$mode at $corner_name" [list $setup $hold]
    dict set result list [concat [dict get $result list] [lrange $lines 0 end-1]]
    puts [format "%s %s: flat timing in %s mode at %s, boundary setup %.1f ps, hold %.1f ps, %d paths under the margins" \
      $design $label $mode $corner_name $setup $hold [expr {[llength $lines] - 1}]]
  }
  return $result
}

proc flat_misses {flat} {
  set missed {}
  dict for {mode worst} [dict get $flat worst] {
    lassign $worst setup hold
    if {$setup < 0} {
      lappend missed "flat $mode setup"
    }
    if {$hold < 0} {
      lappend missed "flat $mode hold"
    }
  }
  return $missed
}

# Boundary paths that flat timing lists under its margins
# Only hold paths and setup paths into a partition are mended (see
# flat_repairs), so only those call for another round.
proc flat_under_margins {flat} {
  return [llength [dict get $flat list]]
}
proc flat_mendable {flat} {
  return [llength [lsearch -all -regexp [dict get $flat list] {^(hold_endpoint|hold_input|setup_input) }]]
}

proc report_flat {label flat} {
  global design build
  set parts {}
  dict for {mode worst} [dict get $flat worst] {
    lappend parts [format "%s setup %.1f ps, hold %.1f ps" $mode {*}$worst]
  }
  if {[llength $parts] == 0} {
    return
  }
  set line "$design $label, flat boundary: [join $parts {; }]; [llength [dict get $flat list]] paths under $::flat_setup_margin ps (setup) or $::flat_hold_margin ps (hold)"
  set channel [open $build/reports/eco_summary.txt a]
  puts $channel $line
  close $channel
  puts $line
}

# Report slack before any change
# A second round (below) adds to the first round's summary.
if {![info exists ::env(ECO_ROUND)]} {
  file delete $build/reports/eco_summary.txt
}
set before [corner_slacks $input $spef_before]
report_slacks "before ECO" $before
set missed [missed_checks $before]
set violators_before [electrical_violators]
set ports_before [unbuffered_ports $block]
set clock_misses_before [slews_over $clock_slews_before $clock_slew_signoff]
set partition_inputs_before [slow_partition_inputs $partition_master $partition_input_limit]
set flat_before [flat_judgement before $spef_before]
report_flat "before ECO" $flat_before
set missed [concat $missed [flat_misses $flat_before]]
set mendable_before [flat_mendable $flat_before]
if {$mendable_before > 0} {
  lappend missed "$mendable_before boundary paths under the flat margins"
}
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
# Each slow input's driver, a buffer or an inverter, takes the strongest cell
# of its kind. A new buffer on the net, beside the pin or halfway along,
# still missed setup (runs e07 and e08).
# The strongest cell of a buffer's or an inverter's kind, or nothing
proc stronger_master {master} {
  if {[string match BUF* $master]} {
    return BUFx12f_ASAP7_75t_R
  } elseif {[string match INV* $master]} {
    return INVx8_ASAP7_75t_R
  }
  return ""
}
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
    set stronger [stronger_master $master]
    if {$stronger == ""} {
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
# Delay the data pins under 14 ps of hold at FF, with 100 ps of setup slack,
# of the registers on the split clock nets, whose clock arrives later once
# the split net is routed (run e07). Done for every endpoint, this took
# output nets over the slew limit in the reroute (run e08).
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

# Mend the boundary paths that flat timing lists under its margins
# This comes after setup repair, which would take the input buffers out again
# (run r27), since the views count their delay and not the slew they save.
# - hold out of a partition: a delay cell before the top's endpoint, if its
#   setup slack is at least 100 ps
# - hold into a partition: a delay cell before the partition's pin, likewise
# - setup into a partition behind a slow slew: a strong repeater halfway
#   between the net's driver and the pin, since a buffer beside the pin
#   leaves the driver the whole wire (run e14)
# Hold endpoints at ports and setup paths out of a partition are reported.
proc repeat_midway {pin_name cell name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  lassign [$iterm getAvgXY] found x y
  set drivers [lmap other [[$iterm getNet] getITerms] {if {![$other isOutputSignal]} continue; set other}]
  if {[llength $drivers] != 1} {
    puts "$::design: ECO failed, the net of $pin_name has [llength $drivers] cell drivers, not one"
    exit 1
  }
  lassign [[lindex $drivers 0] getAvgXY] found driver_x driver_y
  set mid_x [expr {($x + $driver_x) / 2.0 / $dbu}]
  set mid_y [expr {($y + $driver_y) / 2.0 / $dbu}]
  insert_buffer -load_pins [sta::find_pin $pin_name] -buffer_cell $cell -buffer_name ${name}_buffer -net_name ${name}_net \
    -location [list $mid_x $mid_y]
}
# Flat timing names a pin as its netlist does; the database escapes the
# brackets and slashes inside an instance's name.
proc db_pin_name {name} {
  set slash [string last / $name]
  set inst [string range $name 0 [expr {$slash - 1}]]
  return "[string map {[ \\[ ] \\] / \\/} $inst]/[string range $name [expr {$slash + 1}] end]"
}
# Where the pin's slew is within the views' limit, the path is slow for its
# wire, and a buffer beside the pin would only add its own delay (run e14).
# There the buffers and inverters that drive the pin, up to the given depth,
# take the strongest cell of their kind. Returns how many changed.
proc strengthen_drivers {pin_name depth} {
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  set changed 0
  for {set level 0} {$level < $depth} {incr level} {
    set drivers [lmap other [[$iterm getNet] getITerms] {if {![$other isOutputSignal]} continue; set other}]
    if {[llength $drivers] != 1} {
      break
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    set stronger [stronger_master $master]
    if {$stronger == ""} {
      break
    }
    if {$master != $stronger} {
      replace_cell [get_cells [$inst getName]] $stronger
      incr changed
    }
    set inputs [lmap other [$inst getITerms] {if {![$other isInputSignal] || [$other getNet] == "NULL"} continue; set other}]
    if {[llength $inputs] != 1} {
      break
    }
    set iterm [lindex $inputs 0]
  }
  return $changed
}
proc flat_repairs {flat} {
  global design
  set done {}
  set counts [dict create hold 0 input 0 drivers 0 left 0]
  foreach line [dict get $flat list] {
    lassign $line kind flat_name corner_name slack
    if {[dict exists $done $flat_name]} {
      continue
    }
    dict set done $flat_name 1
    set pin [db_pin_name $flat_name]
    if {$kind in {hold_endpoint hold_input setup_input} && [sta::find_pin $pin] in {NULL {}}} {
      puts "$design: ECO failed, flat timing lists $flat_name, which this netlist lacks"
      exit 1
    }
    switch $kind {
      hold_endpoint -
      hold_input {
        if {[get_property [sta::find_pin $pin] slack_max] < 100} {
          puts "$design: $pin misses hold by flat timing ($slack ps at $corner_name) with under 100 ps of setup, left as it is"
          dict incr counts left
          continue
        }
        insert_buffer -load_pins [sta::find_pin $pin] -buffer_cell HB1xp67_ASAP7_75t_R -buffer_name eco_flat_hold_delay \
          -net_name eco_flat_hold_net
        dict incr counts hold
      }
      setup_input {
        set slew [get_property [sta::find_pin $pin] slew_max]
        if {$slew > $::partition_input_limit} {
          repeat_midway $pin BUFx12f_ASAP7_75t_R eco_flat_repeater
          puts [format "%s: %s reads %s ps of setup by flat timing at %s and %.0f ps of slew, given a repeater midway" \
            $design $flat_name $slack $corner_name $slew]
          dict incr counts input
        } else {
          set stronger [strengthen_drivers $pin 2]
          puts [format "%s: %s reads %s ps of setup by flat timing at %s and %.0f ps of slew; %d drivers before it made stronger" \
            $design $flat_name $slack $corner_name $slew $stronger]
          dict incr counts drivers $stronger
        }
      }
      default {
        puts "$design: flat timing lists $kind $flat_name ($slack ps at $corner_name), left to the report"
        dict incr counts left
      }
    }
  }
  puts [format "%s: flat timing's list mended with %d delay cells, %d input buffers and %d stronger drivers, %d left" \
    $design [dict get $counts hold] [dict get $counts input] [dict get $counts drivers] [dict get $counts left]]
}
flat_repairs $flat_before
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
# The router can stop on a pin without access point (DRT-1231) where the
# wires around it block every access (runs e02 and r17). The nets of the
# pin's cell and of the cells within a micron of it are then routed again.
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
set flat_after [flat_judgement after [file rootname $output].spef]
report_flat "after ECO" $flat_after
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
# A round with a clean route that still misses, or that leaves boundary paths
# it can mend, is followed by one more round on its routed database, whose
# repairs then read extracted wires on every net.
set missed [concat [missed_checks $after] [flat_misses $flat_after]]
set under_after [flat_under_margins $flat_after]
set mendable_after [flat_mendable $flat_after]
if {$markers == 0 && ([llength $missed] > 0 || $mendable_after > 0) && ![info exists ::env(ECO_ROUND)]} {
  set round1 [file rootname $output]_round1.odb
  file rename -force $routed $round1
  set reasons [concat $missed [expr {$mendable_after > 0 ? [list "$mendable_after boundary paths under the flat margins"] : {}}]]
  puts "$design: ECO round 1 leaves [join $reasons {, }]; round 2 starts from $round1"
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
if {$under_after > 0} {
  puts "$design: $under_after boundary paths stay under the flat margins after the last round (see the flat timing lists)"
}
file rename -force $routed $output
puts "$design: wrote $output"
