# ----------------------------------------------------------------------------
# view_slew.tcl
# Slew limit on the input pins of a timing view
# ----------------------------------------------------------------------------

# Sourced by abstract.tcl after write_timing_model, with the design and one
# corner's Liberty loaded. write_timing_model gives the view's inputs no
# slew limit, so a level above would check no slew at them, and its repair
# would leave a long wire there. Each input pin of the view, the clock
# included, gets the least max_transition of the standard cells at this
# corner, which is the limit of every cell behind it: the step stops if an
# input of the view reaches a pin of a macro, whose limit it does not read.

proc view_slew_cell_limit {corner} {
  set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set path $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  set stream [open $path]
  set limit ""
  set count 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(default_)?max_transition\s*:\s*([0-9.]+)\s*;} $line -> - value]} {
      incr count
      if {$limit eq "" || $value < $limit} { set limit $value }
    }
  }
  close $stream
  if {$count < 100} { error "view_slew.tcl: read $count max_transition values in $path" }
  return $limit
}

proc view_slew_check_loads {} {
  set block [ord::get_db_block]
  set inputs 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    incr inputs
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isPad]} {
        error "view_slew.tcl: input [$bterm getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of macro [$master getName], whose slew limit is not read"
      }
    }
  }
  if {$inputs == 0} { error "view_slew.tcl: the design has no input port" }
  return $inputs
}

# Adds the limit to each pin group of the view whose direction is input,
# bus members included, and leaves out the supply pins.
proc view_slew_write {path limit supplies} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set out {}
  set pin ""
  set added 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      if {$pin ni $supplies} {
        lappend out "${indent}max_transition : $limit;"
        incr added
      }
      set pin ""
    } elseif {[regexp {^\s*(bus|timing)\s*\(} $line]} {
      set pin ""
    }
  }
  set stream [open $path w]
  puts -nonewline $stream [join $out \n]
  close $stream
  return $added
}

set view_slew_limit  [view_slew_cell_limit $::env(KPB_CORNER)]
set view_slew_inputs [view_slew_check_loads]
set view_slew_supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { lappend view_slew_supplies [$bterm getName] }
}
set view_slew_added [view_slew_write $::env(KPB_VIEW_LIB) $view_slew_limit $view_slew_supplies]
# A bus of the database is one pin a bit in the view, so the counts agree.
if {$view_slew_added != $view_slew_inputs} {
  error "view_slew.tcl: $view_slew_added input pins limited in the view, $view_slew_inputs input ports in the design"
}
puts "View slew limit: $view_slew_added input pins at $view_slew_limit ns"
