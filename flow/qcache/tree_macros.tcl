# Top macros on the register tree

# Part the banks from the tables and the sensor
# The tables and the sensor are hung on the register tree, and the banks get
# a trunk of their own.
set hung_pins {}
set bank_pins {}
foreach iterm $macro_clock_pins {
  if {[[[$iterm getInst] getMaster] getName] == "qbank"} {
    lappend bank_pins $iterm
  } else {
    lappend hung_pins $iterm
  }
}
puts "$design: [llength $hung_pins] table and sensor and [llength $bank_pins] bank clock pins"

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

