# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------------

# KPB_SCAN_CHAINS lists each chain as {clock scan_in scan_out}. The flops of
# one clock are shared among its chains west to east, and each chain snakes
# through upright columns from the south edge, where its ports are.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Rough placement
# ============================================================================
# With every pin placed by the floorplan, the flow skips this placement, so
# it is run here to give the flops their locations.
set unplaced 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density [place_density_with_lb_addon] -overflow 0.2
}

# ============================================================================
# Clock of each scan flop
# ============================================================================
# The clock is traced back through buffers, inverters and clock gates to an
# input port. Flops behind an odd number of inverters form a clock of their
# own, named with a trailing ~.
proc clock_source {iterm} {
  set inverted 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan_stitch.tcl: [[$iterm getInst] getName] has an open clock pin"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName][expr {$inverted ? {~} : {}}]"
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} {
      error "scan_stitch.tcl: clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
      set inverted [expr {!$inverted}]
    } else {
      error "scan_stitch.tcl: clock of [[$iterm getInst] getName] comes from $master [$inst getName]"
    }
  }
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}

# ============================================================================
# Chains
# ============================================================================
set chains [dict create]
foreach chain $::env(KPB_SCAN_CHAINS) {
  lassign $chain clock scan_in scan_out
  dict lappend chains $clock [list $scan_in $scan_out]
}
foreach clock [dict keys $domains] {
  if {![dict exists $chains $clock]} {
    error "scan_stitch.tcl: no chain for the [llength [dict get $domains $clock]] flops on $clock"
  }
}

proc pin_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch.tcl: no port $name" }
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Snake order: upright columns of about two flop pitches, an even number of
# them, so that a chain starts and ends at the south edge.
proc snake {flops} {
  set count [llength $flops]
  if {$count < 2} { return $flops }
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width  [expr {max($x_high - $x_low, 1)}]
  set height [expr {max($y_high - $y_low, 1)}]
  set pitch  [expr {sqrt(double($width) * $height / $count)}]
  set columns [expr {max(2, 2 * int(round($width / (4.0 * $pitch))))}]

  set keyed {}
  foreach inst $flops x $xs y $ys {
    set column [expr {min($columns - 1, int(($x - $x_low) * $columns / ($width + 1.0)))}]
    set rank   [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The port keeps its net name. Its old driver, a tie cell in the RTL, is
# removed.
proc drive_port {port_name from_net label} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net   [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan_stitch.tcl: $port_name also feeds [[$iterm getInst] getName]"
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $driver }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $label]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm X] connect $net
  return $buffer
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-12s %-14s %-14s %8s  %s" clock scan_in scan_out flops "first ... last"]

dict for {clock flops} $domains {
  set ports [lsort -real -index 2 [lmap pair [dict get $chains $clock] {
    list {*}$pair [pin_x [lindex $pair 0]]
  }]]
  set count   [llength $ports]
  set by_x    [lmap item [lsort -real -index 0 [lmap inst $flops {
    list [lindex [center $inst] 0] $inst
  }]] { lindex $item 1 }]
  set share   [expr {int(ceil(double([llength $by_x]) / $count))}]

  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $ports $index] scan_in scan_out
    set members [lrange $by_x [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    if {![llength $members]} {
      error "scan_stitch.tcl: chain $scan_in on $clock has no flops"
    }
    set order [snake $members]

    set net [[$block findBTerm $scan_in] getNet]
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
      }
    }
    set label [string map {[ _ ] {}} $scan_out]_buffer
    set buffer [drive_port $scan_out $net $label]
    set last_box [[lindex $order end] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED

    puts $report [format "%-12s %-14s %-14s %8d  %s ... %s" $clock $scan_in $scan_out \
      [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report
