# Branch balance of the top's register tree

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The STA pin of a database pin
proc sta_pin_of {cells iterm} {
  set cell [dict get $cells [[$iterm getInst] getName]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] == [[$iterm getMTerm] getName]} {
      return $pin
    }
  }
  error "no pin [[$iterm getMTerm] getName] on [get_full_name $cell]"
}

# Late arrivals of core_clk's registers by branch
# A branch is a clock gate's clock pin, or the input of a buffer that drives
# registers directly. The banks are left to their own trunk.
proc register_branches {} {
  set branches [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] == "qbank"} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set branch ""
    while {$net != "NULL"} {
      set driver [clock_driver $net]
      if {$driver == ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set branch [$inst findITerm CLK]
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      if {$branch == ""} {
        set branch [$inst findITerm A]
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$branch != ""} {
      dict lappend branches [[$branch getInst] getName]/[[$branch getMTerm] getName] $late
    }
  }
  return $branches
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Delay each branch whose earliest register is more than a window ahead of
# the latest, while its own latest stays 25 ps clear of it. The tree builder
# balances a clock gate as one sink, whatever the registers behind it.
# The before script runs ahead of each round's edits and the after script
# behind them. Returns the number of delay buffers put in.
proc balance_branches {window rounds prefix before after} {
  global design
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [dict create]
  foreach cell [get_cells *] {
    dict set cells [[sta::sta_to_db_inst $cell] getName] $cell
  }
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set branches [register_branches]
    set lates [concat {*}[dict values $branches]]
    set latest [tcl::mathfunc::max {*}$lates]
    puts [format "%s: branch round %d, %d registers on %d branches, %.1f to %.1f ps, median %.1f ps at SS" \
      $design $round [llength $lates] [dict size $branches] [tcl::mathfunc::min {*}$lates] $latest [median $lates]]
    set delayed 0
    eval $before
    dict for {name arrivals} $branches {
      set first [tcl::mathfunc::min {*}$arrivals]
      set last [tcl::mathfunc::max {*}$arrivals]
      if {$first >= $latest - $window || $last + 25.0 > $latest} {
        continue
      }
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 $slash-1]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
        -load_pins [sta_pin_of $cells [$inst findITerm [string range $name $slash+1 end]]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${prefix}_${round}_$delayed
      puts [format "%s: %s registers at %.1f to %.1f ps, delay buffer put in" $design $name $first $last]
      incr delayed
    }
    incr total $delayed
    eval $after
    if {!$delayed} {
      break
    }
  }
  return $total
}
