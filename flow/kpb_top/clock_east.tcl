# ----------------------------------------------------------------------------
# clock_east.tcl
# Sample clock trees east of the partitions, kept to the free channels
# ----------------------------------------------------------------------------

# East of the partitions the banks stand in one column, with logic in the
# gaps between them and in free columns west and east of them. The banks
# block Metal2 to Metal4, so a wire from one gap to another runs round the
# column. The tree builder's H-tree crossed the column on straight lines:
# in run top-route-11 the feed of engine 0's clock gate ran from the gap
# below engine 1's banks to engine 0's gap and read 0.66 ns of wire on
# global-route parasitics, one leaf of engine 0 read 4.60 ns on placement
# estimates and 6.20 ns on global-route parasitics, and engine 0's
# registers spread from 4.88 to 6.20 ns.
#
# This step replaces that tree with trunks that keep to the channels, so
# that placement estimates follow the routes:
#   - a feed from the clock port along the partition row channel that runs
#     on into a bank gap, through that gap to the east column;
#   - an east spine in the east column, north and south of the feed;
#   - from the spine, a trunk west along each gap that holds registers;
#   - each engine's clock gate moved to the east column at its own gap,
#     with the same spine and gap trunks below it for its registers.
# Registers in the east column hang on the spine by leaf buffers; those in
# the column west of the banks go with the nearest gap's trunk, whose west
# end reaches them. The banks' clocks keep the tree that the builder gave
# them below each gate, since an early bank clock only helps.
#
# Needs the procs and variables of clock_balance.tcl (build_trunk,
# insert_named, is_clock_cell, clock_input, output_net, inst_center,
# micron, bank_geometry, ::segment, ::pad_cell, gaps, port_net, port_y).

# Gap index of a point inside the bank column, or -1 outside it
proc bank_gap {x y} {
  if {$x < $::bank_x0 || $x > $::bank_x1} { return -1 }
  set gap 0
  foreach row $::bank_rows {
    if {$y < [lindex $row 0]} { return $gap }
    incr gap
  }
  return $gap
}

# Register names hold brackets, which get_pins reads as a pattern, so
# register clock pins are found by name in a table.
set ::clock_pin_table [dict create]
foreach pin [all_registers -clock_pins] {
  dict set ::clock_pin_table [get_full_name $pin] $pin
}

proc iterm_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $::clock_pin_table $name]} { return [dict get $::clock_pin_table $name] }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "clock_east.tcl: no single pin $name" }
  return $pin
}

set ::east_x [expr {$::bank_x1 + 30.0}]

proc feeds_partition {gate} {
  set net [output_net $gate]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] && ![string match RM_IHPSG13_* [[$load getMaster] getName]]} { return 1 }
    if {[string match *_clock_buffer* [$load getName]]} { return 1 }
  }
  return 0
}

proc sink_entry {iterm} {
  lassign [inst_center [$iterm getInst]] x y
  return [list [iterm_pin $iterm] $x $y]
}

# Gap that a point belongs to: its own inside the bank column, the nearest
# by height outside it; -1 in the east column.
proc east_gap {x y} {
  if {$x > $::bank_x1} { return -1 }
  set gap [bank_gap $x $y]
  if {$gap >= 0} { return $gap }
  set best 0
  set best_distance 1e9
  set low 0.0
  set index 0
  foreach row [concat $::bank_rows [list {1e9 1e9}]] {
    set high [lindex $row 0]
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    set low [lindex $row 1]
    incr index
  }
  return $best
}

proc gap_center {gap} {
  set low [expr {$gap == 0 ? [micron [[[ord::get_db_block] getCoreArea] yMin]] : [lindex $::bank_rows [expr {$gap - 1}] 1]}]
  set high [expr {$gap < [llength $::bank_rows] ? [lindex [lindex $::bank_rows $gap] 0] : [micron [[[ord::get_db_block] getCoreArea] yMax]]}]
  return [expr {($low + $high) / 2.0}]
}

