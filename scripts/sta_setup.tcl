# Common setup of the project's timing scripts
# A script sets fail_label before sourcing this file.
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "$::fail_label: FAIL $message"
  exit 1
}

# List the standard-cell Liberty files of a corner
# Each group and threshold flavour must have exactly one file.
proc cell_libraries {corner} {
  global platform
  set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  set files {}
  foreach flavour {L R SL} {
    dict for {group date} $liberty_dates {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        fail "found [llength $found] Liberty files for ${group} ${flavour}VT at $corner"
      }
      lappend files {*}$found
    }
  }
  return $files
}

# Fail on an input that is missing or empty
proc require_files {files} {
  foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
      fail "$file is missing or empty"
    }
  }
}
