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
source $root/flow/common/corners.tcl

# Read constraints with scan enable free
# Shift paths are then timed at the functional period, so that hold repair
# covers the scan inputs and every scan hop.
set ::leave_scan_enable_free 1
read_sdc $sdc
source $root/flow/common/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}

# Take the macro clock pins off the clock net
# The tree builder would put the macros on a tree of their own, clocked far
# from the flops, so they are hung on the register tree afterwards.
set clock_net [$block findNet $clock_port]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "$design: [llength $macro_clock_pins] macro clock pins taken off $clock_port"

# Build the tree
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load
puts "$design: tree built after [expr {[clock seconds] - $start}] s"

# Find the leaf nets of the ungated tree
# A leaf net is driven by a tree buffer and loads flops. It belongs to the
# ungated tree when its buffers lead back to the clock port and not to a gate.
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
  if {$flops > 0 && [tree_root $net] == $clock_port} {
    lappend leaf_nets $net
  }
}
puts "$design: [llength $leaf_nets] leaf nets on the ungated tree"

# Hang the macros on the register tree
source $root/flow/$level/tree_macros.tcl

# Read constraints again with the tree built
# The port budgets then count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# Leave scan enable out of repair
# Where it is not held by case analysis in repair, scan_en is a constant in
# both sign-off modes, and its buffer tree would otherwise be repaired
# against the functional period.
if {!$scan_enable_held} {
  set_false_path -from [get_ports scan_en]
}

# Balance the tree and repair slew and capacitance
source $root/flow/$level/tree_balance.tcl

# Repair setup at the slow corner
# Where scan enable is free in repair, it is held off for setup, or its
# shift paths at the functional period would take the repair. It is freed
# again for hold.
if {$scan_enable_held} {
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 50
puts "$design: setup repair done after [expr {[clock seconds] - $start}] s"

# Repair hold at the fast corner
# The HB delay cells are freed for hold.
if {$scan_enable_held} {
  unset_case_analysis [get_ports scan_en]
}
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin $hold_margin {*}$hold_setup_margin -max_buffer_percent 30
set_dont_use {HB*xp67_ASAP7*}
if {$scan_enable_held} {
  set_case_analysis 0 [get_ports scan_en]
}
puts "$design: hold repair done after [expr {[clock seconds] - $start}] s"

# Repair setup again, keeping the hold buffers
# Hold repair can put delay cells on nets that a long path shares with short
# ones. Setup repair then resizes them, and a last hold pass mends what that
# undoes.
if {$repair_rounds > 1} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 50 -skip_buffer_removal
  if {$scan_enable_held} {
    unset_case_analysis [get_ports scan_en]
  }
  unset_dont_use {HB*xp67_ASAP7*}
  repair_timing -hold -hold_margin $hold_margin {*}$hold_setup_margin -max_buffer_percent 30
  set_dont_use {HB*xp67_ASAP7*}
  if {$scan_enable_held} {
    set_case_analysis 0 [get_ports scan_en]
  }
  puts "$design: setup and hold repaired again after [expr {[clock seconds] - $start}] s"
}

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
if {![info exists mirroring] || $mirroring} {
  optimize_mirroring
}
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
