# Bank trunk and tree balance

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

