# Clock pin slews and clock net splits

# Measure the slews at TT in a child session, since this session holds the
# slow and fast corners only. Each line holds the net, the pin (database
# names) and the slew.
# Without a SPEF, parasitics are estimated from placement or global_routing.
proc clock_slews {db spef out limit {estimate placement}} {
  global root design
  set ::env(CLOCK_SLEW_DB) $db
  set ::env(CLOCK_SLEW_SPEF) $spef
  set ::env(CLOCK_SLEW_ESTIMATE) $estimate
  set ::env(CLOCK_SLEW_LIMIT) $limit
  set ::env(CLOCK_SLEW_OUT) $out
  if {[catch {exec openroad -no_init -exit $root/flow/common/clock_slews.tcl >@ stdout 2>@ stderr} err]} {
    puts "$design: the clock slew session stopped: $err"
    exit 1
  }
  set channel [open $out]
  set lines [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $lines
}

# The lines over a limit
proc slews_over {lines limit} {
  set over {}
  foreach line $lines {
    if {[lindex [split $line \t] 2] > $limit} {
      lappend over $line
    }
  }
  return $over
}

# Split each net that has a pin over the limit; returns the number of new buffers
# The pins over a lower limit move to a buffer of the driver's size at their
# centre. A macro's clock pin gets a buffer of its own, since two bank clock
# pins 90 um apart on one net share no centre that helps either.
proc split_clock_nets {lines limit name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set split_nets [lmap line [slews_over $lines $limit] {lindex [split $line \t] 0}]
  set slow_pins {}
  foreach line $lines {
    lassign [split $line \t] net_name pin_name slew
    if {$net_name in $split_nets} {
      # A macro's pin forms a group of its own
      set group [list $net_name]
      if {[[[[sta::sta_to_db_pin [sta::find_pin $pin_name]] getInst] getMaster] isBlock]} {
        set group [list $net_name $pin_name]
      }
      dict lappend slow_pins $group $pin_name
    }
  }
  dict for {group pin_names} $slow_pins {
    set net_name [lindex $group 0]
    set pins [lmap pin_name $pin_names {sta::find_pin $pin_name}]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
      set x [expr {$x + $px / double($dbu)}]
      set y [expr {$y + $py / double($dbu)}]
    }
    set count [llength $pins]
    set driver [sta::net_driver_pins [sta::find_net $net_name]]
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {![string match BUF* $cell]} {
      set cell BUFx12_ASAP7_75t_L
    }
    insert_buffer -net [sta::find_net $net_name] -load_pins $pins -buffer_cell $cell -buffer_name ${name}_buffer \
      -net_name ${name}_net -location [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  return [dict size $slow_pins]
}
