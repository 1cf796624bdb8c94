# ----------------------------------------------------------------------------
# liberty.tcl
# Liberty views of one corner for a loaded database
# ----------------------------------------------------------------------------

# Reads the standard cells and every macro of the loaded database at one
# corner. Kit SRAMs come from the PDK, hardened blocks from KPB_BLOCK_VIEWS.
proc read_corner_liberty {corner} {
  set kit_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $kit_corners $corner] cell_corner sram_corner

  read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_${cell_corner}.lib

  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $masters} {
      lappend masters [$master getName]
    }
  }
  foreach name $masters {
    if {[string match RM_IHPSG13_* $name]} {
      read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_${sram_corner}.lib
    } else {
      read_liberty $::env(KPB_BLOCK_VIEWS)/${name}_${corner}.lib
    }
  }
}
