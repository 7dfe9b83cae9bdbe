# Partition views of a routed top

# Describe a partition master: size, pins and obstructions
proc view_digest {master} {
  set lines [list [format "%s %d %d" [$master getName] [$master getWidth] [$master getHeight]]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer == "NULL" ? "-" : [$layer getName]}]
        lappend lines [format "pin %s %s %d %d %d %d" [$mterm getName] $layer_name \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend lines [format "obs %s %d %d %d %d" [[$box getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $lines]
}

# Describe every hardened partition that the session has read
proc view_digests {} {
  set digests {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] == "BLOCK"} {
        dict set digests [$master getName] [view_digest $master]
      }
    }
  }
  return $digests
}

# Write the digests of the delivered views from a session of their own
if {[info exists ::env(ECO_VIEWS_OUT)]} {
  source [file join [file dirname [info script]] setup.tcl]
  set channel [open $::env(ECO_VIEWS_OUT) w]
  puts $channel [view_digests]
  close $channel
  puts "$design: described [llength [dict keys [view_digests]]] partition views"
}
