# Bank SRAMs on the register tree

# Hang each SRAM beside its clock pins
# Each SRAM gets a buffer of its own beside its clock pins, fed from the net
# two levels above the nearest leaf. With its own buffer and the long wire
# into the SRAM column it then arrives with the flops or a little before,
# which the SRAM's read paths and 50 ps input hold both want. The SRAMs are
# taken in name order, so that each buffer's name goes to the same SRAM in
# every run.
set sram_buffer_index 0
foreach name [lsort -unique [lmap iterm $macro_clock_pins {[$iterm getInst] getName}]] {
  set inst [$block findInst $name]
  set pins [lmap iterm $macro_clock_pins {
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

