# ----------------------------------------------------------------------------
# route.mk
# Clock tree, routing and finishing settings of the partition
# ----------------------------------------------------------------------------

# ============================================================================
# Clock tree and repair
# ============================================================================
# Liberty limits every fanout to 8, the clock tree's too.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(KPB_FLOW)/common/cts.tcl
# Repair after the tree and at global routing sees each corner's wire
# capacitance as sign-off does (corner_rc.tcl). The setup margin covers the
# estimates' shortfall against extraction on long nets of small cells,
# which left 0.18 ns on the kurtosis test's decode paths.
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.35

# ============================================================================
# Routing
# ============================================================================
export PRE_GLOBAL_ROUTE_TCL         = $(KPB_FLOW)/common/grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ============================================================================
# Finishing
# ============================================================================
# Decap cells are left out of the fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
