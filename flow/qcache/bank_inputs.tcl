# Bank inputs driven from close by
# The banks' timing views give each input's setup and hold as one number,
# taken with an ideal slew at the pin, so the top's timing does not see how a
# slow slew at a bank input slows the bank's own first cell. In run r25 a scan
# input reached u_bank1 at 291 ps of slew over a 91 ps wire; the bank's hold
# buffer behind the pin then took 401 ps, and flat timing missed setup by
# 64.3 ps where timing by the views passed with 23.5 ps. After global route,
# each bank input over the limit (SS, routed estimates) gets a buffer of its
# own beside the pin. Returns the number of buffers.
proc buffer_bank_inputs {master limit name} {
  global design
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      # The clock pin is the tree's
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
  # Each buffer goes 2 um outside the bank's nearest edge, level with the pin
  set step [expr {2 * $dbu}]
  foreach pin $slow {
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
  puts [format "%s: %d of %d %s inputs over %.0f ps, each given a buffer beside its pin" $design [llength $slow] $count $master $limit]
  return [llength $slow]
}
