# ----------------------------------------------------------------------------
# clock_procs.tcl
# Clock tree procedures shared by the clock tree stage and the ECO
# ----------------------------------------------------------------------------

# The caller defines update_timing, which brings the timer's parasitics up
# to date after an edit: placement estimates in the clock tree stage,
# nothing in the ECO, whose timer reads sign-off's extraction.

set ::pad_cell  sg13g2_buf_16
# Padding drives only the next pad or one clock cell's input, so it uses a
# small buffer: in run top-route-10, 571 pads of the trunk buffer's size
# took most of the 27.9 mW that the clock tree drew in standby.
set ::delay_cell sg13g2_buf_4
set ::balance_count 0
set ::pad_prefix clock_pad

proc micron {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ============================================================================
# Clock tree as seen from the database
# ============================================================================
# Clock cells are buffers, inverters and clock gates on the clock nets.
# Every other load is a sink: a register's clock pin, an SRAM clock or a
# partition's clock pin, whose registers follow after the view's insertion.
proc is_clock_cell {inst} {
  set name [[$inst getMaster] getName]
  return [regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} $name]
}

proc view_insertion {lib_file pin_name} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  set at [string first "timing_type : max_clock_tree_path;" $text $start]
  if {$start < 0 || $at < 0} {
    error "clock_balance.tcl: no clock tree path for $pin_name in $lib_file"
  }
  regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> rise
  return $rise
}

# SRAM clocks are left out of the ranges: an early SRAM clock only helps,
# since its read data has the longest paths and its data inputs need
# 0.94 ns of hold at slow.
proc sink_arrival {iterm} {
  set inst [$iterm getInst]
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { return {} }
  set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { return {} }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival < -1e10 || $arrival > 1e10} { return {} }
  set master [[$inst getMaster] getName]
  if {[dict exists $::view_insertion $master]} {
    set arrival [expr {$arrival + [dict get $::view_insertion $master]}]
  }
  return $arrival
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc clock_input {inst} {
  set pin [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return NULL }
  return $iterm
}

proc is_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

# Sinks below a net through buffers and inverters: registers, and gates,
# which end the walk. Banks and partitions are left out.
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[is_clock_cell $load] && [clock_input $load] eq $iterm} {
      if {[is_gate $load]} {
        lappend sinks $iterm
      } else {
        set out [output_net $load]
        if {$out ne "NULL"} { lappend sinks {*}[sinks_below $out] }
      }
    } elseif {![$master isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc bank_geometry {} {
  set block [ord::get_db_block]
  set x0 1e9
  set x1 -1e9
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [micron [$box xMin]])}]
    set x1 [expr {max($x1, [micron [$box xMax]])}]
    lappend rows [list [micron [$box yMin]] [micron [$box yMax]]]
  }
  set ::bank_x0 $x0
  set ::bank_x1 $x1
  set ::bank_rows [lsort -real -index 0 $rows]
}

# Clock cells that a clock cell drives
proc clock_children {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} { return {} }
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_clock_cell $load] && [clock_input $load] eq $iterm} { lappend children $load }
  }
  return $children
}

# Earliest and latest sink below a clock cell. A proc named in extra gives
# a delay that a clock cell's output will get, added below that cell.
proc subtree_range {inst {extra ""}} {
  set low 1e9
  set high -1e9
  set net [output_net $inst]
  if {$net eq "NULL"} { return [list $low $high] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_clock_cell $load] && [clock_input $load] eq $iterm} {
      lassign [subtree_range $load $extra] child_low child_high
      set low  [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
    } else {
      set arrival [sink_arrival $iterm]
      if {$arrival eq ""} continue
      set low  [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  if {$extra eq "" || $low > 1e8} { return [list $low $high] }
  set delay [$extra $inst]
  return [list [expr {$low + $delay}] [expr {$high + $delay}]]
}

proc pad_input {inst} {
  set iterm [clock_input $inst]
  set net [$iterm getNet]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  lassign [inst_center $inst] x y
  incr ::balance_count
  insert_buffer -buffer_cell $::delay_cell -net [get_nets [$net getName]] -load_pins $pin \
    -location [list $x $y] -buffer_name ${::pad_prefix}_$::balance_count \
    -net_name ${::pad_prefix}_net_$::balance_count
}

# Pads the input of a clock cell with as many buffers as bring its earliest
# sink towards the target while its latest stays within the target plus
# the tolerance, and then does the same for each clock cell below it, so
# that a delay is shared as high in the tree as it can be.
proc balance {inst target tolerance} {
  lassign [subtree_range $inst] low high
  if {$low > 1e8} return
  set step 0.12
  for {set round 0} {$round < 5} {incr round} {
    if {$low >= $target - $tolerance} break
    set count [expr {min(int(floor(($target + $tolerance - $high) / $step)), int(round(($target - $low) / $step)))}]
    puts [format "balance %s: %.3f to %.3f, %d pads" [$inst getName] $low $high $count]
    if {$count < 1} break
    for {set i 0} {$i < $count} {incr i} { pad_input $inst }
    update_timing
    lassign [subtree_range $inst] new_low new_high
    set step [expr {max(0.03, ($new_high - $high) / $count)}]
    set low $new_low
    set high $new_high
  }
  foreach child [clock_children $inst] { balance $child $target $tolerance }
}

# Clock buffers left without loads are removed, from the leaves up.
proc remove_unloaded {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![is_clock_cell $inst] || ![string match {*buf*} [[$inst getMaster] getName]]} continue
      set net [output_net $inst]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        incr loads [llength [$net getBTerms]]
      }
      if {$loads == 0} {
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
}

proc insert_named {net pins x y name} {
  insert_buffer -buffer_cell $::pad_cell -net $net -load_pins $pins -load_pins_on_diff_nets \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[regexp "^${name}\\d*\$" [$inst getName]]} { return $inst }
  }
  error "clock_procs.tcl: buffer $name was not inserted"
}

