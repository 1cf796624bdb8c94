# ----------------------------------------------------------------------------
# write_views.tcl
# Constraints of one level and mode, as written
# ----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/liberty.tcl

proc fail {message} {
  puts "Error: $message"
  exit 1
}

read_db $::env(VIEW_ODB)
read_corner_liberty slow

# ============================================================================
# Parasitics
# ============================================================================
# Drivers without a load (tie cells, spare SRAM outputs, clock tree dummy
# loads) carry no wire in the SPEF and are counted apart.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)

  set report [file rootname $::env(VIEW_OUT)]_annotation.rpt
  report_parasitic_annotation -report_unannotated > $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle

  set found 0
  set loaded {}
  foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.} $line]} {
      incr found
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      # get_nets takes no port as an object, so a port's net is found by
      # its name. An unused input port has no pin on it.
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set net [get_nets -quiet $name]
      }
      if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend loaded $name
      }
    }
  }
  if {$found != 2} {
    fail "cannot parse $report"
  }
  file delete $report
  if {[llength $loaded]} {
    fail "[llength $loaded] driven nets have no parasitics: [lrange $loaded 0 9]"
  }
  puts "Parasitics: every driver with a load is annotated"
  set ::clock_tree_built 1
}

# ============================================================================
# Constraints
# ============================================================================
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
read_sdc $::env(VIEW_SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp $::env(VIEW_OUT)
puts "Written $::env(VIEW_OUT)"
