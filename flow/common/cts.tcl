# ----------------------------------------------------------------------------
# cts.tcl
# Port budgets and repair after the clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(KPB_SDC_FILE)
source [file dirname [info script]]/corner_rc.tcl

# ============================================================================
# SRAM hold margin
# ============================================================================
# After routing, extraction put the register tree up to 0.3 ns earlier
# against the SRAM tree than the estimates did, and SRAM data inputs then
# missed hold by up to 0.24 ns. The flow alone times the SRAM clock pins
# with 0.40 ns of hold uncertainty, so that repair leaves room for it. Their
# data inputs have over 6 ns of setup slack.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin {A_CLK B_CLK} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend sram_clock_pins [$inst getName]/$pin
    }
  }
}
if {[llength $sram_clock_pins]} {
  set_clock_uncertainty -hold 0.40 [get_pins $sram_clock_pins]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
