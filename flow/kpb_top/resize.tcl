# ----------------------------------------------------------------------------
# resize.tcl
# Placement repair of the top, cells out of the partitions
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../common/repair.tcl

# A chain of rebuffer cells that the common repair removes was also the
# repeater chain of its long net, and the repair after it adds no buffer,
# so design rules are repaired once more here. In run top-route-11 this
# found 16 slew and 22 fanout misses on placement estimates and added 27
# buffers.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -match_cell_footprint -verbose

# Repair buffers long nets along a straight line, so repeaters of a net
# that runs round a partition can land inside it, too far from a free row
# for the legalizer. Each such cell is moved to the nearest row outside the
# partition before detailed placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(KPB_MACRO_HALO) * $dbu)}]
set core  [$block getCoreArea]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kpb_beam"} {
    lappend partitions [$inst getBBox]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach partition $partitions {
    if {$x <= [$partition xMin] - $halo || $x >= [$partition xMax] + $halo ||
        $y <= [$partition yMin] - $halo || $y >= [$partition yMax] + $halo} continue
    set below [expr {[$partition yMin] - $halo - [$box getDY]}]
    set above [expr {[$partition yMax] + $halo}]
    if {($y - $below < $above - $y && $below >= [$core yMin]) || $above + [$box getDY] > [$core yMax]} {
      set new_y $below
    } else {
      set new_y $above
    }
    $inst setLocation [$box xMin] $new_y
    incr moved
    break
  }
}
puts "Cells moved out of the partitions: $moved"
