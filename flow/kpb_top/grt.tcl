# ----------------------------------------------------------------------------
# grt.tcl
# Routing layers and antenna diodes before global routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/grt_layers.tcl
source $::env(KPB_FLOW_DIR)/common/grt.tcl
source $::env(KPB_FLOW_DIR)/common/block_diodes.tcl
