# Bank floorplan
source [file join [file dirname [info script]] .. common setup.tcl]

read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the SRAMs by master
set srams [dict create]
set macro_area 0.0
set cell_area 0.0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict lappend srams [$master getName] $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set ring_srams [dict get $srams fakeram_256x64]
set state_srams [dict get $srams fakeregfile_128x64]
set waiter_srams [dict get $srams fakeram7_256x32]
if {[llength $ring_srams] != 4 || [llength $state_srams] != 2 || [llength $waiter_srams] != 1} {
  error "expected 4 ring, 2 state and 1 waiter SRAMs, found [dict keys $srams]"
}

# Size the core
# The height is set by the state column (109.2 um). The die height is a
# multiple of 2.16 um, so that a copy mirrored about x keeps its rows and its
# M4 pins on the top's row and track grids, and the row count is even. With
# no width in the settings, the width follows the synthesized area.
set site_width 0.054
set row_height 0.27
set margin $core_margin
set core_height [expr {$row_count * $row_height}]
set tap_area [expr {0.054 * $row_height * 2}]
if {$core_width == ""} {
  set fixed_area [expr {$cell_area + $macro_area}]
  set core_width [expr {$fixed_area / ($target_utilization * $core_height)}]
  set tap_estimate [expr {$row_count * ($core_width / 25.0 + 3) * $tap_area}]
  set core_width [expr {($fixed_area + $tap_estimate) / ($target_utilization * $core_height)}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "$design: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
  $die_width $die_height $core_width $core_height $row_count]

# Place the SRAM columns
# Three columns stand against the west edge: two of ring SRAMs and, nearest
# the update logic, the state and waiter SRAMs. Every fakeram has its pins on
# its left edge, so each is mirrored to face east. The columns stand 21.6 um
# apart, four M5 strap pitches, which leaves a 4.88 um pin channel east of
# each ring column with a strap pair down its middle for the channel's rows.
set column_pitch 21.6
set column_x [list $margin [expr {$margin + $column_pitch}] [expr {$margin + 2 * $column_pitch}]]
set columns [list [lrange $ring_srams 0 1] [lrange $ring_srams 2 3] \
  [concat $state_srams $waiter_srams]]
# Stacked SRAMs stand two rows apart, and no cell may use the gap. An SRAM's
# lowest pins lie 48 nm above its edge, which broke M4 spacing to the
# obstruction of an SRAM abutting from below.
set sram_gap 0.54
foreach x $column_x column $columns {
  set y $margin
  foreach inst $column {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    set master [$inst getMaster]
    set y [expr {$y + [$master getHeight] / double($dbu)}]
    if {$inst != [lindex $column end]} {
      create_blockage -region [list $x $y [expr {$x + [$master getWidth] / double($dbu)}] [expr {$y + $sram_gap}]]
    }
    set y [expr {$y + $sram_gap}]
  }
}
set logic_x [expr {[lindex $column_x 2] + 8.36}]
puts [format "$design: SRAM columns at x = %s um, logic from x = %.2f um" $column_x $logic_x]

# Keep logic out of the pin channels
# Soft blockages leave room for the buffers on the SRAM inputs, which
# legalization may still put there.
set ring_width 16.72
foreach x [lrange $column_x 0 1] {
  set channel_x0 [expr {$x + $ring_width}]
  set channel_x1 [expr {$x + $column_pitch}]
  create_blockage -region [list $channel_x0 $margin $channel_x1 [expr {$margin + 84.0 + $sram_gap}]] -soft
}

# Insert taps and end caps
# The macros sit flush with the core edge, so no short row is left beside
# them without a tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.54 \
  -halo_width_y 0.27

# Report utilization
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization [expr {100.0 * $used_area / ($core_width * $core_height)}]
puts [format "$design: cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $utilization]

# Place pins
source [file join $root flow $level pins.tcl]

write_db $build/2_floorplan.odb
puts "$design: wrote $build/2_floorplan.odb"
