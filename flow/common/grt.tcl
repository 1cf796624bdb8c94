# ----------------------------------------------------------------------------
# grt.tcl
# Corner parasitics and antenna diodes before global routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/corner_rc.tcl

# ============================================================================
# Antenna diodes
# ============================================================================
source [file dirname [info script]]/diodes.tcl
source [file dirname [info script]]/port_diodes.tcl
source [file dirname [info script]]/block_diodes.tcl
puts "Antenna diodes: [array get ::diode_count]"

global_connect
detailed_placement
check_placement -verbose
