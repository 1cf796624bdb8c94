# ----------------------------------------------------------------------------
# pdn.tcl
# Top power grid over partitions and banks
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
# TopMetal2 straps stay at 4 um, so that the wide-line spacing rule TM2.bR
# (over 5 um wide, 5 um apart over 50 um runs) never applies. The rails of
# a channel between partitions reach TopMetal1 only inside the channel, so
# a VDD and a VSS strap must both cross each channel. With a strap every
# 37.8 um, one channel held only VDD, and its VSS rails, fed from their
# ends 2 mm away, dropped by 8%. The pairs repeat seven times a partition
# row (554.08 um) and sit in the middle of every channel.
set beam_height [expr {[[[ord::get_db] findMaster kpb_beam] getHeight] /
  double([[ord::get_db_block] getDbUnitsPerMicron])}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe  -grid core -layer TopMetal2 -width 4.00 -spacing 8.00 \
  -pitch [format %.3f [expr {round(($beam_height + $::env(KPB_ROW_CHANNEL)) / 7.0 / 0.005) * 0.005}]] \
  -offset [expr {$::env(KPB_ROW_CHANNEL) / 2.0 - 10.0}]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# Partitions
# ============================================================================
# The partitions' supply pins are their TopMetal1 straps, joined from the
# TopMetal2 straps above.
define_pdn_grid -name beam -voltage_domains CORE -macro -cells kpb_beam

add_pdn_connect -grid beam -layers {TopMetal1 TopMetal2}

# ============================================================================
# Banks
# ============================================================================
# The banks' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5
# straps cross them.
define_pdn_grid -name bank -voltage_domains CORE -macro \
  -cells RM_IHPSG13_1P_256x64_c2_bm_bist -halo 2.0 -grid_over_boundary

# With an offset of 5 um the last VDD strap of each bank lay across its top
# edge, which is the pin edge of the banks that are mirrored, and in run
# top-route-11 the ECO's route left a Metal5 short between that strap and
# u_engine0.u_bank1.dout[57]. An offset of 6.5 um puts the first and last
# straps 5.5 um inside both edges.
add_pdn_stripe  -grid bank -layer Metal5 -width 2.00 -pitch 15.12 -offset 6.5

add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
