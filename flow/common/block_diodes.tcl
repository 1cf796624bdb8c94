# ----------------------------------------------------------------------------
# block_diodes.tcl
# Antenna diodes at the pins of hardened blocks
# ----------------------------------------------------------------------------

# The wire inside an SRAM or a partition is not in this level's antenna
# check, which sees only the pin's gate area. Each block input therefore
# gets a diode beside its pin, and every gate on the same net one beside
# the gate. A partition's output is no driver in this check either, so the
# gates that it drives get diodes too. SRAM outputs are left out, because
# their drivers sit at the pin.
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set edge [$inst getBBox]

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[diode_exempt $net]} continue

    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2 - [$::diode_master getWidth] / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 - [$::diode_master getHeight] / 2}]
      set gaps [list \
        [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}] \
        [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}]]
      switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set y [expr {[$edge yMin] - [$::diode_master getHeight]}] }
        1 { set y [$edge yMax] }
        2 { set x [expr {[$edge xMin] - [$::diode_master getWidth]}] }
        3 { set x [$edge xMax] }
      }
      place_diode $net $x $y block_diode "[$inst getId],[$iterm getMTerm]"
      protect_gates $net
    } elseif {[$iterm isOutputSignal] && ![string match RM_IHPSG13_* [$master getName]]} {
      protect_gates $net
    }
  }
}
