# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan rules of the placed beam partition
# ----------------------------------------------------------------------------

# Run as: openroad -exit -no_init scripts/check_floorplan.tcl, with KPB_ODB
# naming the placed database. The expected pin edges are read from the
# partition port table of the specification. CHECK_FLOORPLAN_SIDES can
# replace some of them (port=edge ...), which the self-test uses.

set root [file dirname [file dirname [file normalize [info script]]]]
set spec $root/doc/plan.rst

set utilization_low  0.45
set utilization_high 0.58
set halo             20.0
set signal_layers    {Metal2 Metal3 Metal4 Metal5}
set supply_layers    {Metal1 Metal4 Metal5 TopMetal1}
set pin_supply_layer TopMetal1
set macro_order      {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FLOORPLAN CHECK FAIL: $message"
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / double($dbu)}
  }
}

# ============================================================================
# Expected pin edges
# ============================================================================
# Each row of the list-table "Partition ports" starts with its edge, then
# the port names in double back-quotes.
if {![file readable $spec]} {
  puts "FLOORPLAN CHECK FAIL: cannot read $spec"
  exit 1
}
set handle [open $spec]
set lines [split [read $handle] "\n"]
close $handle

set rows {}
set in_table 0
foreach line $lines {
  if {!$in_table} {
    set in_table [string match "*list-table:: Partition ports*" $line]
    continue
  }
  if {[regexp {^\S} $line]} break
  if {[regexp {^   \* - (.*)$} $line -> cell]} {
    lappend rows [list $cell]
  } elseif {[regexp {^     - (.*)$} $line -> cell] && [llength $rows]} {
    set row [lindex $rows end]
    lappend row $cell
    lset rows end $row
  } elseif {[regexp {^       (\S.*)$} $line -> more] && [llength $rows]} {
    set row [lindex $rows end]
    lset row end "[lindex $row end] $more"
    lset rows end $row
  }
}

set expected [dict create]
foreach row $rows {
  set edge [string tolower [string trim [lindex $row 0]]]
  foreach {match name} [regexp -all -inline {``([^`]+)``} [lindex $row 1]] {
    dict set expected $name $edge
  }
}
if {[dict size $expected] < 10} {
  puts "FLOORPLAN CHECK FAIL: partition port table not found in $spec"
  exit 1
}

if {[info exists ::env(CHECK_FLOORPLAN_SIDES)]} {
  foreach item $::env(CHECK_FLOORPLAN_SIDES) {
    lassign [split $item =] name edge
    dict set expected $name $edge
  }
}

# ============================================================================
# Database
# ============================================================================
read_db $::env(KPB_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [box_um [$block getDieArea]]
set core  [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ============================================================================
# Utilization
# ============================================================================
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Utilization %.3f (band %.2f to %.2f)" $utilization $utilization_low $utilization_high]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  fail [format "utilization %.3f outside %.2f to %.2f" $utilization $utilization_low $utilization_high]
}

# ============================================================================
# Macros: edge, orientation, order and keep-out
# ============================================================================
set west_to_east {}
foreach inst $macros {
  set name [$inst getName]
  set box  [box_um [$inst getBBox]]
  if {[$inst getOrient] ne "R0"} {
    fail "macro $name has orientation [$inst getOrient], not R0 (pins facing south)"
  }
  if {abs([lindex $box 3] - $core_y1) > 0.01} {
    fail "macro $name does not touch the north core edge"
  }
  lappend west_to_east [list [lindex $box 0] [[$inst getMaster] getName]]
}
set order [lmap item [lsort -real -index 0 $west_to_east] { lindex $item 1 }]
if {$order ne $macro_order} {
  fail "macros run west to east as {$order}, not {$macro_order}"
}

foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    if {[overlaps [box_um [$cell getBBox]] $keep_out]} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$cell getName] lies in the keep-out of [$inst getName]"
      }
    }
  }
  if {$intruders} {
    fail "$intruders cells lie within $halo um of macro [$inst getName]"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    set gap [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1)}]
    if {$gap < 2 * $halo - 0.01} {
      fail [format "macros %s and %s are %.2f um apart, less than two halos" \
        [$inst getName] [$other getName] $gap]
    }
  }
}

# ============================================================================
# Pins: edge and layer
# ============================================================================
set tolerance 1.0
set seen {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bus  [regsub {\[\d+\]$} $name {}]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [box_um $box] x0 y0 x1 y1
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $pin_supply_layer} {
          fail "supply pin $name is on $layer, not $pin_supply_layer"
        }
        continue
      }
      if {$layer ni $signal_layers} {
        fail "pin $name is on $layer, outside $signal_layers"
      }
      if {$x0 <= $die_x0 + $tolerance} {
        set edge west
      } elseif {$x1 >= $die_x1 - $tolerance} {
        set edge east
      } elseif {$y0 <= $die_y0 + $tolerance} {
        set edge south
      } elseif {$y1 >= $die_y1 - $tolerance} {
        set edge north
      } else {
        set edge inside
      }
      if {![dict exists $expected $bus]} {
        fail "port $name is not in the partition port table"
      } elseif {[dict get $expected $bus] ne $edge} {
        fail "pin $name is on the $edge edge, not [dict get $expected $bus]"
      }
      if {$bus eq "smp_clk"} {
        set height [expr {$die_y1 - $die_y0}]
        set position [expr {(($y0 + $y1) / 2 - $die_y0) / $height}]
        if {$position < 1.0 / 3 || $position > 2.0 / 3} {
          fail [format "smp_clk sits at %.0f%% of the west edge, outside its middle third" [expr {100 * $position}]]
        }
      }
    }
  }
  lappend seen $bus
}
dict for {name edge} $expected {
  if {$name ni $seen} {
    fail "port $name of the table is missing from the database"
  }
}

# ============================================================================
# Routing layers
# ============================================================================
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni $supply_layers} {
          fail "supply net [$net getName] uses [$layer getName]"
          break
        }
      }
    }
  }
}
set top_layer [$block getMaxRoutingLayer]
if {$top_layer > 0} {
  set layer_name [[[[ord::get_db] getTech] findRoutingLayer $top_layer] getName]
  if {$layer_name ne [lindex $signal_layers end]} {
    fail "the block's top routing layer is $layer_name, not [lindex $signal_layers end]"
  }
}

# ============================================================================
# Verdict
# ============================================================================
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] violations"
  exit 1
}
puts "FLOORPLAN CHECK PASS: [llength $macros] macros, [llength $seen] ports, utilization [format %.3f $utilization]"
