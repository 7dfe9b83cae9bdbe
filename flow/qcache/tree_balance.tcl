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
# The banks belong in the middle of the window into which branch balancing
# below lifts the early registers.
source $root/flow/qcache/bank_clock.tcl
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
report_bank_balance $bank_pins $insertion "after the trunk"

# Hold the register tree back
# Delay buffers at its root go in until the latest register is half a window
# after the banks' registers. The branch window is 60 ps, because global
# route adds about 30 ps to the registers' spread and balances no branch
# itself (its delay buffers in the address-space gates left an incremental
# route with overflow in runs c02 and c03).
set window 60.0
set register_roots [lmap iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] == "bank_clock_root"} continue
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]
lassign [[$block findInst bank_clock_root] getLocation] root_x root_y
set count 0
proc root_lateness {bank_pins insertion window} {
  lassign [register_spread] - - latest
  return [expr {[bank_sink $bank_pins $insertion] - ($latest - $window / 2)}]
}
while {[root_lateness $bank_pins $insertion $window] > 15.0 && $count < 30} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $register_roots] \
    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu) - 2.0}]] \
    -buffer_name register_clock_delay_$count
  estimate_parasitics -placement
  incr count
}
report_bank_balance $bank_pins $insertion "after $count delay buffers at the register root"

# Make up early bank pins
make_up_banks $bank_pins $insertion clock_delay {} {estimate_parasitics -placement}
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
source $root/flow/qcache/branches.tcl
set delayed [balance_branches $window 4 branch_clock_delay {} {estimate_parasitics -placement}]
puts "$design: $delayed branch delay buffers"
detailed_placement
estimate_parasitics -placement
make_up_banks $bank_pins $insertion branch_delay {} {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement
puts "$design: branches balanced after [expr {[clock seconds] - $start}] s"

