# Scan chain stitching
source [file join [file dirname [info script]] setup.tcl]
read_db $build/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the scan flops
# The reset synchronizer's flops have no scan twin, so only SDFH cells are
# stitched. Every one of them is clocked from the clk port.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  $bterm getName
}]]
set chain_count [llength $scan_inputs]
set chain_length [expr {int(ceil([llength $flops] / double($chain_count)))}]
puts "$design: [llength $flops] scan flops in $chain_count chains of at most $chain_length"
if {$chain_length > 600} {
  error "$design: chains of $chain_length flops exceed 600"
}

# Split the flops into bands by height
# Each chain takes one band of equal count, starting with the lowest. The
# scan ports lie on the east edge, so a chain runs west along the lower half
# of its band and returns east along the upper half.
set by_height [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[$inst getLocation]}]]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $by_height [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -integer -increasing -index 1 [lrange $band $half end]]
  lappend chains [lmap entry [concat $outward $inward] {lindex $entry 0}]
}

# Stitch each chain
# SDFH has only QN, so each flop inverts and a chain of odd length returns the
# pattern inverted at scan_out.
set report [open $build/reports/scan_chains.txt w]
set used_drivers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set input_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous $input_net
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Drive the port from the last flop through its port buffer
  # Synthesis left each scan_out on a buffer from a tie cell. The buffer is
  # kept as the port's driver, fed from the chain's end and moved to the pin.
  set output [$block findBTerm scan_out\[$chain\]]
  set buffer ""
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer == "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "$design: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [$buffer findITerm A]
  lappend used_drivers [[$buffer_input getNet] getName]
  $buffer_input disconnect
  $buffer_input connect $previous
  set pin_box [$output getBBox]
  $buffer setLocation [expr {[$pin_box xMin] - 2 * $dbu}] [$pin_box yMin]

  set inverted [expr {[llength $members] % 2 ? "inverted" : "true"}]
  puts $report [format "chain %d scan_in\[%d\] scan_out\[%d\] %d flops %s first %s last %s" \
    $chain $chain $chain [llength $members] $inverted [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts "$design: chain $chain has [llength $members] flops, scan_out $inverted"
}
close $report

# Remove the tie cells left without loads
foreach net_name [lsort -unique $used_drivers] {
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    continue
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      puts "$design: removed [$tie getName], which fed only the scan ports"
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Legalize the moved port buffers
detailed_placement
check_placement

write_db $build/5_scan.odb
puts "$design: wrote $build/5_scan.odb"
