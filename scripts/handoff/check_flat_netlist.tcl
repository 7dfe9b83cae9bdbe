# Flat netlist check

# Pick the inputs
set fail_label "flat netlist check"
source [file join [file dirname [info script]] .. sta_setup.tcl]
set flat_netlist [setting FLAT_NETLIST $root/build/handoff/netlist/qcache_flat.v]
set top_netlist [setting TOP_NETLIST $root/build/qcache/6_final.v]
set bank_netlist [setting BANK_NETLIST $root/build/qbank/6_final.v]
suppress_msg 198 1212 1111


# The SRAMs and the sensor are read without Liberty, so each stays a black
# box and is counted as one leaf cell.
set black_boxes {droop_sensor fakeram7_2048x39 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64}

# Read the cell Liberty at SS
foreach library [cell_libraries SS] {
  read_liberty $library
}
require_files [list $flat_netlist $top_netlist $bank_netlist]

# Link one netlist and sort its instances
# Each netlist is read just before its link, because OpenSTA drops the
# Verilog modules once it has linked them.
proc link_netlist {netlist top} {
  read_verilog $netlist
  if {![link_design $top]} {
    fail "$netlist does not link as $top"
  }
  set leaves 0
  set unresolved {}
  set hierarchy {}
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_hierarchical]} {
      dict set hierarchy [get_full_name $cell] $master
    } else {
      incr leaves
      if {[$cell liberty_cell] == "NULL"} {
        dict incr unresolved $master
      }
    }
  }
  return [list $leaves $unresolved $hierarchy]
}

proc format_counts {counts} {
  return [join [lmap master [lsort [dict keys $counts]] {string cat "$master " [dict get $counts $master]}] ", "]
}

# Link the flat netlist
# A module that one link has built stays in the network, and a later link
# binds instances to it. The flat netlist has no module named qbank, so it is
# linked first.
lassign [link_netlist $flat_netlist qcache] flat_cells flat_unresolved flat_hierarchy
puts "flat netlist check: $flat_netlist has $flat_cells leaf cells"
puts "flat netlist check: unresolved masters [format_counts $flat_unresolved]"
puts "flat netlist check: hierarchical instances [format_counts $flat_hierarchy]"

# Count the top's own cells
# In the top's netlist each bank is one black box of master qbank.
lassign [link_netlist $top_netlist qcache] top_leaves top_unresolved top_hierarchy
set banks [expr {[dict exists $top_unresolved qbank] ? [dict get $top_unresolved qbank] : 0}]
set top_cells [expr {$top_leaves - $banks}]
puts "flat netlist check: $top_netlist has $top_cells own leaf cells and $banks qbank instances"
if {$banks != 4 || $top_hierarchy != ""} {
  fail "$top_netlist has $banks qbank instances and hierarchy [format_counts $top_hierarchy], not 4 bank black boxes"
}

# Count the partition's cells
lassign [link_netlist $bank_netlist qbank] bank_cells bank_unresolved bank_hierarchy
puts "flat netlist check: $bank_netlist has $bank_cells leaf cells, black boxes [format_counts $bank_unresolved]"
set expected [expr {$top_cells + 4 * $bank_cells}]
puts "flat netlist check: $flat_cells leaf cells in the flat netlist, $top_cells + 4 x $bank_cells = $expected expected"

# Judge
set failures {}
foreach master [lsort [dict keys $flat_unresolved]] {
  if {$master ni $black_boxes} {
    lappend failures "unresolved master $master, which is neither an SRAM nor the sensor"
  }
}
foreach master $black_boxes {
  if {![dict exists $flat_unresolved $master]} {
    lappend failures "no instance of $master"
  }
}
if {$flat_cells != $expected} {
  lappend failures "$flat_cells leaf cells, not $expected"
}
set bank_copies [dict create u_bank0 qbank_u_bank0 u_bank1 qbank_u_bank1 u_bank2 qbank_u_bank2 u_bank3 qbank_u_bank3]
if {[lsort -stride 2 $flat_hierarchy] != [lsort -stride 2 $bank_copies]} {
  lappend failures "hierarchical instances are [format_counts $flat_hierarchy], not each bank on its own copy of qbank"
}
foreach failure $failures {
  puts "flat netlist check: FAIL $failure"
}
if {$failures != ""} {
  exit 1
}
puts "flat netlist check: PASS"
