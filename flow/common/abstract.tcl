# ----------------------------------------------------------------------------
# abstract.tcl
# Partition abstract and timing view of one corner
# ----------------------------------------------------------------------------

# One corner per session: with several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top.
source [file dirname [info script]]/liberty.tcl

read_db $::env(KPB_ODB)
read_corner_liberty $::env(KPB_CORNER)

# The SDC leaves out the clock driver for views, because write_timing_model
# adds its delay to every arc.
set ::env(KPB_TIMING_VIEW) 1
set propagated [expr {[info exists ::env(KPB_PROPAGATED)] && $::env(KPB_PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(KPB_SDC_FILE)

# The top derates the whole block by its own 5%, so the view is written
# without derates to avoid counting them twice.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -early -net_delay  1.0
set_timing_derate -late  -cell_delay 1.0
set_timing_derate -late  -net_delay  1.0

# A routed database is read with its extracted parasitics.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(KPB_SPEF)]} {
  read_spef $::env(KPB_SPEF)
} else {
  estimate_parasitics -placement
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(KPB_CORNER) \
  -cell_name $::env(DESIGN_NAME) $::env(KPB_VIEW_LIB)
source [file dirname [info script]]/view_slew.tcl

if {[info exists ::env(KPB_VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(KPB_VIEW_LEF)
  source [file dirname [info script]]/lef_antenna.tcl
}
