# Partition port budgets

# Pick the mode and inputs
set fail_label "budgets"
source [file join [file dirname [info script]] .. sta_setup.tcl]
set mode [setting MODE func]
set bank_netlist [setting BANK_NETLIST $root/build/qbank/6_final.v]
set bank_spef [setting BANK_SPEF $root/build/qbank/6_final.spef]
set sdc [setting SDC $root/constraints/qbank_$mode.sdc]
set out [setting OUT $root/build/handoff/budgets]
suppress_msg 198 1212 1111
puts "budgets: mode $mode"

if {$mode ni {func shift}} {
  fail "mode '$mode' is neither func nor shift"
}

# Check the inputs
set libraries {}
foreach corner {SS FF} {
  dict set libraries $corner [cell_libraries $corner]
  foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    dict lappend libraries $corner $platform/lib/NLDM/$master.lib
  }
}
require_files [concat [dict get $libraries SS] [dict get $libraries FF] [list $bank_netlist $bank_spef $sdc]]

# Load the final partition with its parasitics at SS and FF
foreach library [lsort -unique [concat [dict get $libraries SS] [dict get $libraries FF]]] {
  read_liberty $library
}
read_verilog $bank_netlist
if {![link_design qbank]} {
  fail "qbank does not link"
}
set_mode $mode
read_spef -name bank $bank_spef
foreach corner {SS FF} {
  define_scene $corner -mode $mode -liberty [dict get $libraries $corner] -spef bank
}

# Read the bank's constraints with the tree built
# Its budgets then count from the mean clock arrival at its registers.
set ::clock_tree_built 1
read_sdc $sdc
set chosen [array names ::clock_arrival::chosen core_clk,*]
if {[llength $chosen] != 1} {
  fail "the port budgets of core_clk have [llength $chosen] reference pins, not one"
}
set reference [lindex [split [lindex $chosen 0] ,] 1]
set mean_arrival {}
foreach corner {SS FF} {
  dict set mean_arrival $corner [format %.1f [mean_clock_arrival core_clk $corner]]
}
puts "budgets: mean core_clk arrival [dict get $mean_arrival SS] ps at SS and [dict get $mean_arrival FF] ps at FF, nearest register pin $reference"

# Read the constraints back port by port
# write_sdc gives every port its own resolved command, which a child
# interpreter evaluates with stand-ins that record each command.
set written [file join [setting TMPDIR /tmp] qbank_${mode}_[pid].sdc]
write_sdc -digits 1 -no_timestamp $written
set reader [interp create -safe]
foreach command {get_ports get_pins get_clocks get_lib_cells} {
  $reader eval [list proc $command {names} "return \[list $command {*}\$names\]"]
}
set recorded {}
proc record {args} {
  lappend ::recorded $args
}
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay \
  set_max_delay set_min_delay set_false_path set_multicycle_path} {
  interp alias $reader $command {} record $command
}
foreach command {current_design set_load set_driving_cell set_case_analysis set_timing_derate} {
  $reader eval [list proc $command {args} {}]
}
set channel [open $written]
set text [read $channel]
close $channel
if {[catch {$reader eval $text} message]} {
  fail "the constraints that write_sdc gave for $mode do not parse: $message"
}
interp delete $reader
file delete $written

proc option {words name} {
  set index [lsearch -exact $words $name]
  return [expr {$index < 0 ? "" : [lindex $words $index+1]}]
}

proc is_object {word} {
  return [expr {[lindex $word 0] in {get_ports get_pins get_clocks}}]
}

proc sdc_line {words} {
  return [join [lmap word $words {
    expr {[is_object $word] ? "\[[lindex $word 0] {[lrange $word 1 end]}\]" : $word}
  }] " "]
}

proc port_group {port} {
  regsub {\[\d+\]$} $port {} group
  return $group
}

# Sort the commands by port group
# A group is a bus or a single port, and every bit of a group must carry the
# same budget.
set clock_lines {}
set clock_ports {}
set budgets {}
set bounds {}
set period ""
foreach words $recorded {
  set command [lindex $words 0]
  switch $command {
    create_clock {
      set period [option $words -period]
      lappend clock_ports {*}[lrange [lindex $words end] 1 end]
      lappend clock_lines $words
    }
    set_clock_uncertainty - set_propagated_clock {
      lappend clock_lines $words
    }
    set_input_delay - set_output_delay {
      set delay [lindex $words 1]
      set clock [lindex [option $words -clock] 1]
      set sides [expr {"-min" in $words ? "min" : "-max" in $words ? "max" : "min max"}]
      foreach port [lrange [lindex $words end] 1 end] {
        foreach side $sides {
          dict set budgets [port_group $port] $command $side $port [list $clock $delay]
        }
      }
    }
    default {
      set from [option $words -from]
      if {[lindex $from 0] != "get_ports"} {
        fail "$mode holds a timing exception that starts at no port: [sdc_line $words]"
      }
      foreach port [lrange $from 1 end] {
        dict lappend bounds [port_group $port] $words
      }
    }
  }
}
if {$period == ""} {
  fail "the constraints of $mode define no clock"
}

