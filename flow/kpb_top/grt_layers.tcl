# ----------------------------------------------------------------------------
# grt_layers.tcl
# Global routing layers and capacity adjustments of the top
# ----------------------------------------------------------------------------

# The layer range is kept in the database from the floorplan on, so the
# top's wider range of the routing stages is set again here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Upright wires of the top run only in the east spine and the east region,
# beside the banks, so Metal2 keeps more of its tracks than in the
# partition. With the partition's 0.65, global routing of the placed top
# had not converged after 19 extra rounds; with 0.30 it converged.
set_global_routing_layer_adjustment Metal2 0.30

# The engines' records, read data and clock leaves leave each channel
# along Metal3 and Metal5, and its east mouth overflowed with the
# partition's 0.50 on Metal3.
set_global_routing_layer_adjustment Metal3 0.35
