# Top corners

# Read Liberty for the slow and fast corners
# The table SRAMs have a typical view only, which serves both corners. The
# sensor and the banks have a view for each.
define_corners SS FF
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner_name {SS FF} {
  set lower [string tolower $corner_name]
  foreach flavour {L R SL} {
    dict for {group date} $liberty_dates {
      read_liberty -corner $corner_name [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner_name}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $corner_name $platform/lib/NLDM/$table_master.lib
  read_liberty -corner $corner_name $root/views/droop_sensor_$lower.lib
  read_liberty -corner $corner_name $bank_views/qbank_$lower.lib
}
puts "$design: libraries read for corners SS and FF"
