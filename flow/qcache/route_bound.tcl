# Bounded detailed route
# Run the common route script on the first passes' database, with the router
# held to six passes. On nets that are routed already the router's passes 0
# to 2 only look for markers, and its repair passes follow. In build f03
# passes 3 to 5 took the top from 2,629 markers to 19, in 38, 22 and 28
# minutes. The later passes work on a few tiles, mostly on one thread, and a
# last marker can stay through all of them (build f02: one M3 spacing marker
# from pass 7 to pass 19). The fix stage reroutes the nets at the markers
# left, with every other net held.
rename detailed_route detailed_route_unbounded
proc detailed_route {args} {
  # Keep a database after each pass
  # A stage that is stopped can go on from the newest of these, named by
  # ROUTE_RESUME on make's command line.
  set passes $::build/route_passes/[clock format [clock seconds] -format %Y%m%d_%H%M%S -gmt 1]
  file mkdir $passes
  detailed_route_debug -snapshot_dir $passes
  set_debug_level DRT snapshot 1
  detailed_route_unbounded {*}$args -droute_end_iter 5
}

rename read_db read_db_stage
proc read_db {path} {
  set first [string map {5_1_grt.odb 5_2_first.odb} $path]
  if {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME) != ""} {
    set first [file normalize $::env(ROUTE_RESUME)]
    puts "qcache: going on from $first"
  }
  read_db_stage $first
}

source [file join [file dirname [info script]] .. common route.tcl]
