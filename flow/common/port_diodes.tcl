# ----------------------------------------------------------------------------
# port_diodes.tcl
# Antenna diodes on the input ports of a level
# ----------------------------------------------------------------------------

# The parent's wire to an input pin is routed after this level and may
# reach its driver only through a higher metal, so every gate behind an
# input gets a diode beside it. The clocks are left out. A diode beside the
# pin itself is no help here: the pins lie closer together than a diode is
# wide, and the detailed placer moved such diodes up to 84 um away.
set block [ord::get_db_block]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  if {[$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {[diode_exempt $net]} continue

  protect_gates $net
}
