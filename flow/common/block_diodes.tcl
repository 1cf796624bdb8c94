# ----------------------------------------------------------------------------
# block_diodes.tcl
# Antenna diodes at gates driven by hardened partitions
# ----------------------------------------------------------------------------

# A partition's abstract gives its outputs no diffusion area, and its own
# port diodes cover only its inputs. Every gate that a partition output
# drives gets a diode beside it before global routing, because the parent's
# wire to that gate is otherwise judged against no driver at all.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set gate [$load getInst]
      if {[[$gate getMaster] isBlock]} continue
      lassign [$gate getLocation] x y
      set cell [odb::dbInst_create $block $diode "block_diode_[incr diodes]"]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
    }
  }
}
puts "Block diodes: $diodes"

global_connect
detailed_placement
check_placement -verbose
