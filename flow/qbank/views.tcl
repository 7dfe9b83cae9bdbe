# Bank views from the routed database
source [file join [file dirname [info script]] .. common setup.tcl]
read_db $build/6_final.odb
file mkdir $build/views

# Read constraints without driving cells
# write_timing_model counts a port's driving cell into every arc, about 25 ps,
# which the top would then count twice.
set ::writing_timing_views 1
set ::clock_tree_built 1
read_sdc $sdc

# Read the extracted parasitics
read_spef $build/6_final.spef

# Write the physical view once, from the slow session
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  puts "$design: wrote $build/views/$design.lef"
}

# Write the timing view of this corner
set view $build/views/${design}_[string tolower $corner].lib
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $view
puts "$design: wrote $view"
