# ----------------------------------------------------------------------------
# grt.tcl
# Routing layers and antenna diodes before global routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/grt_layers.tcl
source $::env(KPB_FLOW_DIR)/common/grt.tcl

# Metal4 keeps more of its tracks in the final global route. The east
# spine's upright status and configuration wires overflowed one cell of the
# routing grid on Metal4 with 0.15 (capacity 22, usage 23, at x = 2370 um),
# while Metal4 as a whole was 13% used.
set_global_routing_layer_adjustment Metal4 0.10