# Builds the east spine and gap trunks below source_net, whose driver
# stands at (east_x, source_y). extra are further clock cells to feed
# {pin x y}. The registers of the east column and the heads of the gap
# trunks and gates get trunks of their own along the spine, so that the
# padding can delay each group at its root: on one shared trunk, the
# early registers near the source each needed pads of their own.
proc build_east {source_net source_y sinks extra name} {
  set spine {}
  set heads $extra
  set by_gap [dict create]
  foreach sink $sinks {
    lassign $sink pin x y
    set gap [east_gap $x $y]
    if {$gap < 0} {
      lappend spine $sink
    } else {
      dict lappend by_gap $gap $sink
    }
  }
  # Each gap's trunk is fed at the median of its registers and runs both
  # ways from there: fed from its east end, the registers near the feed
  # were up to 0.7 ns early against the far end and each of their leaves
  # needed pads of its own.
  dict for {gap gap_sinks} $by_gap {
    set gap_y [gap_center $gap]
    set xs [lsort -real [lmap sink $gap_sinks {lindex $sink 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach sink $gap_sinks {
      if {[lindex $sink 1] < $middle} { lappend west $sink } else { lappend east $sink }
    }
    set head [insert_named $source_net [lmap sink $gap_sinks {lindex $sink 0}] $::east_x $gap_y ${name}_gap_$gap]
    set head_net [get_nets [[output_net $head] getName]]
    if {[llength $west]} { build_trunk $head_net $middle $gap_y x -1 $west ${name}_gap_${gap}_west }
    if {[llength $east]} { build_trunk $head_net $middle $gap_y x  1 $east ${name}_gap_${gap}_east }
    lappend heads [list [get_pins [$head getName]/A] $::east_x $gap_y]
    puts [format "East trunk %s gap %d: %d sinks, fed at x %.0f um" $name $gap [llength $gap_sinks] $middle]
  }
  foreach {group suffix} [list $spine "" $heads _heads] {
    set north {}
    set south {}
    foreach sink $group {
      if {[lindex $sink 2] >= $source_y} { lappend north $sink } else { lappend south $sink }
    }
    if {[llength $north]} { build_trunk $source_net $::east_x $source_y y  1 $north ${name}_north$suffix }
    if {[llength $south]} { build_trunk $source_net $::east_x $source_y y -1 $south ${name}_south$suffix }
  }
}

# ============================================================================
# Sinks
# ============================================================================
set east_sinks {}
set east_gates {}
set queue [list $port_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [[[ord::get_db_block] findNet [get_full_name $net]] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_clock_cell $load]} {
      if {[clock_input $load] ne $iterm} continue
      if {[is_gate $load]} {
        if {![feeds_partition $load]} { lappend east_gates $load }
      } elseif {[output_net $load] ne "NULL"} {
        lappend queue [get_nets [[output_net $load] getName]]
      }
      continue
    }
    if {[[$load getMaster] isBlock]} continue
    if {[lindex [inst_center $load] 0] <= $::bank_x0} continue
    lappend east_sinks [sink_entry $iterm]
  }
}
puts "East of the partitions: [llength $east_sinks] registers on the port's tree, [llength $east_gates] clock gates"

# ============================================================================
# Gates
# ============================================================================
# Each gate stands in the east column at its own gap, the gap that holds
# most of its registers, and its registers get trunks of their own.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set gate_spine {}
foreach gate $east_gates {
  set gate_sinks [lmap iterm [sinks_below [output_net $gate]] {sink_entry $iterm}]
  set count [dict create]
  foreach sink $gate_sinks {
    set gap [bank_gap [lindex $sink 1] [lindex $sink 2]]
    if {$gap >= 0} { dict incr count $gap }
  }
  set own -1
  set most 0
  dict for {gap number} $count {
    if {$number > $most} { set own $gap; set most $number }
  }
  set gate_y [expr {$own >= 0 ? [gap_center $own] : [lindex [inst_center $gate] 1]}]
  set master [$gate getMaster]
  $gate setLocation [expr {round(($::east_x + 10.0) * $dbu)}] \
    [expr {round($gate_y * $dbu - [$master getHeight] / 2)}]
  $gate setPlacementStatus PLACED
  build_east [get_nets [[output_net $gate] getName]] $gate_y $gate_sinks {} [$gate getName]_east

  # sg13g2_slgcp_1 gave 1.23 ns of slew on its own trunks and the banks'
  # branch, so a buffer beside the gate drives them all.
  set gate_net [output_net $gate]
  set loads {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [iterm_pin $iterm] }
  }
  insert_buffer -buffer_cell $::pad_cell -net [get_nets [$gate_net getName]] -load_pins $loads \
    -location [list [expr {$::east_x + 10.0}] $gate_y] -buffer_name [$gate getName]_clock_buffer \
    -net_name [$gate getName]_clock
  lappend gate_spine [list [get_pins [$gate getName]/CLK] [expr {$::east_x + 10.0}] $gate_y]
  puts [format "Gate %s moved to the east column at %.1f um, %d registers" [$gate getName] $gate_y [llength $gate_sinks]]
}

# ============================================================================
# Feed and spine
# ============================================================================
# The feed runs along the partition row channel nearest the port that
# continues into a bank gap.
set feed_y ""
foreach gap $gaps {
  lassign $gap low high
  if {$low <= [micron [[[ord::get_db_block] getCoreArea] yMin]] + 1.0} continue
  set center [expr {($low + $high) / 2.0}]
  set in_bank 0
  foreach row $::bank_rows {
    if {$center > [lindex $row 0] - 20.0 && $center < [lindex $row 1] + 20.0} { set in_bank 1 }
  }
  if {$in_bank} continue
  if {$feed_y eq "" || abs($center - $port_y) < abs($feed_y - $port_y)} { set feed_y $center }
}
if {$feed_y eq ""} { error "clock_east.tcl: no partition row channel runs on into a bank gap" }

set spine_head [insert_named $port_net [lmap sink [concat $east_sinks $gate_spine] {lindex $sink 0}] \
  $::east_x $feed_y east_spine_head]
build_east [get_nets [[output_net $spine_head] getName]] $feed_y $east_sinks $gate_spine east

# The gaps between bank pairs are kept free of cells, so the feed crosses
# the bank column on one buffer in the west column: trunk buffers placed
# in the gap were legalized into the next engine's gap, across a bank.
set bridge_x [expr {$::bank_x0 - 20.0}]
set bridge [insert_named $port_net [list [get_pins [$spine_head getName]/A]] $bridge_x $feed_y east_feed_bridge]
build_trunk $port_net 100.0 $feed_y x 1 [list [list [get_pins [$bridge getName]/A] $bridge_x $feed_y]] east_feed

remove_unloaded
puts [format "East clock: feed at %.1f um, spine at x %.1f um" $feed_y $::east_x]
