# ----------------------------------------------------------------------------
# repair.tcl
# Setup repair after global placement
# ----------------------------------------------------------------------------

# The flow repairs only design rules before the clock tree. Placement is not
# timing driven here, so setup is repaired once the ports are buffered, and
# the detailed placer then legalizes the new cells.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# ============================================================================
# Rebuffer chains
# ============================================================================
# repair_timing can string dozens of single-load rebuffer cells on a side
# path and then fail on it. Chains of four or more are removed and setup is
# repaired once more without new buffers. remove_buffers gets the names
# only when there are some, because with no argument it strips every buffer.
proc chain_next {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1} { return "" }
  set load [lindex $loads 0]
  if {[string match rebuffer* [$load getName]] &&
      [string match sg13g2_buf_* [[$load getMaster] getName]]} {
    return $load
  }
  return ""
}

set chained {}
set next_of [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]] &&
      [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set next [chain_next $inst]
    if {$next ne ""} { dict set next_of [$next getName] [$inst getName] }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match rebuffer* $name] || [dict exists $next_of $name]} continue
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set chain [list $name]
  set next [chain_next $inst]
  while {$next ne ""} {
    lappend chain [$next getName]
    set next [chain_next $next]
  }
  if {[llength $chain] >= 4} {
    lappend chained {*}$chain
  }
}

puts "Rebuffer chains: [llength $chained] cells in chains of four or more"
if {[llength $chained]} {
  remove_buffers {*}[get_cells $chained]
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -skip_buffering -verbose
}

report_worst_slack -max -digits 3
report_tns -digits 3

# Supply pins of the new buffers
global_connect
