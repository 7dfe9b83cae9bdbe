# Top clock trees and timing repair
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level qcache
set corner SS
set build $root/build/$level
source $root/flow/$level/config.tcl
read_db $build/5_scan.odb
suppress_message STA 1212
suppress_message STA 1111
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
source $root/flow/$level/corners.tcl

# Read constraints with scan enable free
# Shift paths are then timed at the functional period, so that hold repair
# covers the scan inputs and every scan hop.
set ::leave_scan_enable_free 1
read_sdc $sdc
source $root/flow/common/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}

# Take the macro clock pins off core_clk
# On one net with the flops, the tree builder clocked the tables up to 1 ns
# late and the banks far off the flops. The tables and the sensor are hung
# on the register tree afterwards, and the banks get a trunk of their own.
set clock_net [$block findNet core_clk]
set hung_pins {}
set bank_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] == "qbank"} {
    lappend bank_pins $iterm
  } else {
    lappend hung_pins $iterm
  }
}
foreach iterm [concat $hung_pins $bank_pins] {
  $iterm disconnect
}
puts "$design: [llength $hung_pins] table and sensor and [llength $bank_pins] bank clock pins taken off core_clk"

# Build the register trees
# core_clk reaches the top's flops and clock gates, and ahb_clk the AHB
# slave alone.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load
puts "$design: trees built after [expr {[clock seconds] - $start}] s"

# Find the leaf nets of the ungated core_clk tree
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc tree_root {net} {
  while {[set driver [driver_of $net]] != ""} {
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [tree_root $net] == "core_clk"} {
    lappend leaf_nets $net
  }
}
puts "$design: [llength $leaf_nets] leaf nets on the ungated core_clk tree"

# Hang each table and sensor clock pin on the nearest leaf
foreach iterm $hung_pins {
  set pin_box [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach net $leaf_nets {
    lassign [[driver_of $net] getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "%s: %s/%s hung on %s, %.1f um from its driver" $design \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Read constraints again with the tree built
# The port budgets then count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# Feed the banks from a trunk of their own
# The banks' pins lie at the spine edges near the die centre, so one buffer
# below the clock port drives a buffer at the centre, which drives one buffer
# between the north and south bank pins on each side.
proc place_buffer {name input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}
proc pin_center {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / double($dbu) - 4.0}]
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set root_net [place_buffer bank_clock_root $clock_net $port_x $port_y]
set trunk_net [place_buffer bank_clock_trunk $root_net $center_x [expr {$center_y + 26.0}]]
foreach side {west east} {
  set side_pins {}
  set xs {}
  set ys {}
  foreach iterm $bank_pins {
    lassign [pin_center $iterm] x y
    if {($side == "west") == ($x < $center_x)} {
      lappend side_pins $iterm
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set x [expr {$side == "west" ? $x + 3.0 : $x - 3.0}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set side_net [place_buffer bank_clock_$side $trunk_net $x $y]
  foreach iterm $side_pins {
    $iterm connect $side_net
  }
}
detailed_placement
estimate_parasitics -placement

# Balance the banks against the register tree
# A bank's flops should see the clock at the mean arrival of the top's
# flops, so its pin is due the bank's insertion delay, taken from its view,
# ahead of that. Where the trunk cannot be that early, delay buffers at the
# register tree's root hold the top's flops back instead. Where a pin is
# early, delay buffers at the pin make it up.
proc bank_insertion {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value
  return $value
}
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  return [sta::time_sta_ui [dict get $arrivals core_clk SS]]
}
proc bank_lateness {bank_pins insertion} {
  set total 0.0
  foreach iterm $bank_pins {
    set total [expr {$total + [pin_arrival [[$iterm getInst] getName]/clk]}]
  }
  return [expr {$total / [llength $bank_pins] + $insertion - [mean_clock_arrival core_clk SS]}]
}
set insertion [bank_insertion $bank_views/qbank_ss.lib]

# Refuse a fast view that carries the slow insertion
# A view written with both corners loaded gets the slow clock tree at the
# fast corner too, which hides nothing at setup but asks for over 100 ps of
# false hold at every bank input.
set fast_insertion [bank_insertion $bank_views/qbank_ff.lib]
if {$fast_insertion >= $insertion} {
  error [format "%s: the bank's fast view has %.1f ps of insertion, not less than the slow view's %.1f ps" \
    $design $fast_insertion $insertion]
}
puts [format "%s: bank insertion %.1f ps at SS and %.1f ps at FF" $design $insertion $fast_insertion]
set lateness [bank_lateness $bank_pins $insertion]
puts [format "%s: bank insertion %.1f ps, banks %.1f ps after the register tree" $design $insertion $lateness]

# Hold the register tree back
set register_roots [lmap iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] == "bank_clock_root"} continue
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]
lassign [[$block findInst bank_clock_root] getLocation] root_x root_y
set count 0
while {$lateness > 15.0 && $count < 30} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $register_roots] \
    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu) - 2.0}]] \
    -buffer_name register_clock_delay_$count
  estimate_parasitics -placement
  set lateness [bank_lateness $bank_pins $insertion]
  incr count
}
puts [format "%s: %d delay buffers at the register root, banks %.1f ps after the register tree" $design $count $lateness]

