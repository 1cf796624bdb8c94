# ----------------------------------------------------------------------------
# view_slew.tcl
# Slew limit on the input pins of a timing view
# ----------------------------------------------------------------------------

# Sourced by abstract.tcl after write_timing_model, with the design and one
# corner's Liberty loaded. write_timing_model gives the view's inputs no
# slew limit, so a level above would check no slew at them, and its repair
# would leave a long wire there. Each input pin of the view, the clock
# included, gets the least limit of the cells that it drives: the least
# max_transition of the standard cells at this corner, and for a macro pin
# (an SRAM's clock before the clock tree is built) the least max_transition
# in that macro's Liberty at this corner.

# The least max_transition, default included, in one Liberty file.
proc view_slew_file_limit {path} {
  set stream [open $path]
  set limit ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(default_)?max_transition\s*:\s*"?([0-9.]+)"?\s*;} $line -> - value]} {
      if {$limit eq "" || $value < $limit} { set limit $value }
    }
  }
  close $stream
  if {$limit eq ""} { error "view_slew.tcl: no max_transition in $path" }
  return $limit
}

proc view_slew_macro_lib {name corner} {
  set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  if {[string match RM_IHPSG13_* $name]} {
    return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_[dict get $sram_corners $corner].lib
  }
  return $::env(KPB_BLOCK_VIEWS)/${name}_${corner}.lib
}

# The limit of each input port, by name.
proc view_slew_limits {corner} {
  set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set cell_limit [view_slew_file_limit \
    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
  set macro_limits [dict create]
  set limits [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set limit $cell_limit
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isPad]} {
          set name [$master getName]
          if {![dict exists $macro_limits $name]} {
            dict set macro_limits $name [view_slew_file_limit [view_slew_macro_lib $name $corner]]
          }
          set limit [expr {min($limit, [dict get $macro_limits $name])}]
        }
      }
    }
    dict set limits [$bterm getName] $limit
  }
  if {[dict size $limits] == 0} { error "view_slew.tcl: the design has no input port" }
  return $limits
}

# Adds each input's limit to its pin group in the view, bus members
# included. Supply pins are no ports of the dictionary and get none.
proc view_slew_write {path limits} {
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
      if {[dict exists $limits $pin]} {
        lappend out "${indent}max_transition : [dict get $limits $pin];"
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

set view_slew_limits [view_slew_limits $::env(KPB_CORNER)]
set view_slew_added [view_slew_write $::env(KPB_VIEW_LIB) $view_slew_limits]
# A bus of the database is one pin a bit in the view, so the counts agree.
if {$view_slew_added != [dict size $view_slew_limits]} {
  error "view_slew.tcl: $view_slew_added input pins limited in the view, [dict size $view_slew_limits] input ports in the design"
}
set view_slew_values [lsort -real -unique [dict values $view_slew_limits]]
puts "View slew limit: $view_slew_added input pins, limits $view_slew_values ns"
