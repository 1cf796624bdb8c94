# ----------------------------------------------------------------------------
# cts.tcl
# Port budgets and repair after the clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(KPB_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
