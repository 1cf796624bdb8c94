# ----------------------------------------------------------------------------
# grt_repair.tcl
# Repair on global-route parasitics at the end of the clock tree stage
# ----------------------------------------------------------------------------

# Placement estimates miss the long nets' real length and layers: the
# routed top of run top-route-10, whose repair stopped at the tree, reached
# global routing with 263 slew and 153 capacitance misses. The flow's own
# repair after global routing ends each round with an incremental route,
# and with the reworked tree that route ran 40 minutes in maze routing
# without an end, and over 5 minutes when a later attempt was stopped,
# where a test of the same steps had taken 94 s. So the design is routed
# globally here, once,
# repaired on those parasitics and legalized; the routes are then dropped
# and the routing stage routes the repaired design from the start.
set grt_start [clock seconds]
foreach side {MIN MAX} {
  if {![info exists ::env(${side}_ROUTING_LAYER)]} {
    set ::env(${side}_ROUTING_LAYER) $::env(KPB_${side}_ROUTING_LAYER)
  }
}
source $::env(KPB_FLOW_DIR)/common/fastroute.tcl
source [file dirname [info script]]/grt_layers.tcl
global_route -congestion_iterations 60 -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Global-route repair: routed in [expr {[clock seconds] - $grt_start}] s"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -match_cell_footprint -verbose
# Setup reads worse on global-route parasitics than on the extraction that
# follows, so setup is repaired to zero here, hold with the flow's margin.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0 \
  -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
global_connect
puts "Global-route repair done in [expr {[clock seconds] - $grt_start}] s"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
