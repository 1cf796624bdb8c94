# ----------------------------------------------------------------------------
# route.mk
# Clock tree, routing and finishing settings of the top
# ----------------------------------------------------------------------------

# ============================================================================
# Clock tree and repair
# ============================================================================
# The tree balances the partitions' clock pins on the insertion delay that
# their views give (min and max clock tree path), which is the tool default.
# CTS_ARGS replaces the stock arguments, so the cluster size for the
# fanout limit of 8 is repeated there. With buffers every 100 um the trunk
# from the west clock port to the east registers was 18 buffers deep and
# its leaves spread over 1.6 ns; at 500 um it is 6 to 7 deep. The tree's
# wires get no non-default rule: with one, global routing after repair
# disabled the rules net by net to relieve congestion and did not finish in
# 40 minutes.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -distance_between_buffers 500 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
# The built tree is reworked before the common repair: own trees for the
# west spine and the row channels, a buffer behind each root gate, and
# padding of every branch to the partitions' register insertion.
export POST_CTS_TCL           = $(KPB_FLOW)/kpb_top/cts.tcl
export KPB_CLOCK_TOLERANCE    = 0.10
# The setup margin covers the estimates' shortfall against extraction on
# long nets, as in the partition.
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.35

# ============================================================================
# Routing
# ============================================================================
# Signals stay on Metal1 to Metal5, the specification's limit. The banks
# block both upright layers below TopMetal1 (Metal2 and Metal4), so nets
# between two bank rows must pass the east spine or the east region; a trial
# with TopMetal1 opened converged but breaks that limit.
export MAX_ROUTING_LAYER            = Metal5
# The east mouths of the engine channels stayed one track over capacity
# after the stock 30 rounds. More rounds are allowed, and an overflow left
# after them goes to the detailed router, which reports what it cannot fix.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 60 \
  -congestion_report_iter_step 10 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL         = $(KPB_FLOW)/kpb_top/grt.tcl
# Repair on global-route parasitics ends the clock tree stage (cts.tcl,
# grt_repair.tcl), and the routing stage routes the repaired design from the
# start. The flow's own repair after global routing is skipped: with the
# reworked tree, its incremental route after the design-rule repair ran 40
# minutes without an end in run top-route-10's flow, and over 5 minutes
# when a later attempt was stopped, where a test of the same steps took
# 94 s.
export SKIP_INCREMENTAL_REPAIR      = 1
# The flow clears its routing-layer variables in the clock tree stage, where
# grt_repair.tcl routes, so they are passed there under names of their own.
export KPB_MIN_ROUTING_LAYER        = $(MIN_ROUTING_LAYER)
export KPB_MAX_ROUTING_LAYER        = $(MAX_ROUTING_LAYER)
export KPB_FLOW_DIR                 = $(KPB_FLOW)
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ============================================================================
# Finishing
# ============================================================================
# Decap cells are left out of the fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
