# Clock tree targets

set block [ord::get_db_block]
if {$block == "NULL"} {
  puts "FAIL database: none loaded, give it as openroad -exit -no_init -db DATABASE scripts/targets/clock_tree.tcl"
  exit 1
}
set level [$block getName]
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$root/build/$level/6_final.spef"}]
set failures {}
puts "targets clock_tree: $level at $corner"
if {$level ni {qbank qcache} || $corner ni {SS FF}} {
  puts "FAIL level: no targets for $level at corner $corner"
  exit 1
}

proc check {name passed figure} {
  global failures
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    lappend failures $name
  }
}

proc verdict {} {
  global failures level corner
  if {![llength $failures]} {
    puts "targets clock_tree $level $corner: PASS"
    exit 0
  }
  puts "targets clock_tree $level $corner: FAIL [join $failures {, }]"
  exit 1
}

# Read Liberty for one corner
source $root/flow/$level/config.tcl
suppress_message STA 1212
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set libs {}
set missing {}
foreach flavour {L R SL} {
  dict for {group date} $liberty_dates {
    set pattern asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib*
    set found [glob -nocomplain $platform/lib/NLDM/$pattern]
    if {[llength $found] == 1} {
      lappend libs $found
    } else {
      lappend missing $pattern
    }
  }
}
foreach lib [concat $macro_libs $block_libs] {
  if {[file exists $lib]} {
    lappend libs $lib
  } else {
    lappend missing $lib
  }
}
check liberty [expr {![llength $missing]}] "[llength $libs] files read[expr {[llength $missing] ? ", missing $missing" : ""}]"
if {[llength $missing]} {
  verdict
}
foreach lib $libs {
  read_liberty $lib
}

# Read constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc

# Read the parasitics
# SPEF=global_route estimates them from the global route, for a database
# that has not been extracted yet.
if {$spef == "global_route"} {
  source $root/flow/common/parasitics.tcl
  estimate_parasitics -global_routing
  puts "INFO parasitics: estimated from the global route"
} elseif {[file exists $spef]} {
  read_spef $spef
  puts "INFO parasitics: $spef"
} else {
  check parasitics 0 "$spef not found"
  verdict
}

# Take the derates off
# Latency and skew are nominal figures. The early and late arrivals at a pin
# still differ by their minimum and maximum slews.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Read the banks' insertion delay
# A bank stands for its registers through the latency in its view, as the
# top's tree builder balanced it.
set bank_latency 0.0
if {$level == "qcache"} {
  set view [lindex $block_libs 0]
  set channel [open $view]
  set text [read $channel]
  close $channel
  set parsed [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> bank_latency]
  check bank_view $parsed [format "%s, latency from clk to the latest register %.1f ps" [file tail $view] $bank_latency]
  if {!$parsed} {
    verdict
  }
}

# Find the sinks
# Every register and macro clock pin is a sink, and a clock gate is not.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set sinks [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {$master in $macro_masters ? $master : "register"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$kind == "qbank"} {
    puts [format "INFO %s: %.1f ps, its latest register %.1f ps later" $name $late $bank_latency]
    set early [expr {$early + $bank_latency}]
    set late [expr {$late + $bank_latency}]
  }
  foreach clock $clocks {
    dict lappend sinks [get_name $clock] [list $name $kind $early $late]
  }
}
if {$unclocked} {
  puts "INFO sinks: $unclocked register clock pins reached by no clock"
}
check clocks [expr {[dict size $sinks] > 0}] "[dict size $sinks] clocks reach sinks: [dict keys $sinks]"

# Report the arrivals along the banks' trunk and the register tree's root
# These are the parts of the top's latency that its tree stage sets.
if {$level == "qcache"} {
  set stops {}
  foreach inst [$block getInsts] {
    if {[regexp {^(bank_clock_(root|trunk|west|east)|register_clock_delay_[0-9]+)$} [$inst getName]]} {
      lappend stops [$inst getName]
    }
  }
  foreach name [lsort -dictionary $stops] {
    puts [format "INFO trunk %s input %.1f ps" $name [get_property [get_pins $name/A] arrival_max_rise]]
  }
}

# Measure each clock
# Limits are 10% of the core_clk period for skew, and 30% in the partition
# and 50% at the top for insertion.
set skew_limit 111.0
set insertion_limit [expr {$level == "qbank" ? 333.0 : 556.0}]
dict for {clock members} $sinks {
  set kinds [dict create]
  set latest [dict create]
  set earliest [dict create]
  set sums [dict create]
  foreach member $members {
    lassign $member - kind early late
    dict incr kinds $kind
    if {![dict exists $latest $kind] || $late > [dict get $latest $kind]} {
      dict set latest $kind $late
    }
    if {![dict exists $earliest $kind] || $early < [dict get $earliest $kind]} {
      dict set earliest $kind $early
    }
    dict set sums $kind [expr {([dict exists $sums $kind] ? [dict get $sums $kind] : 0.0) + $late}]
  }
  lassign [lindex [lsort -real -index 2 $members] 0] first_pin - first_time
  lassign [lindex [lsort -real -index 3 $members] end] last_pin - - last_time
  puts "INFO $clock sinks: [join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]"
  puts [format "INFO %s earliest %.1f ps at %s, latest %.1f ps at %s" $clock $first_time $first_pin $last_time $last_pin]
  dict for {kind late} $latest {
    puts [format "INFO %s %s latest %.1f ps" $clock $kind $late]
  }
  dict for {kind late} $latest {
    puts [format "INFO %s %s earliest %.1f ps, mean %.1f ps, latest %.1f ps" $clock $kind [dict get $earliest $kind] \
      [expr {[dict get $sums $kind] / [dict get $kinds $kind]}] $late]
  }
  if {![get_property [get_clocks $clock] is_propagated]} {
    check "propagated $clock" 0 "$clock is ideal"
    continue
  }
  check "insertion $clock" [expr {$last_time <= $insertion_limit}] \
    [format "%.1f ps at %s, at most %.0f" $last_time $corner $insertion_limit]
  check "skew $clock" [expr {$last_time - $first_time <= $skew_limit}] \
    [format "%.1f ps at %s over %d sinks, at most %.0f" [expr {$last_time - $first_time}] $corner [llength $members] $skew_limit]
}

verdict
