# ----------------------------------------------------------------------------
# stage_timing.tcl
# Top timing of one flow stage with either cell Liberty
# ----------------------------------------------------------------------------
# Usage: STAGE_ODB=... STAGE_LIB=flow|kit STAGE_PARASITICS=placement|global_routing
#   STAGE_REPORT=... KPB_BLOCK_VIEWS=... KPB_SDC_FILE=... openroad -exit -no_init
# A probe for judging a change before routing, not a check of sign-off: the
# partitions are read as their timing views and wires are estimated.

set corner  slow_1p08V_125C
set library $::env(STAGE_LIB)
set kit_lib  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_lib $::env(PLATFORM_DIR)/lib

read_db $::env(STAGE_ODB)

# Cells and macros
switch -- $library {
  flow    { read_liberty $flow_lib/sg13g2_stdcell_$corner.lib }
  kit     { read_liberty $kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib }
  default { error "stage_timing: unknown STAGE_LIB $library (flow or kit)" }
}
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $flow_lib/${sram}_$corner.lib
}
read_liberty $kit_lib/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$corner.lib
read_liberty $::env(KPB_BLOCK_VIEWS)/kpb_beam_slow.lib

# Constraints and wires
set stage [file rootname [file tail $::env(STAGE_ODB)]]
if {![string match {[123]_*} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(KPB_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -$::env(STAGE_PARASITICS)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# Report
set handle [open $::env(STAGE_REPORT) w]
puts $handle "stage $stage, cell Liberty $library, corner $corner, parasitics $::env(STAGE_PARASITICS)"
close $handle
report_worst_slack -max -digits 3 >> $::env(STAGE_REPORT)
report_tns -max -digits 3 >> $::env(STAGE_REPORT)
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $::env(STAGE_REPORT)
report_checks -path_delay max -group_path_count 3 -fields {fanout} >> $::env(STAGE_REPORT)
