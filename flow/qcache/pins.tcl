# Top pin placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "qbank"} {
    dict set bank_boxes [$inst getName] [$inst getBBox]
  }
}
set spine_x0 [expr {[[dict get $bank_boxes u_bank0] xMax] / double($dbu)}]
set spine_x1 [expr {[[dict get $bank_boxes u_bank1] xMin] / double($dbu)}]
set channel_y0 [expr {[[dict get $bank_boxes u_bank2] yMax] / double($dbu)}]
set channel_y1 [expr {[[dict get $bank_boxes u_bank0] yMin] / double($dbu)}]

# Put the mesh ports, clock and reset north over the spine, facing the ring
# stop. The AHB-Lite slave goes west between u_bank0 and u_bank2, and the
# test ports south under the spine.
set_io_pin_constraint -region top:$spine_x0-$spine_x1 \
  -pin_names [get_ports {req* rsp* core_clk core_rst_n}]
set_io_pin_constraint -region left:$channel_y0-$channel_y1 -pin_names [get_ports ahb_*]
set_io_pin_constraint -region bottom:$spine_x0-$spine_x1 \
  -pin_names [get_ports {scan_* test_mode}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
