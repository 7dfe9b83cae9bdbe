# Top floorplan
source [file join [file dirname [info script]] .. common setup.tcl]

read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros by master
set banks {}
set tables {}
set sensors {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    qbank { lappend banks $inst }
    fakeram7_2048x39 { lappend tables $inst }
    droop_sensor { lappend sensors $inst }
  }
}
if {[llength $banks] != 4 || [llength $tables] != 2 || [llength $sensors] != 1} {
  error "expected 4 banks, 2 tables and 1 sensor, found [llength $banks], [llength $tables], [llength $sensors]"
}
set sensor [lindex $sensors 0]
proc size_um {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [size_um [lindex $banks 0]] bank_width bank_height
lassign [size_um [lindex $tables 0]] table_width table_height
lassign [size_um $sensor] sensor_width sensor_height

# Size the die
# Two bank rows with a buffer channel between them set the height. The spine
# between the west and east banks holds both tables with their pin channels,
# the crossbars and the sensor.
set site_width 0.054
set row_height 0.27
# Banks stand at multiples of 2.16 um in y, which keeps each orientation's
# rows and M4 pins on the top's grids, so the core starts 2.16 um up.
set margin 1.08
set bottom_margin 2.16
set bank_grid 2.16
set channel [expr {round($bank_channel / $bank_grid) * $bank_grid}]
set core_height [expr {2 * $bank_height + $channel}]
set die_height [expr {$core_height + 2 * $bottom_margin}]

# Widen the spine to the die aspect
# The spine takes whatever width the banks leave, which also sets the top
# logic's density.
set spine_width [expr {$die_aspect * $die_height - 2 * $bank_width - 2 * $margin}]
set spine [expr {round($spine_width / $site_width) * $site_width}]
set core_width [expr {2 * $bank_width + $spine}]
set die_width [expr {$core_width + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $bottom_margin [expr {$margin + $core_width}] [expr {$bottom_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "$design: die %.3f x %.3f um (aspect %.2f), spine %.3f um, bank channel %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $spine $channel]

# Place the banks
# Every bank keeps its pins on the spine edge nearest the die centre, so the
# four copies are the one layout mirrored: u_bank0 NW as drawn, u_bank1 NE
# about y, u_bank2 SW about x and u_bank3 SE both.
set west_x $margin
set east_x [expr {$margin + $bank_width + $spine}]
set south_y $bottom_margin
set north_y [expr {$bottom_margin + $bank_height + $channel}]
set bank_places [dict create \
  u_bank0 [list $west_x $north_y R0] \
  u_bank1 [list $east_x $north_y MY] \
  u_bank2 [list $west_x $south_y MX] \
  u_bank3 [list $east_x $south_y R180]]
foreach inst $banks {
  lassign [dict get $bank_places [$inst getName]] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Place the handle tables
# Each table stands on its side of the spine with its top 5 um below the north
# edge and its pins toward the spine's centre. The 8 um channel between the
# table and the banks keeps the banks' pin edges open.
set table_y [expr {$die_height - 5.0 - $table_height}]
set table_x0 [expr {$west_x + $bank_width + $table_channel}]
set table_x1 [expr {$east_x - $table_channel - $table_width}]
place_macro -macro_name [[lindex $tables 0] getName] -location [list $table_x0 $table_y] -orientation MY
place_macro -macro_name [[lindex $tables 1] getName] -location [list $table_x1 $table_y] -orientation R0

# Place the sensor at the die centre
set sensor_x [expr {$die_width / 2 - $sensor_width / 2}]
set sensor_y [expr {$die_height / 2 - $sensor_height / 2}]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0
set sensor_box [$sensor getBBox]
set sensor_x0 [expr {[$sensor_box xMin] / double($dbu)}]
set sensor_y0 [expr {[$sensor_box yMin] / double($dbu)}]
set sensor_x1 [expr {[$sensor_box xMax] / double($dbu)}]
set sensor_y1 [expr {[$sensor_box yMax] / double($dbu)}]
foreach inst [concat $banks $tables $sensors] {
  set box [$inst getBBox]
  puts [format "$design: %-18s %-5s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Keep cells off the sensor's halo
# The rows are cut back to the halo before the taps go in, so that no tap or
# end cap lands inside it.
set halo 5.0
set halo_box [list [expr {$sensor_x0 - $halo}] [expr {$sensor_y0 - $halo}] \
  [expr {$sensor_x1 + $halo}] [expr {$sensor_y1 + $halo}]]
create_blockage -region $halo_box
lassign [lmap value $halo_box {expr {round($value * $dbu)}}] halo_x0 halo_y0 halo_x1 halo_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $halo_y0 || [$box yMin] >= $halo_y1 || [$box xMax] <= $halo_x0 || [$box xMin] >= $halo_x1} {
    continue
  }
  set site [$row getSite]
  set site_step [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {($halo_x0 - [$box xMin]) / $site_step}]
  set east_start [expr {[$box xMin] + int(ceil(double($halo_x1 - [$box xMin]) / $site_step)) * $site_step}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_step}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $site_step
  }
}

# Keep logic out of the channel between north and south banks
# Soft blockages leave the channel to buffers placed by repair.
foreach x [list $west_x $east_x] {
  create_blockage -soft -region [list $x [expr {$south_y + $bank_height}] \
    [expr {$x + $bank_width}] $north_y]
}

# Insert taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.54 \
  -halo_width_y 0.27

# Report utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "$design: cells and taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Place pins
source [file join $root flow $level pins.tcl]

write_db $build/2_floorplan.odb
puts "$design: wrote $build/2_floorplan.odb"
