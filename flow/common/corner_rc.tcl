# ----------------------------------------------------------------------------
# corner_rc.tcl
# Wire capacitance of the slow and fast corners
# ----------------------------------------------------------------------------

# Sign-off times the slow corner at the extracted capacitance times 1.12 and
# the fast corner at 0.88. On long paths of small cells that cost up to
# 0.39 ns against the flow's single estimate, so each corner gets the
# platform's layer values scaled the same way before timing repair.
set corner_scale {slow 1.12 fast 0.88}

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file

foreach line $rc_lines {
  if {![regexp {^set_(layer|wire)_rc .*-capacitance ([-+0-9.eE]+)} $line -> kind capacitance]} {
    continue
  }
  dict for {corner factor} $corner_scale {
    set scaled [expr {$capacitance * $factor}]
    eval [regsub -- {-capacitance [-+0-9.eE]+} $line "-capacitance $scaled -corner $corner"]
  }
}
