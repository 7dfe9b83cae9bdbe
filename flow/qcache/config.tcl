# Top level settings

# Design
set design qcache
set table_master fakeram7_2048x39
set bank_views [expr {[info exists ::env(QBANK_VIEWS)] ? [file normalize $::env(QBANK_VIEWS)] : "$root/build/qbank/views"}]
set macro_lefs [list $platform/lef/$table_master.lef $root/views/droop_sensor.lef $bank_views/qbank.lef]
set view_corner [string tolower [expr {[info exists corner] ? $corner : "SS"}]]
set macro_libs [list $platform/lib/NLDM/$table_master.lib $root/views/droop_sensor_$view_corner.lib]
set block_libs [list $bank_views/qbank_$view_corner.lib]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/qcache_func.sdc"}]
set supply_nets {VDD VSS VDD_SNS}

# Synthesis
set synth_blackboxes [list $table_master droop_sensor qbank]
# The banks are hardened at their default RESP_DEPTH, which slang writes onto
# each black-box instance, so the value is taken off again.
set blackbox_parameters {qbank RESP_DEPTH}
# The bank's SRAM wrappers are in the file list too, so their macros must be known.
set synth_libs [lmap master {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {file join $platform lib NLDM $master.lib}]
set clock_period 1111

# Floorplan
set die_aspect [expr {4.0 / 3.0}]
set bank_channel 10.8
set table_channel 8.0

# Placement
# At 60% the trees and repair took the densest 10 um bins of the top's logic
# to 76%. At 50% the logic spreads over more of the spine and those bins stay
# under 70% after the tree.
set place_density 0.50
set top_routing_layer M7

# Clock tree and routing
# Flat timing reads hold inside a level 4 to 6 ps worse than the level alone,
# so hold repair after the tree and at global route leaves 8 ps.
set hold_margin 8
