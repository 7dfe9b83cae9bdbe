# Bank pin placement
# The pins face the spine, in the southern half of the east edge, which is
# nearest the die centre for u_bank0. They are all on M4, whose track grid the
# mirrored copies keep, unlike M4 and M6 together.
set core_box [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_bottom [expr {[$core_box yMin] / double($dbu)}]
set pin_top [expr {($pin_bottom + [$core_box yMax] / double($dbu)) / 2}]
set_io_pin_constraint -region right:$pin_bottom-$pin_top -pin_names [get_ports *]
place_pins -hor_layers {M4} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
