# Clock tree and timing repair
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $root/build/$level
source $root/flow/$level/config.tcl
read_db $build/5_scan.odb
suppress_message STA 1212
suppress_message STA 1111
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# Read Liberty for the slow and fast corners
# The SRAMs have a typical view only, which serves both corners.
define_corners SS FF
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner {SS FF} {
  foreach flavour {L R SL} {
    dict for {group date} $liberty_dates {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib*]
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

# Read constraints with scan enable free
# Shift paths are then timed at the functional period, so that hold repair
# covers the scan inputs and every flop-to-flop scan hop.
set ::leave_scan_enable_free 1
read_sdc $sdc
source $root/flow/common/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}

# Take the SRAM clock pins off the clock net
# The tree builder would put them on a macro tree of their own, clocked well
# before the flops, so they are hung on the register tree afterwards.
set clock_net [$block findNet clk]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
puts "$design: [llength $sram_clock_pins] SRAM clock pins taken off clk"

# Build the tree
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load
puts "$design: tree built after [expr {[clock seconds] - $start}] s"

# Find the leaf nets of the ungated tree
# A leaf net is driven by a tree buffer and loads flops. It belongs to the
# ungated tree when its buffers lead back to the clk port and not to a gate.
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
  if {$flops > 0 && [tree_root $net] == "clk"} {
    lappend leaf_nets $net
  }
}
puts "$design: [llength $leaf_nets] leaf nets on the ungated tree"

# Hang each SRAM on the register tree
# Each SRAM gets a buffer of its own beside its clock pins, fed from the net
# two levels above the nearest leaf. With its own buffer and the long wire
# into the SRAM column it then arrives with the flops or a little before,
# which the SRAM's read paths and 50 ps input hold both want. The SRAMs are
# taken in name order, so that each buffer's name goes to the same SRAM in
# every run.
set sram_buffer_index 0
foreach name [lsort -unique [lmap iterm $sram_clock_pins {[$iterm getInst] getName}]] {
  set inst [$block findInst $name]
  set pins [lmap iterm $sram_clock_pins {
    if {[$iterm getInst] != $inst} continue
    set iterm
  }]
  set pin_box [[lindex $pins 0] getBBox]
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
  set branch [[[driver_of $best] findITerm A] getNet]
  set branch [[[driver_of $branch] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_sram_$sram_buffer_index]
  set sram_net [odb::dbNet_create $block clknet_sram_$sram_buffer_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $sram_net
  foreach iterm $pins {
    $iterm connect $sram_net
  }
  $buffer setLocation [expr {[$pin_box xMax] + $dbu}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr sram_buffer_index
  puts [format "%s: %s clocked by %s from %s, beside leaf %s" $design [$inst getName] \
    [$buffer getName] [$branch getName] [$best getName]]
}
detailed_placement

# Read constraints again with the tree built
# The port budgets then count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# Leave scan enable out of repair
# scan_en is a constant in both sign-off modes, and its buffer tree would
# otherwise be repaired against the functional period.
set_false_path -from [get_ports scan_en]

# Report the tree
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clock core_clk
set report $build/reports/cts_tree.txt
report_clock_skew -setup > $report
report_clock_skew -hold >> $report

# Repair slew and capacitance
# This buffers scan_en, which case analysis hid from repair during placement.
repair_design
detailed_placement
estimate_parasitics -placement
puts "$design: repair_design done after [expr {[clock seconds] - $start}] s"

# Repair setup at the slow corner
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 50
puts "$design: setup repair done after [expr {[clock seconds] - $start}] s"

# Repair hold at the fast corner
# The HB delay cells are freed for hold. The 8 ps margin covers the 4 to 6 ps
# by which flat timing reads hold inside a partition worse than the partition
# alone. A 15 ps margin put a buffer on nearly every shift hop (2,426 in all).
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 8 -max_buffer_percent 30
set_dont_use {HB*xp67_ASAP7*}
puts "$design: hold repair done after [expr {[clock seconds] - $start}] s"

# Legalize
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# Report timing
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