# Check that every port but the clock has a budget or a bound
foreach port [get_ports *] {
  set name [get_full_name $port]
  set group [port_group $name]
  set command [expr {[get_property $port direction] == "input" ? "set_input_delay" : "set_output_delay"}]
  if {$name in $clock_ports || [dict exists $bounds $group]} {
    continue
  }
  if {![dict exists $budgets $group $command max $name] || ![dict exists $budgets $group $command min $name]} {
    fail "port $name has neither a minimum and maximum delay nor a timing bound in $mode"
  }
}

# Write the table and the budget constraints
file mkdir $out
set table_file $out/qbank_budgets_$mode.csv
set sdc_file $out/qbank_budget_$mode.sdc
set table [open $table_file w]
puts $table "mode,port_group,bits,direction,clock,period_ps,top_max_ps,top_min_ps,bank_ps,reference_pin,mean_arrival_ss_ps,mean_arrival_ff_ps,bound"
set constraints [open $sdc_file w]
puts $constraints "# qbank port budgets, $mode mode"
puts $constraints "# Generated by scripts/handoff/budgets.tcl from [file tail $sdc] on the final layout of qbank;\
  regenerate rather than edit."
puts $constraints "# The top's share of each path counts from the mean core_clk arrival at the bank's registers,"
puts $constraints "# [dict get $mean_arrival SS] ps at SS and [dict get $mean_arrival FF] ps at FF, through the register clock pin nearest it."
puts $constraints ""
foreach words $clock_lines {
  puts $constraints [sdc_line $words]
}
puts $constraints ""

foreach group [lsort [dict keys $budgets]] {
  dict for {command sides} [dict get $budgets $group] {
    set values {}
    foreach side {max min} {
      set found [lsort -unique [dict values [dict get $sides $side]]]
      if {[llength $found] != 1} {
        fail "the bits of $group carry different $side delays in $mode: $found"
      }
      dict set values $side [lindex $found 0]
    }
    lassign [dict get $values max] clock top_max
    lassign [dict get $values min] clock top_min
    set bits [dict size [dict get $sides max]]
    set direction [expr {$command == "set_input_delay" ? "input" : "output"}]
    set bank_share [expr {$period - $top_max}]
    set bound [expr {[dict exists $bounds $group] ? [join [lmap words [dict get $bounds $group] {sdc_line $words}] "; "] : ""}]
    puts $table [join [list $mode $group $bits $direction $clock $period $top_max $top_min $bank_share $reference \
      [dict get $mean_arrival SS] [dict get $mean_arrival FF] "\"$bound\""] ,]
    set ports [expr {[dict exists [dict get $sides max] $group] ? $group : "$group\[*\]"}]
    foreach side {max min} {
      puts $constraints "$command -clock $clock -reference_pin \[get_pins {$reference}\] -$side [lindex [dict get $values $side] 1]\
        \[get_ports {$ports}\]"
    }
    puts [format "budgets: %s %s, width %d, %s, top %.1f ps max and %.1f ps min, bank %.1f ps" \
      $mode $group $bits $direction $top_max $top_min $bank_share]
  }
}

# Keep the timing bounds that start at ports
# A port with a bound and no delay, such as the reset, gets a row of its own.
puts $constraints ""
foreach group [lsort [dict keys $bounds]] {
  set lines [lmap words [dict get $bounds $group] {sdc_line $words}]
  foreach line $lines {
    puts $constraints $line
  }
  puts "budgets: $mode $group, bound [join $lines {; }]"
  if {[dict exists $budgets $group]} {
    continue
  }
  set ports [lsort -unique [concat {*}[lmap words [dict get $bounds $group] {lrange [option $words -from] 1 end}]]]
  set direction [get_property [get_ports [lindex $ports 0]] direction]
  puts $table [join [list $mode $group [llength $ports] $direction "" $period "" "" "" "" "" "" "\"[join $lines {; }]\""] ,]
}
close $table
close $constraints
puts "budgets: PASS, wrote $table_file and $sdc_file"
