# ----------------------------------------------------------------------------
# diodes.tcl
# Antenna diode placement helpers
# ----------------------------------------------------------------------------

set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
array set ::diode_on {}

# A diode goes near (x, y) on the net, and the detailed placer later moves
# it to the nearest free site. One diode per net and instance is enough.
proc place_diode {net x y prefix key} {
  global diode_master diode_on diode_count
  if {[info exists diode_on([$net getId],$key)]} { return }
  set diode_on([$net getId],$key) 1

  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$diode_master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$diode_master getHeight], $y))}]

  set inst [odb::dbInst_create $block $diode_master "${prefix}_[incr diode_count($prefix)]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# Nets that need no diode of their own: supplies, clocks, and tie outputs,
# which are placed beside their single load.
proc diode_exempt {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { return 1 }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    return 1
  }
  return 0
}

# Every standard-cell input on the net gets a diode beside its pin, so the
# gate is joined to diffusion through the lowest metal whatever the route
# above it.
proc protect_gates {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set gate   [$iterm getInst]
    set master [$gate getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
    set box [$iterm getBBox]
    lassign [$gate getLocation] x y
    place_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] $y gate_diode [$gate getId]
  }
}
