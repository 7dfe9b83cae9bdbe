# Flat timing across both levels

# Pick the mode and inputs
# MODE is func or shift. TOP_SPEF and BANK_SPEF may name sign-off's extracted
# parasitics in place of the flow's own, and SDC another top constraint file.
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    return $::env($name)
  }
  return $default
}
set mode [setting MODE func]
set top_netlist [setting TOP_NETLIST $root/build/qcache/6_final.v]
set bank_netlist [setting BANK_NETLIST $root/build/qbank/6_final.v]
set top_spef [setting TOP_SPEF $root/build/qcache/6_final.spef]
set bank_spef [setting BANK_SPEF $root/build/qbank/6_final.spef]
set sdc [setting SDC $root/constraints/qcache_$mode.sdc]
set report [setting REPORT $root/build/qcache/reports/flat_timing_$mode.txt]
suppress_msg 1212 1111
puts "flat timing: mode $mode"

proc fail {message} {
  puts "flat timing: FAIL $message"
  exit 1
}
if {$mode ni {func shift}} {
  fail "mode '$mode' is neither func nor shift"
}

# Check the inputs
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set sram_masters {fakeram7_2048x39 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}
set libraries {SS {} FF {}}
foreach corner {SS FF} {
  foreach flavour {L R SL} {
    dict for {group date} $liberty_dates {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        fail "found [llength $found] Liberty files for ${group} ${flavour}VT at $corner"
      }
      dict lappend libraries $corner {*}$found
    }
  }
  foreach master $sram_masters {
    dict lappend libraries $corner $platform/lib/NLDM/$master.lib
  }
  dict lappend libraries $corner $root/views/droop_sensor_[string tolower $corner].lib
}
foreach file [concat [dict get $libraries SS] [dict get $libraries FF] \
  [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Read Liberty for the slow and fast corners
# The banks are read as netlists, so only their SRAMs come from Liberty.
define_corners SS FF
foreach corner {SS FF} {
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $library
  }
}
puts "flat timing: libraries read"

# Link both levels
read_verilog $bank_netlist
read_verilog $top_netlist
if {![link_design qcache]} {
  fail "qcache does not link"
}
set banks [lsort [lmap cell [get_cells -filter "ref_name == qbank" *] {get_full_name $cell}]]
if {[llength $banks] != 4} {
  fail "found [llength $banks] qbank instances, not 4"
}
puts "flat timing: linked qcache with banks $banks"

# Merge the top's and the banks' parasitics into one file
# This OpenSTA keeps one parasitics set a corner, and each read_spef, with or
# without -path, replaces the last one. Each bank's nets are therefore written
# into a copy of the top's SPEF under the bank's instance path, with its name
# map indices moved past the top's, and the merged file is read once.
proc spef_sections {file} {
  set header {}
  set names {}
  set body {}
  set section header
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS|D_NET|R_NET)} $line -> keyword]} {
      set section [expr {$keyword == "NAME_MAP" ? "names" : "body"}]
      if {$keyword == "NAME_MAP"} {
        continue
      }
    }
    lappend $section $line
  }
  close $channel
  return [list $header $names $body]
}
proc spef_units {header} {
  return [lsearch -all -inline -regexp $header {^\*(T|C|R|L)_UNIT}]
}
proc bank_node {token prefix offset map ports} {
  if {[regexp {^\*(\d+)(:.*)?$} $token -> index suffix]} {
    if {$suffix == "" && [dict get $map $index] in $ports} {
      return "$prefix:[dict get $map $index]"
    }
    return "*[expr {$index + $offset}]$suffix"
  }
  if {[string first : $token] < 0} {
    return "$prefix:$token"
  }
  return "$prefix/$token"
}
proc merge_spef {top_file bank_file banks merged} {
  lassign [spef_sections $top_file] top_header top_names top_body
  lassign [spef_sections $bank_file] bank_header bank_names bank_body
  if {[spef_units $top_header] != [spef_units $bank_header]} {
    fail "$top_file and $bank_file have different units"
  }
  set offset 0
  foreach line $top_names {
    if {[regexp {^\*(\d+)\s} $line -> index] && $index >= $offset} {
      set offset [expr {$index + 1}]
    }
  }
  set map {}
  foreach line $bank_names {
    if {[regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
      dict set map $index $name
    }
  }
  set ports {}
  set in_ports 0
  foreach line $bank_body {
    if {[string match {\*PORTS*} $line]} {
      set in_ports 1
    } elseif {[string match {\*D_NET*} $line] || [string match {\*R_NET*} $line]} {
      break
    } elseif {$in_ports && [regexp {^(\S+)\s+[IOB]} $line -> port]} {
      if {[regexp {^\*(\d+)$} $port -> index]} {
        set port [dict get $map $index]
      }
      lappend ports $port
    }
  }

  set channel [open $merged w]
  puts $channel [join $top_header \n]
  if {[llength $top_names] + [dict size $map] > 0} {
    puts $channel "*NAME_MAP"
  }
  foreach line $top_names {
    puts $channel $line
  }
  set bank_offsets {}
  foreach bank $banks {
    dict set bank_offsets $bank $offset
    dict for {index name} $map {
      puts $channel "*[expr {$index + $offset}] $bank/$name"
    }
    set offset [expr {$offset + [tcl::mathfunc::max 0 {*}[dict keys $map]] + 1}]
  }
  puts $channel [join $top_body \n]
  foreach bank $banks {
    set bank_offset [dict get $bank_offsets $bank]
    set in_net 0
    foreach line $bank_body {
      set fields [regexp -all -inline {\S+} $line]
      set first [lindex $fields 0]
      if {[string match {\*D_NET} $first] || [string match {\*R_NET} $first]} {
        set in_net 1
        set net [lindex $fields 1]
        if {[regexp {^\*(\d+)$} $net -> index]} {
          set net "*[expr {$index + $bank_offset}]"
        } else {
          set net "$bank/$net"
        }
        puts $channel [join [lreplace $fields 1 1 $net] " "]
      } elseif {!$in_net} {
        continue
      } elseif {$first == "*P"} {
        puts $channel [join [concat *I [bank_node [lindex $fields 1] $bank $bank_offset $map $ports] [lrange $fields 2 end]] " "]
      } elseif {$first in {*I *N}} {
        puts $channel [join [lreplace $fields 1 1 [bank_node [lindex $fields 1] $bank $bank_offset $map $ports]] " "]
      } elseif {[regexp {^\d+$} $first] && [llength $fields] >= 3} {
        set nodes [lmap token [lrange $fields 1 end-1] {bank_node $token $bank $bank_offset $map $ports}]
        puts $channel [join [concat $first $nodes [lindex $fields end]] " "]
      } else {
        puts $channel $line
      }
    }
  }
  close $channel
}
set merged_spef $root/build/qcache/flat_timing/qcache_flat.spef
file mkdir [file dirname $merged_spef]
puts "flat timing: merging $top_spef and $bank_spef for [llength $banks] banks"
merge_spef $top_spef $bank_spef $banks $merged_spef
foreach corner {SS FF} {
  read_spef -corner $corner $merged_spef
}

# Check that every driven net has its parasitics
# A SPEF of another design or an older netlist leaves nets without them,
# which read_spef only warns about. Outputs that drive no net, such as unused
# SRAM data bits, are the only drivers allowed to stay unannotated.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin != ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] != ""} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  return [expr {$net != "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
}
foreach corner {SS FF} {
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation \
    -> unannotated unannotated_list partial partial_list]} {
    puts $annotation
    fail "parasitic annotation report at $corner does not parse"
  }
  set missing [lmap name [concat [split [string trim $unannotated_list] "\n"] [split [string trim $partial_list] "\n"]] {
    set name [string trim $name]
    if {$name == "" || ![has_loads $name]} continue
    set name
  }]
  puts "flat timing: parasitics at $corner, $unannotated drivers unannotated, $partial partially, [llength $missing] of them with loads"
  if {[llength $missing] > 0} {
    fail "[llength $missing] driven nets without parasitics at $corner, first [lindex $missing 0]"
  }
}

