# Bank abstract views
source [file join [file dirname [info script]] .. common setup.tcl]
# Read the stitched placement, so that the scan outputs have arcs for the top
# These views let the top be synthesized and checked before the partition is
# routed. The top's layout uses the views from the routed partition.
read_db $build/5_scan.odb
set views $build/abstract
file mkdir $views

# Read constraints without driving cells
# write_timing_model counts a port's driving cell into every arc, about 25 ps,
# which the top would then count twice.
set ::writing_timing_views 1
read_sdc $sdc
source [file join $root flow common parasitics.tcl]
estimate_parasitics -placement

# Write the physical view once, from the slow session
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "$design: wrote $views/$design.lef"
}

# Write the timing view of this corner
set view $views/${design}_[string tolower $corner].lib
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $view
puts "$design: wrote $view"
