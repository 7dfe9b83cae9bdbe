# Top supply connections for a database read from DEF
# DEF does not carry the power grid stage's rules, so they are given again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern {u_sensor} -pin_pattern {^VDD_SNS$} -power
