# Hold mending after repair_timing

# Put a delay cell before each endpoint under the margin, up to three rounds
# repair_timing -hold can leave a few endpoints short (RSZ-0064). The delay
# cells must be usable (unset_dont_use) when this runs. With a setup floor,
# only endpoints with that much setup slack are mended, and every endpoint
# under the margin is taken, not only the worst 100.
proc mend_hold {scene margin name {setup_floor ""}} {
  global design
  set count [expr {$setup_floor == "" ? 100 : 100000}]
  for {set round 1} {$round <= 3} {incr round} {
    # The paths go stale once setup is timed: take their endpoints first
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count $count -endpoint_path_count 1 \
                    -slack_max [expr {$margin - 1}]] {
      lappend ends [get_property $path endpoint]
    }
    set short {}
    foreach pin $ends {
      if {$setup_floor == "" || [get_property $pin slack_max] >= $setup_floor} {
        lappend short $pin
      }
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
