# Ports that meet logic without a buffer

# List the ports whose net meets anything but a buffer, inverter or delay cell
# Sign-off wants one of those between every port and the logic. Scan
# stitching, the partitions' scan outputs and a few gate outputs skip it.
proc unbuffered_ports {block} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# Put a buffer between each of these ports and the rest of its net, at the port
proc buffer_port_nets {block ports name} {
  set dbu [$block getDbUnitsPerMicron]
  foreach bterm $ports {
    set box [$bterm getBBox]
    insert_buffer -net [sta::find_net [[$bterm getNet] getName]] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name ${name}_buffer -net_name ${name}_net \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