# Read the top's constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc

# The banks' SRAMs have a typical view only, so they are derated by 10% as
# in the bank's own constraints.
foreach master [lrange $sram_masters 1 end] {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# Collect the boundary pins of each bank
# The clock pin is left out, because its paths are the clock tree.
set boundary {}
foreach bank $banks {
  dict set boundary $bank into [get_pins -filter "direction == input && name != clk" $bank/*]
  dict set boundary $bank out [get_pins -filter "direction == output" $bank/*]
}

# Find unconstrained paths across the boundary
set all_pins [concat {*}[lmap {bank directions} $boundary {concat {*}[dict values $directions]}]]
set unconstrained {}
foreach path_end [find_timing_paths -through $all_pins -path_delay min_max -unconstrained \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$path_end is_unconstrained]} {
    lappend unconstrained [get_full_name [[$path_end path] pin]]
  }
}
set unconstrained [lsort -unique $unconstrained]
puts "flat timing: [llength $unconstrained] unconstrained endpoints behind the bank boundaries"

# Find the worst boundary slack by bank, direction, check and corner
set channel [open $report w]
puts $channel "Flat timing of qcache in $mode mode"
puts $channel "Top $top_netlist, $top_spef"
puts $channel "Banks $bank_netlist, $bank_spef"
puts $channel "Constraints $sdc"
puts $channel ""
puts $channel [format "%-8s %-5s %10s %10s %10s %10s" bank path "setup SS" "setup FF" "hold SS" "hold FF"]
set worst {max {} min {}}
dict for {bank directions} $boundary {
  dict for {direction pins} $directions {
    set row {}
    foreach delay {max min} {
      foreach corner {SS FF} {
        set slack ""
        foreach path_end [find_timing_paths -through $pins -path_delay $delay -scenes $corner \
          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
          if {[$path_end is_unconstrained]} {
            continue
          }
          set value [sta::time_sta_ui [$path_end slack]]
          if {$slack == "" || $value < $slack} {
            set slack $value
          }
        }
        if {$slack == ""} {
          lappend row "none"
          fail "no constrained $delay path $direction $bank at $corner"
        }
        lappend row [format %.1f $slack]
        set current [dict get $worst $delay]
        if {$current == "" || $slack < [lindex $current 0]} {
          dict set worst $delay [list $slack $bank $direction $corner]
        }
      }
    }
    puts $channel [format "%-8s %-5s %10s %10s %10s %10s" $bank $direction {*}$row]
    puts [format "flat timing: %s %s, setup %s ps at SS and %s ps at FF, hold %s ps at SS and %s ps at FF" \
      $bank $direction {*}$row]
  }
}
puts $channel ""
foreach endpoint $unconstrained {
  puts $channel "Unconstrained endpoint $endpoint"
}
close $channel

# Report the worst paths in full
foreach delay {max min} {
  lassign [dict get $worst $delay] slack bank direction corner
  report_checks -through [dict get $boundary $bank $direction] -path_delay $delay -scenes $corner \
    -fields {slew cap} -digits 1 >> $report
}

# Judge
lassign [dict get $worst max] setup_slack setup_bank setup_direction setup_corner
lassign [dict get $worst min] hold_slack hold_bank hold_direction hold_corner
set summary [format "flat timing: %s worst boundary setup %.1f ps (%s %s at %s), hold %.1f ps (%s %s at %s)" \
  $mode $setup_slack $setup_direction $setup_bank $setup_corner $hold_slack $hold_direction $hold_bank $hold_corner]
puts $summary
set channel [open $report a]
puts $channel $summary
close $channel
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] unconstrained boundary endpoints, first [lindex $unconstrained 0]"
}
if {$setup_slack < 0 || $hold_slack < 0} {
  fail "negative boundary slack"
}
puts "flat timing: PASS, report in $report"
