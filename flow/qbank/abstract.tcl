# Bank abstract views
source [file join [file dirname [info script]] .. common setup.tcl]
# Read the stitched placement, so that the scan outputs have arcs for the top
read_db $build/5_scan.odb
file mkdir $build/views

# Read constraints without driving cells
# write_timing_model counts a port's driving cell into every arc, about 25 ps,
# which the top would then count twice.
set ::writing_timing_views 1
read_sdc $sdc
source [file join $root flow common parasitics.tcl]
estimate_parasitics -placement

# Write the physical view once, from the slow session
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  puts "$design: wrote $build/views/$design.lef"
}

# Write the timing view of this corner
set view $build/views/${design}_[string tolower $corner].lib
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $view
puts "$design: wrote $view"
