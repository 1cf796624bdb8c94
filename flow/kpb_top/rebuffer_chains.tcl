# ----------------------------------------------------------------------------
# rebuffer_chains.tcl
# Chains of single-load rebuffer cells removed
# ----------------------------------------------------------------------------

# Setup repair can string dozens of single-load rebuffer cells along a side
# path and then stop on it, and it builds them again when it runs once more.
# Chains of four or more are removed, design rules are repaired again, and
# timing repair runs again without buffering.
set block [ord::get_db_block]
set next [dict create]
set has_previous [dict create]
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads [$load getInst] }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
}

set chained {}
dict for {name following} $next {
  if {[dict exists $has_previous $name]} continue
  set chain [list $name]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  if {[llength $chain] >= 4} { lappend chained {*}$chain }
}
puts "Rebuffer cells in chains of four or more: [llength $chained]"

if {[llength $chained]} {
  remove_buffers {*}[get_cells $chained]
  if {[info exists ::rebuffer_estimate] && $::rebuffer_estimate} {
    estimate_parasitics -placement
  }
  # A removed chain was also the repeater chain of its long net, so design
  # rules are repaired again before timing repair without buffering.
  repair_design -slew_margin $::rebuffer_slew_margin -cap_margin $::rebuffer_cap_margin
  repair_timing -setup -setup_margin $::rebuffer_setup_margin -repair_tns 100 \
    -skip_buffering -match_cell_footprint
  repair_timing -hold -hold_margin $::rebuffer_hold_margin
}
