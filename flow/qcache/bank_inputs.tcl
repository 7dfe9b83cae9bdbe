# Bank inputs driven from close by

# List the bank inputs over a slew limit at SS
# The banks' views time each input at an ideal slew, so the top's timing
# misses how a slow input slows the bank's first cell. The clock pin is the
# tree's and is left out.
proc slow_bank_inputs {master limit} {
  global design
  set block [ord::get_db_block]
  set slow {}
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] == "CLOCK"
          || [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] == "clk"} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      incr count
      if {[get_property $pin slew_max] > $limit} {
        lappend slow $pin
      }
    }
  }
  if {$count == 0} {
    puts "$design: no input of $master found"
    exit 1
  }
  puts [format "%s: %d of %d %s inputs over %.0f ps" $design [llength $slow] $count $master $limit]
  return $slow
}

# Drive slow bank inputs harder
# An inverter or a buffer beside the pin takes a larger cell of its kind. A
# driver far from the pin, such as a scan port's buffer at the die's lower
# edge, takes the strongest buffer for its wire.
proc strengthen_bank_inputs {pins} {
  global design
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set changed 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set drivers [lmap other [[$iterm getNet] getITerms] {if {![$other isOutputSignal]} continue; set other}]
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [[lindex $drivers 0] getInst]
    set master [[$driver getMaster] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}]
    set stronger ""
    if {[regexp {^BUFx([0-9]+)} $master match size]} {
      set want [expr {$distance > 40.0 ? 12 : 6}]
      if {$size < $want} {
        set stronger [expr {$want == 12 ? "BUFx12f_ASAP7_75t_R" : "BUFx6f_ASAP7_75t_R"}]
      }
    } elseif {[regexp {^INVx([0-9]+)_} $master match size] && $size < 4} {
      set stronger INVx4_ASAP7_75t_R
    }
    if {$stronger != ""} {
      replace_cell [get_cells [$driver getName]] $stronger
      puts [format "%s: %s drives %s from %.0f um, %s to %s" $design [$driver getName] [get_full_name $pin] \
        $distance $master $stronger]
      incr changed
    }
  }
  return $changed
}

# Buffer slow bank inputs beside the pin
# Each buffer goes 2 um outside the bank's nearest edge, level with the pin.
proc buffer_bank_inputs {pins name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {2 * $dbu}]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $side {
      0 {set x [expr {[$box xMin] - $step}]}
      1 {set x [expr {[$box xMax] + $step}]}
      2 {set y [expr {[$box yMin] - $step}]}
      3 {set y [expr {[$box yMax] + $step}]}
    }
    insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${name}_buffer -net_name ${name}_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return [llength $pins]
}
