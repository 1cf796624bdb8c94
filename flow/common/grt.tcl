# ----------------------------------------------------------------------------
# grt.tcl
# Corner parasitics and port diodes before global routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/corner_rc.tcl
source [file dirname [info script]]/port_diodes.tcl