# Splits sinks, each {distance pin x y}, into groups of at most size by
# halving along the wider spread, so that a leaf buffer serves registers
# that stand close together. In order along the trunk alone, a leaf of
# run top-route-12 took registers of the column west of the banks that
# stood 514 um apart, with 333 ps of clock slew at the typical corner.
proc leaf_groups {sinks size} {
  set count [llength $sinks]
  if {$count <= $size} { return [expr {$count ? [list $sinks] : {}}] }
  set xs [lmap sink $sinks {lindex $sink 2}]
  set ys [lmap sink $sinks {lindex $sink 3}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
  set sorted [lsort -real -index $index $sinks]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {int(round($count * ($groups / 2) / double($groups)))}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
                 [leaf_groups [lrange $sorted $first end] $size]]
}

# Each partition's register insertion at the slow corner, from its view
proc load_view_insertion {} {
  set ::view_insertion [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
    if {[dict exists $::view_insertion [$master getName]]} continue
    dict set ::view_insertion [$master getName] \
      [view_insertion $::env(KPB_BLOCK_VIEWS)/[$master getName]_slow.lib smp_clk]
  }
}

# Mean insertion of the partitions' registers: clock pin arrival and view
proc partition_mean {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
    set sum [expr {$sum + [sink_arrival [$inst findITerm smp_clk]]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Pins that report_check_types lists as violating the given limits
proc violator_pins {args} {
  utl::teeStringBegin
  report_check_types {*}$args -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(?:[-0-9.]+\s+)?\(VIOLATED\)} $line -> name]} continue
    if {[string first / $name] < 0} continue
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { error "clock_procs.tcl: no pin $name in the violator report" }
    lappend pins $pin
  }
  return $pins
}

# Clock nets over the fanout limit. get_property is_clock holds only at
# register clock pins, so the clock network is the timer's list of clock
# nets.
proc clock_fanout_nets {} {
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
  set found [dict create]
  foreach driver [violator_pins -max_fanout] {
    set net [get_nets -of_objects $driver]
    if {[dict exists $clock_nets [get_full_name $net]]} { dict set found [get_full_name $net] $driver }
  }
  return $found
}

# The trunks' segments and leaves can carry more loads than the Liberty
# fanout limit of 8, with the antenna diodes of the route on top. The loads
# of each such clock net are split, in order along the net, over buffers
# of the driver's size, so every sink of the net stays at the same depth.
proc split_clock_fanout {nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set splits 0
  dict for {name driver} $nets {
    set net [get_nets -of_objects $driver]
    set located {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      if {!$found} { error "clock_procs.tcl: no position for [get_full_name $load]" }
      lappend located [list $load $x $y]
    }
    set xs [lmap item $located {lindex $item 1}]
    set ys [lmap item $located {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set located [lsort -integer -index $axis $located]
    set groups [expr {([llength $located] + 6) / 7}]
    set size [expr {([llength $located] + $groups - 1) / $groups}]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    for {set first 0} {$first < [llength $located]} {incr first $size} {
      set group [lrange $located $first [expr {$first + $size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
      }
      insert_buffer -buffer_cell $master -net $net -load_pins [lmap item $group {lindex $item 0}] \
        -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]] \
        -buffer_name eco_clock_split
      incr splits
    }
    puts "ECO clock fanout [get_full_name $driver]: [llength $located] loads over $groups buffers"
  }
  return $splits
}
