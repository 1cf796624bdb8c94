# ----------------------------------------------------------------------------
# port_diodes.tcl
# Antenna diodes on the input ports of a partition
# ----------------------------------------------------------------------------

# The abstract of a hardened partition carries no antenna gate area, so the
# parent's wire to an input pin is never checked against the gates inside.
# Every input except the clock gets a diode beside its pin before global
# routing, which protects the net whatever the parent routes to it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in $clock_ports} continue

  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$diode getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$diode getHeight], [$box yMin]))}]

  set inst [odb::dbInst_create $block $diode "port_diode_[incr diodes]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
puts "Port diodes: $diodes"

global_connect
detailed_placement
check_placement -verbose
