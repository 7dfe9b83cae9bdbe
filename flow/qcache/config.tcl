# Top level settings

# Design
set design qcache
set table_master fakeram7_2048x39
set macro_lefs [list $platform/lef/$table_master.lef $root/views/droop_sensor.lef $root/build/qbank/views/qbank.lef]
set macro_libs [list $platform/lib/NLDM/$table_master.lib $root/views/droop_sensor_[string tolower $corner].lib]
set block_libs [list $root/build/qbank/views/qbank_[string tolower $corner].lib]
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
set spine_width 116.0
set bank_channel 10.8
set table_channel 8.0

# Placement
set place_density 0.60
set top_routing_layer M7
