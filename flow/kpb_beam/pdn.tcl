# ----------------------------------------------------------------------------
# pdn.tcl
# Partition power grid with SRAM macro grid
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================
# The supply pins are the TopMetal1 straps, which the top joins from
# TopMetal2. The Metal5 straps lie between rails, because a strap over a
# rail blocks the rail's via stack to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer Metal5    -width 1.60 -pitch 45.36 -offset 1.89
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ============================================================================
# SRAM grid
# ============================================================================
# The stock grid misses the SRAMs: their VDD!, VDDARRAY! and VSS! pins run
# upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -halo 2.0 -grid_over_boundary

add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -pitch 15.12 -offset 5.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
