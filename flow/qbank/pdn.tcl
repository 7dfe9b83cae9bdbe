# Bank power grid
source [file join [file dirname [info script]] .. common setup.tcl]
read_db $build/2_floorplan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps
# The M5 pitch of 5.4 um is a quarter of the SRAM column pitch, and the offset
# centres a strap pair in each pin channel between the columns. The M6 straps
# are the partition's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.804
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Hook up the SRAMs
# Their supply pins are M4 bars across the whole macro. The core's M5 straps
# cross each bar only once or twice, which left a state SRAM 1.03% below VDD
# (sign-off run s02), so each SRAM gets M5 straps of its own at a quarter of
# the core pitch.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo {0.54 0.27 0.54 0.27}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.675
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "$design: power grid built and checked"

write_db $build/3_pdn.odb
puts "$design: wrote $build/3_pdn.odb"
