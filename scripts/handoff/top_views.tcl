# Top views from the final layout
# Run once for each corner (CORNER = SS, TT or FF) with VIEWS set to the
# output folder. With several corners loaded, the fast view would get the
# slow clock-to-output and hide hold misses in the SoC.
set ::env(LEVEL) qcache
source [file join [file dirname [info script]] .. .. flow common setup.tcl]
set views $::env(VIEWS)
file mkdir $views
read_db $build/6_final.odb

# Read the constraints without the ports' driving cell
# write_timing_model would count the driver into every arc, which the SoC's
# own drivers then add again.
set sdc_copy $views/qcache_views_[string tolower $corner].sdc
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -glob $lines {set_driving_cell *}]
if {[llength $kept] != [llength $lines] - 1} {
  puts "top views: FAIL expected one set_driving_cell line in $sdc"
  exit 1
}
set channel [open $sdc_copy w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $sdc_copy
file delete $sdc_copy
read_spef $build/6_final.spef

# Write the abstract once, from the slow session
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/qcache.lef
  puts "top views: wrote $views/qcache.lef"
}

# Write the timing model of this corner
set view $views/qcache_[string tolower $corner].lib
write_timing_model -library_name qcache_[string tolower $corner] -cell_name qcache $view
puts "top views: wrote $view"
