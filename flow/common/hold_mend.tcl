# Mend the hold endpoints that repair_timing leaves
# repair_timing -hold can leave a few endpoints short (RSZ-0064): on the top
# of run r14 a scan input whose port gained a buffer, and at global route a
# chain link from one address-space flop to the next. Each endpoint under the
# margin gets a delay cell in front of its pin, for up to three rounds. The
# delay cells must be usable (unset_dont_use) when this runs.
proc mend_hold {scene margin name} {
  global design
  for {set round 1} {$round <= 3} {incr round} {
    set short {}
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100 -endpoint_path_count 1 \
                    -slack_max [expr {$margin - 1}]] {
      lappend short [get_property $path endpoint]
    }
    if {[llength $short] == 0} {
      return
    }
    foreach pin $short {
      insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_R -buffer_name ${name}_delay -net_name ${name}_net
    }
    puts "$design: hold mending round $round put a delay cell before [llength $short] pins"
  }
}
