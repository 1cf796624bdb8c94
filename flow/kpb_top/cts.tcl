# ----------------------------------------------------------------------------
# cts.tcl
# Top clock tree rework ahead of the common repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/clock_balance.tcl
source $::env(KPB_FLOW_DIR)/common/cts.tcl

# ============================================================================
# Rebuffer chains
# ============================================================================
# One run had 46 of them, 4.8 ns, on an engine adder input.
set ::rebuffer_setup_margin $::env(SETUP_SLACK_MARGIN)
set ::rebuffer_hold_margin  $::env(HOLD_SLACK_MARGIN)
set ::rebuffer_estimate     1
set ::rebuffer_slew_margin  $::env(SLEW_MARGIN)
set ::rebuffer_cap_margin   $::env(CAP_MARGIN)
source [file dirname [info script]]/rebuffer_chains.tcl
if {[llength $chained]} {
  detailed_placement
  check_placement -verbose
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
source [file dirname [info script]]/grt_repair.tcl
