# Placement
source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_pdn.odb
set start [clock seconds]

# Read constraints
# Messages are kept so that the checks can fail on a constraint that names
# nothing.
utl::teeStringBegin
read_sdc $sdc
set sdc_messages [utl::teeStringEnd]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source [file join $root flow common parasitics.tcl]

# Keep cells that crowd the pins out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}

# Place without pins, then order the pins
global_placement -skip_io -density $place_density
source [file join $root flow $level pins.tcl]
puts "$design: pins placed after [expr {[clock seconds] - $start}] s"

# Give each tied pin a tie cell of its own
# One TIEHI drove the 128 write-mask pins of the state SRAMs and the reset
# synchronizer's set pins, 370 ps of slew against 320 ps after extraction,
# and repair_design leaves tie nets alone.
set tie_ports {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master match kind]} {
    set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
    lappend tie_ports $library/$master/[expr {$kind == "HI" ? "H" : "L"}]
  }
}
foreach port [lsort -unique $tie_ports] {
  repair_tie_fanout -separation 1 $port
}

# Place for timing
global_placement -timing_driven -routability_driven -density $place_density
puts "$design: global placement done after [expr {[clock seconds] - $start}] s"

# Buffer the inputs that reach logic directly
# Every port must meet a buffer. Hold repair gives most inputs one later, but
# a reset or a valid that fans out into gates would keep its long port net,
# whose slew repair does not touch. insert_buffer crashes without a name.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || [$net getSigType] in {POWER GROUND} ||
      [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]]} {
    continue
  }
  set box [$bterm getBBox]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer -net_name port_net \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  incr port_buffers
}
puts "$design: $port_buffers input ports buffered"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect
puts "$design: repair done after [expr {[clock seconds] - $start}] s"

# Legalize
# optimize_mirroring takes its candidates in the order of net handles, so a
# level whose placement it did not repeat leaves it out (mirroring 0).
detailed_placement
if {![info exists mirroring] || $mirroring} {
  optimize_mirroring
}
puts "$design: detailed placement done after [expr {[clock seconds] - $start}] s"

# Report timing at the slow corner
estimate_parasitics -placement
set report $build/reports/place_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_design_area >> $report
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# Count cells by flavour
set counts [dict create cells 0 SL 0 L 0 R 0 tap 0 macro 0]
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[$master getType] == "CORE_WELLTAP"} {
    dict incr counts tap
  } else {
    dict incr counts cells
    regexp {_(SL|L|R)$} [$master getName] -> flavour
    dict incr counts $flavour
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set slvt_share [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]
set summary [format "%s placed: %d cells (SLVT %.1f%%), %d taps, %d macros, utilization %.1f%%, WNS %.1f ps, TNS %.1f ps, %d s" \
  $design [dict get $counts cells] $slvt_share [dict get $counts tap] [dict get $counts macro] \
  $utilization $wns $tns [expr {[clock seconds] - $start}]]
set channel [open $build/reports/place_summary.txt w]
puts $channel $summary
close $channel
puts $summary

# Check and save
if {[catch {source [file join $root flow common place_checks.tcl]} check_error]} {
  write_db $build/4_place_failed.odb
  error $check_error
}
write_db $build/4_place.odb
write_def $build/4_place.def
puts "$design: wrote $build/4_place.odb"
