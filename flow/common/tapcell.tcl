# ----------------------------------------------------------------------------
# tapcell.tcl
# Row cutting with macro keep-out
# ----------------------------------------------------------------------------

# The kit needs no taps. Rows are cut around each macro with its halo, so
# that no standard cell is placed in the keep-out.
cut_rows -halo_width_x $::env(KPB_MACRO_HALO) -halo_width_y $::env(KPB_MACRO_HALO)
