# Bounded detailed route
# Run the common route script on the global route, with the router held to
# six passes. From scratch the top's passes 0 to 2 rip up and route every
# net, and passes 3 to 5 repair (build c01: 11,552, 2,071, 1,775, 142, 35
# and 0 markers). The later passes work on a few tiles, mostly on one
# thread, and a last marker can stay through all of them (build f02: one M3
# spacing marker from pass 7 to pass 19). The fix stage reroutes the nets at
# the markers left, and around them, with every other net held.
rename detailed_route detailed_route_unbounded
proc detailed_route {args} {
  # Keep a database after each pass
  # A stopped stage leaves them for the fix stage or, named by ROUTE_RESUME
  # on make's command line, for a stage that goes on from one. Read back,
  # a routed database shows more markers than the router counted, and the
  # router's first three passes on routed nets only look for markers
  # (build f03: 2,629 markers and 45 minutes each), so a resumed stage
  # costs those passes.
  set passes $::build/route_passes/[clock format [clock seconds] -format %Y%m%d_%H%M%S -gmt 1]
  file mkdir $passes
  detailed_route_debug -snapshot_dir $passes
  set_debug_level DRT snapshot 1
  detailed_route_unbounded {*}$args -droute_end_iter 5
}

rename read_db read_db_stage
proc read_db {path} {
  if {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME) != ""} {
    set path [file normalize $::env(ROUTE_RESUME)]
    puts "qcache: going on from $path"
  }
  read_db_stage $path
}

source [file join [file dirname [info script]] .. common route.tcl]
