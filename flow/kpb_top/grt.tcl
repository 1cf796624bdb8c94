# ----------------------------------------------------------------------------
# grt.tcl
# Routing layers and antenna diodes before global routing
# ----------------------------------------------------------------------------

# The layer range is kept in the database from the floorplan on, so the
# top's wider range of the routing stages is set again here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(KPB_FLOW_DIR)/common/grt.tcl
source $::env(KPB_FLOW_DIR)/common/block_diodes.tcl
