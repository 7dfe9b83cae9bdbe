# Session setup
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set build $root/build/$level
file mkdir $build/reports
source $root/flow/$level/config.tcl

# Read technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Read Liberty for one corner
# The kit's cells carry timing groups on output pins, which OpenSTA notes
# thousands of times.
suppress_message STA 1212
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {L R SL} {
  dict for {group date} $liberty_dates {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib*]
  }
}
foreach lib [concat $macro_libs $block_libs] {
  read_liberty $lib
}
puts "$level: libraries read for corner $corner"
