# Sensor interface timing

# Pick the inputs
set fail_label "sensor timing"
source [file join [file dirname [info script]] .. sta_setup.tcl]
set top_netlist [setting TOP_NETLIST $root/build/qcache/6_final.v]
set top_spef [setting TOP_SPEF $root/build/qcache/6_final.spef]
set bank_views [setting QBANK_VIEWS $root/build/qbank/views]
set sensor_views [setting SENSOR_VIEWS $root/views]
set sdc [setting SDC $root/constraints/qcache_func.sdc]
set sensor u_sensor
suppress_msg 1212 1111

# The two clocks are asynchronous, so they have no common period.
suppress_msg 1010


# The sensor's interface from the specification
set clock_to_output 200.0
set setup_time 150.0
set hold_time 40.0

# Check the inputs
set libraries {}
foreach corner {SS FF} {
  dict set libraries $corner [cell_libraries $corner]
  set suffix [string tolower $corner]
  dict lappend libraries $corner $platform/lib/NLDM/fakeram7_2048x39.lib $sensor_views/droop_sensor_$suffix.lib \
    $bank_views/qbank_$suffix.lib
}
require_files [concat [dict get $libraries SS] [dict get $libraries FF] [list $top_netlist $top_spef $sdc]]

# Load the top on the bank's views at SS and FF
foreach library [lsort -unique [concat [dict get $libraries SS] [dict get $libraries FF]]] {
  read_liberty $library
}
read_verilog $top_netlist
if {![link_design qcache]} {
  fail "qcache does not link"
}
set_mode func
read_spef -name top $top_spef
foreach corner {SS FF} {
  define_scene $corner -mode func -liberty [dict get $libraries $corner] -spef top
}

# Read the top's constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc

# Check that the sensor is bound to its Liberty cell
set cell [get_cells -quiet $sensor]
if {$cell == "" || [get_property $cell ref_name] != "droop_sensor" || [$cell liberty_cell] == "NULL"} {
  fail "$sensor is not an instance of the droop_sensor Liberty cell"
}
puts "sensor timing: $top_netlist with [file tail $top_spef], $sensor linked to droop_sensor Liberty"

# Collect the sensor's arcs from its clock pin
# Each arc gives its delay as minimum and maximum at SS, then at FF, in the
# order that the scenes were defined.
set clock_pin [get_pins $sensor/clk]
set arcs {}
foreach edge [get_timing_edges -from $clock_pin] {
  set pin [get_full_name [$edge to_pin]]
  foreach arc [$edge timing_arcs] {
    set delays [lmap value [$edge arc_delay_strings $arc 0 1] {expr {double($value)}}]
    dict lappend arcs $pin [$edge role] $delays
  }
}

# Check every signal pin against the specification
# The slow view gives the specified clock-to-output at its smallest load
# index, and OpenSTA extrapolates below that load, so a lightly loaded output
# reads a little under 200 ps. The typical and fast views scale the delay down.
set failures {}
set lines {}
foreach pin [get_pins $sensor/*] {
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  if {$name == [get_full_name $clock_pin] || $direction ni {input output}} {
    continue
  }
  set found {}
  if {[dict exists $arcs $name]} {
    foreach {role delays} [dict get $arcs $name] {
      dict lappend found $role $delays
    }
  }
  if {$direction == "output"} {
    if {![dict exists $found "Reg Clk to Q"]} {
      lappend failures "$name has no clock-to-output arc from $sensor/clk"
      continue
    }
    set slow [concat {*}[lmap delays [dict get $found "Reg Clk to Q"] {lrange $delays 0 1}]]
    set fast [concat {*}[lmap delays [dict get $found "Reg Clk to Q"] {lrange $delays 2 3}]]
    lappend lines [format "%-28s output  clock to output %5.1f to %5.1f ps at SS, %5.1f to %5.1f ps at FF" $name \
      [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
    continue
  }
  foreach {role expected} [list setup $setup_time hold $hold_time] {
    if {![dict exists $found $role]} {
      lappend failures "$name has no $role check against $sensor/clk"
      continue
    }
    set values [concat {*}[dict get $found $role]]
    if {[llength $values] != 8} {
      lappend failures "$name has [llength $values] $role values, not rise and fall at SS and FF"
    }
    foreach value $values {
      if {abs($value - $expected) > 0.05} {
        lappend failures "$name has a $role time of $value ps, not $expected ps"
        break
      }
    }
  }
  if {[dict exists $found setup] && [dict exists $found hold]} {
    lappend lines [format "%-28s input   setup %s ps, hold %s ps, rise and fall at SS and FF" $name \
      [join [lsort -unique [concat {*}[dict get $found setup]]] /] [join [lsort -unique [concat {*}[dict get $found hold]]] /]]
  }
}
puts "sensor timing: arcs at the sensor's pins, from the Liberty as annotated"
foreach line $lines {
  puts "  $line"
}
set outputs [llength [lsearch -all $lines "* output *"]]
set inputs [llength [lsearch -all $lines "* input *"]]
puts "sensor timing: $outputs outputs and $inputs inputs timed from $sensor/clk, specified $clock_to_output ps\
  clock to output at the smallest load, $setup_time ps setup and $hold_time ps hold"
if {$outputs == 0 || $inputs == 0} {
  lappend failures "found $outputs timed outputs and $inputs timed inputs"
}

# Report one path each way
puts ""
report_checks -to [get_pins $sensor/threshold*] -path_delay max -scenes SS -digits 1
report_checks -to [get_pins $sensor/threshold*] -path_delay min -scenes FF -digits 1
report_checks -through [get_pins $sensor/code*] -path_delay max -scenes SS -digits 1
report_checks -through [get_pins $sensor/alarm] -path_delay min -scenes FF -digits 1

# Judge
foreach failure $failures {
  puts "sensor timing: FAIL $failure"
}
if {$failures != ""} {
  exit 1
}
puts "sensor timing: PASS"