# Make up early bank pins
proc make_up_banks {bank_pins insertion prefix} {
  global design
  set bank_target [expr {[mean_clock_arrival core_clk SS] - $insertion}]
  foreach iterm $bank_pins {
    set name [[$iterm getInst] getName]/clk
    set count 0
    while {$bank_target - [pin_arrival $name] > 15.0 && $count < 20} {
      lassign [pin_center $iterm] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name] \
        -location [list $x $y] -buffer_name [[$iterm getInst] getName]_${prefix}_$count
      estimate_parasitics -placement
      incr count
    }
    puts [format "%s: %s arrives at %.1f ps against %.1f ps after %d delay buffers" $design $name \
      [pin_arrival $name] $bank_target $count]
  }
}
make_up_banks $bank_pins $insertion clock_delay
detailed_placement
estimate_parasitics -placement

# Report the trees
# The internal latency is the banks' insertion delay from their views, so
# the skew between the top's flops and the banks' own flops shows here.
set report $build/reports/cts_tree.txt
report_clock_latency -include_internal_latency > $report
report_clock_skew -setup -include_internal_latency >> $report
report_clock_skew -hold -include_internal_latency >> $report
report_clock_latency -include_internal_latency

# Repair slew and capacitance
repair_design
detailed_placement
estimate_parasitics -placement
puts "$design: repair_design done after [expr {[clock seconds] - $start}] s"

# Balance the branches of the register tree
# See branches.tcl. The window is 80 ps on placement estimates: 60 ps put in
# 106 delay buffers and cost 36 ps of setup at global route (run r19), 80 ps
# put in 11 (run r18).
source $root/flow/qcache/branches.tcl
set delayed [balance_branches 80.0 4 branch_clock_delay {} {estimate_parasitics -placement}]
puts "$design: $delayed branch delay buffers"
detailed_placement
estimate_parasitics -placement
make_up_banks $bank_pins $insertion branch_delay
detailed_placement
estimate_parasitics -placement
puts "$design: branches balanced after [expr {[clock seconds] - $start}] s"

# Repair setup at the slow corner
# Scan enable is held off for setup, or its shift paths at the functional
# period would take the repair. It is freed again for hold.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 50
puts "$design: setup repair done after [expr {[clock seconds] - $start}] s"

# Repair hold at the fast corner
# The HB delay cells are freed for hold.
unset_case_analysis [get_ports scan_en]
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin $hold_margin -setup_margin 10 -max_buffer_percent 30
set_dont_use {HB*xp67_ASAP7*}
set_case_analysis 0 [get_ports scan_en]
puts "$design: hold repair done after [expr {[clock seconds] - $start}] s"

# Repair setup again, keeping the hold buffers
# Hold repair put delay cells on nets that the AHB read multiplexer shares
# with short register paths, which cost that path over 100 ps. Setup repair
# then resizes them, and a last hold pass mends what that undoes.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 50 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin $hold_margin -setup_margin 10 -max_buffer_percent 30
set_dont_use {HB*xp67_ASAP7*}
set_case_analysis 0 [get_ports scan_en]
puts "$design: setup and hold repaired again after [expr {[clock seconds] - $start}] s"

# Count the hold buffers by what they feed
# A buffer counts toward the first load at the end of its chain.
proc chain_load {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match hold* [$load getName]]} {
      return [chain_load $load]
    }
    set master [$load getMaster]
    if {[$master isBlock]} {
      return [$master getName]
    }
    return [expr {[[$iterm getMTerm] getName] == "SI" ? "scan input" : "other"}]
  }
  return "other"
}
set hold_loads [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr hold_loads [chain_load $inst]
  }
}
puts "$design: hold buffers by load: $hold_loads"

# Legalize
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# Report functional timing
set report $build/reports/cts_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
set setup_wns [sta::worst_slack -scene SS -max]
set setup_tns [sta::total_negative_slack -scene SS -max]
set hold_wns [sta::worst_slack -scene FF -min]
set hold_tns [sta::total_negative_slack -scene FF -min]
set summary [format "%s after tree: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF, %d s" \
  $design $setup_wns $setup_tns $hold_wns $hold_tns [expr {[clock seconds] - $start}]]
set channel [open $build/reports/cts_summary.txt w]
puts $channel $summary
close $channel
puts $summary

write_db $build/5_cts.odb
puts "$design: wrote $build/5_cts.odb"
