# Flat timing across both levels

# Pick the mode and parasitics
# MODE is func or shift. TOP_SPEF and BANK_SPEF may name sign-off's
# extracted parasitics in place of the flow's own.
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$root/build/qcache/6_final.spef"}]
set bank_spef [expr {[info exists ::env(BANK_SPEF)] ? $::env(BANK_SPEF) : "$root/build/qbank/6_final.spef"}]
suppress_message STA 1212
puts "flat timing: mode $mode"

# Read Liberty for the slow and fast corners
# The banks are read as netlists, so only their SRAMs come from Liberty.
define_corners SS FF
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set sram_masters {fakeram7_2048x39 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}
foreach corner {SS FF} {
  foreach flavour {L R SL} {
    dict for {group date} $liberty_dates {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib*]
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
  read_liberty -corner $corner $root/views/droop_sensor_[string tolower $corner].lib
}
puts "flat timing: libraries read"

# Link both levels
read_verilog $root/build/qbank/6_final.v
read_verilog $root/build/qcache/6_final.v
link_design qcache
set banks [lsort [get_full_name [get_cells -filter "ref_name == qbank" *]]]
puts "flat timing: linked qcache with [llength $banks] banks"

# Read parasitics for the top and each bank copy
foreach corner {SS FF} {
  read_spef -corner $corner $top_spef
  foreach bank $banks {
    read_spef -corner $corner -path $bank $bank_spef
  }
}
puts "flat timing: parasitics read"

# Read the top's constraints with the tree built
set ::clock_tree_built 1
read_sdc $root/constraints/qcache_$mode.sdc

# The banks' SRAMs have a typical view only, so they are derated by 10% as
# in the bank's own constraints.
foreach master [lrange $sram_masters 1 end] {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# Report setup at SS and hold at FF
set report $root/build/qcache/reports/flat_timing_$mode.txt
file mkdir [file dirname $report]
report_checks -path_delay max -scenes SS -group_path_count 10 -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 >> $report
set setup_wns [sta::worst_slack -scene SS -max]
set hold_wns [sta::worst_slack -scene FF -min]
puts [format "flat timing: %s setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, paths in %s" \
  $mode $setup_wns $hold_wns $report]
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat timing: FAIL"
  exit 1
}
puts "flat timing: PASS"
