# ----------------------------------------------------------------------------
# supplies.tcl
# Supply pins of cells added after the power grid
# ----------------------------------------------------------------------------

# The flow connects supplies only at the power grid and in the final report,
# so port buffers and scan buffers are joined here.
global_connect
