# Top power grid
source [file join [file dirname [info script]] .. common setup.tcl]
read_db $build/2_floorplan.odb

# Connect supplies
# VDD_SNS is the sensor's own quiet supply and reaches no other pin.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern {u_sensor} -pin_pattern {^VDD_SNS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# Build the core grid
# M8 and M9 carry no signal, so their straps take the widest legal form,
# 1.92 um (the deck allows 2.0) at the 1.08 um spacing of wide metal. The
# via pitches keep V6 and V8 to the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.804 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 4.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing 1.08 -pitch 6.0 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.92 -spacing 1.08 -pitch 6.0 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Hook up the banks
# Their supply pins are the M6 straps, which the M7 stitches cross. Each bank
# draws about 66 mA, so over the banks the stitches stand every 5.4 um per
# net. Over the spine they keep 10.8 um, since the clock tree there lost
# 12 to 25 ps on routed estimates when its M7 shrank by a tenth.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells qbank
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

# Hook up the handle tables
define_pdn_grid -name table -voltage_domains CORE -macro -cells $table_master \
  -halo {0.54 0.27 0.54 0.27}
add_pdn_connect -grid table -layers {M4 M5}

# Feed the sensor from its own stack
# Its grid replaces the core straps over the sensor and its halo. Straps of
# VDD_SNS and VSS alternate on M7 to M9, the M7 ones crossing its M6 pins.
# VSS must be in the stack too, or the core's M8 VSS would stop over the
# sensor unconnected (PDN-0179). The M9 VDD_SNS straps take the bump.
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells droop_sensor \
  -halo {5 5 5 5}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 1.0 -nets {VDD_SNS VSS}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -nets {VDD_SNS VSS}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -nets {VDD_SNS VSS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
pdngen

# Make the sensor's M9 straps its supply pin
# A macro grid takes no -pins, so the bump's pin is drawn on the straps here.
set block [ord::get_db_block]
set sensor_net [$block findNet VDD_SNS]
set sensor_pin [odb::dbBTerm_create $sensor_net VDD_SNS]
$sensor_pin setSigType POWER
$sensor_pin setIoType INOUT
foreach wire [$sensor_net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] == "M9"} {
      set pin_shape [odb::dbBPin_create $sensor_pin]
      odb::dbBox_create $pin_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin_shape setPlacementStatus FIRM
    }
  }
}
puts "$design: VDD_SNS pin drawn on [llength [$sensor_pin getBPins]] M9 straps"

# Check that every supply pin reaches the grid
foreach net $supply_nets {
  check_power_grid -net $net
}
puts "$design: power grid built and checked"

write_db $build/3_pdn.odb
puts "$design: wrote $build/3_pdn.odb"
