# Scan flop swap
source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/1_yosys.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each DFFHQN for the SDFH of the same drive and flavour. The reset
# synchronizers' DFFASRHQN flops have no scan twin and stay out of scan.
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  error "$design has no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable

  # Loop scan-in to the flop's own output until the chains are stitched
  [$scan_inst findITerm SI] connect $output
  incr swapped
}
puts "$design: swapped $swapped flops for scan flops"

# Count cells by kind and flavour
set counts [dict create total 0 SL 0 L 0 R 0 macro 0 flop 0 scan 0 clock_gate 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  dict incr counts total
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour
  dict incr counts $flavour
  if {[string match SDFH* $master_name]} { dict incr counts scan }
  if {[string match DFF* $master_name]} { dict incr counts flop }
  if {[string match ICG* $master_name]} { dict incr counts clock_gate }
}
set cells [expr {[dict get $counts total] - [dict get $counts macro]}]
set slvt_share [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
set channel [open $build/reports/synth_cells.txt w]
foreach {key value} $counts {
  puts $channel [format "%-12s %d" $key $value]
}
puts $channel [format "%-12s %.1f" slvt_pct $slvt_share]
close $channel
puts [format "%s: %d cells, %d macros, %d scan flops, %d other flops, %d clock gates, SLVT %.1f%%" \
  $design $cells [dict get $counts macro] [dict get $counts scan] [dict get $counts flop] \
  [dict get $counts clock_gate] $slvt_share]

write_verilog $build/1_synth.v
puts "$design: wrote $build/1_synth.v"
