# Slow and fast corners
# An SRAM with a typical view only has it read for both corners.
define_corners SS FF
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner_name {SS FF} {
  foreach flavour {L R SL} {
    dict for {group date} $liberty_dates {
      read_liberty -corner $corner_name [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner_name}_nldm_${date}.lib*]
    }
  }
  foreach lib [dict get $corner_libs $corner_name] {
    read_liberty -corner $corner_name $lib
  }
}
puts "$design: libraries read for corners SS and FF"
