# Supply connections of the top, for a database read back from DEF
# The same rules as the power grid stage, which stores them in the database;
# DEF does not carry them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern {u_sensor} -pin_pattern {^VDD_SNS$} -power
