# Bounded detailed route
# Run the common route script with the router held to ten passes. At the top
# a last marker can stay through every later pass (build f02: one M3 spacing
# marker from pass 7 to pass 19), and the router would go on to its 64th.
# The fix stage reroutes the nets at such a marker.
rename detailed_route detailed_route_unbounded
proc detailed_route {args} {
  detailed_route_unbounded {*}$args -droute_end_iter 10
}

source [file join [file dirname [info script]] .. common route.tcl]
