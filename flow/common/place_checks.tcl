# Placement checks
# Each check adds to place_failures, and the stage fails once all have run.
set place_failures {}

# Check constraints
# An input without an input delay is left out, because asynchronous inputs
# are bounded by set_max_delay alone.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
if {[string trim $setup_messages] != ""} {
  lappend place_failures "check_setup reports unconstrained or unclocked logic"
}
if {[regexp -all {not found|no valid objects} $sdc_messages]} {
  lappend place_failures "the constraints name objects that do not exist"
}

# Check cell placement
utl::teeStringBegin
set placement_code [catch {check_placement -verbose} placement_error]
set placement_messages [utl::teeStringEnd]
if {$placement_code} {
  lappend place_failures "check_placement: $placement_error"
}

# Check macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![string match FIRM [$inst getPlacementStatus]] && ![string match LOCKED [$inst getPlacementStatus]]} {
    lappend place_failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend place_failures "macro $name lies outside the die"
  }
  set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend place_failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other == $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend place_failures "macros $name and [$other getName] overlap"
    }
  }
}

# Check supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend place_failures "$unconnected supply pins are unconnected"
}
foreach net $supply_nets {
  if {[catch {check_power_grid -net $net} grid_error]} {
    lappend place_failures "check_power_grid $net: $grid_error"
  }
}

# Report the verdict
set channel [open $build/reports/place_checks.txt w]
puts $channel "macros: [llength $macros]"
puts $channel "supply pins unconnected: $unconnected"
foreach failure $place_failures {
  puts $channel "FAIL $failure"
}
close $channel
if {[llength $place_failures]} {
  foreach failure $place_failures {
    puts "FAIL $failure"
  }
  error "$design: [llength $place_failures] placement checks failed"
}
puts "$design: placement checks passed"
