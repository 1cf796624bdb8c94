# ----------------------------------------------------------------------------
# macros.tcl
# Delay line and record store along the north edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The SRAM pins are all on the bottom edge, so R0 at the north edge faces
# them south into the logic. Pipeline order runs west to east.
set placement {
  RM_IHPSG13_2P_256x32_c2_bm_bist west
  RM_IHPSG13_1P_64x64_c2_bm_bist  east
}

foreach {master_name side} $placement {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "macros.tcl: expected one $master_name, found [llength $found]"
  }
  set inst   [lindex $found 0]
  set master [$inst getMaster]

  if {$side eq "west"} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMax] - [$master getWidth]}]
  }
  set y [expr {[$core yMax] - [$master getHeight]}]

  place_macro -macro_name [$inst getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
