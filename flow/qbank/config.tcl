# Bank partition settings

# Design
set design qbank
set sram_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}
set macro_lefs [lmap master $sram_masters {file join $platform lef $master.lef}]
set macro_libs [lmap master $sram_masters {file join $platform lib NLDM $master.lib}]
set block_libs {}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/qbank_func.sdc"}]

# Synthesis
set synth_blackboxes $sram_masters
set synth_libs {}
set blackbox_parameters {}
set clock_period 1111

# Floorplan
# The outline is frozen at 420 rows by 1,634 sites (core 88.236 x 113.4 um),
# which the first synthesis sized for 56% utilization.
set row_count 420
set core_margin 1.08
set core_width 88.236
set target_utilization 0.56
set ring_channel 5.0
set pin_span {0.0 0.5}
set pin_layers {M4 M6}

# Placement
set place_density 0.60
set top_routing_layer M6
set supply_nets {VDD VSS}
