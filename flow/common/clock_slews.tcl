# Clock pin slews at the typical corner
set ::env(CORNER) TT
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(CLOCK_SLEW_DB)
set ::clock_tree_built 1
read_sdc $sdc
if {$::env(CLOCK_SLEW_SPEF) != ""} {
  read_spef $::env(CLOCK_SLEW_SPEF)
} else {
  source $root/flow/common/parasitics.tcl
  set estimate $::env(CLOCK_SLEW_ESTIMATE)
  if {$estimate ni {placement global_routing}} {
    puts "$design: unknown parasitics estimate '$estimate'"
    exit 1
  }
  estimate_parasitics -$estimate
}
set limit $::env(CLOCK_SLEW_LIMIT)
set lines {}
set worst 0
set count 0
# Every register, clock gate and macro of this kit and of the partitions
# takes its clock on a pin named CLK or clk.
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  incr count
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
  }
  if {$slew > $limit} {
    # Database names, which the ECO session looks up again
    set iterm [sta::sta_to_db_pin $pin]
    lappend lines [list [[$iterm getNet] getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [format %.1f $slew]]
  }
}
if {$count == 0} {
  puts "$design: no clock pin found"
  exit 1
}
set channel [open $::env(CLOCK_SLEW_OUT) w]
foreach line $lines {
  puts $channel [join $line \t]
}
close $channel
puts [format "%s: %d of %d clock pins over %.0f ps at TT, worst %.1f ps" $design [llength $lines] $count $limit $worst]
