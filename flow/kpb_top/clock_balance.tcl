# ----------------------------------------------------------------------------
# clock_balance.tcl
# Sample clock tree balanced to the partitions' registers
# ----------------------------------------------------------------------------

# The tree builder balances the partitions' clock pins on their view's
# insertion delay only on average. Its H-tree puts branch buffers that fall
# on a partition into the row channels, so the west spine was clocked from
# the middle of the die through 700 um of channel wire, 0.7 to 1.0 ns after
# the rest. This step gives the west spine a tree of its own from the clock
# port, buffers each root gate's output, and then pads every branch from
# the root down until its sinks arrive within the tolerance of the target:
# the mean insertion of the partitions' registers, or the latest top leaf
# if that is later.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::pad_cell  sg13g2_buf_16
# Padding drives only the next pad or one clock cell's input, so it uses a
# small buffer: in run top-route-10, 571 pads of the trunk buffer's size
# took most of the 27.9 mW that the clock tree drew in standby.
set ::delay_cell sg13g2_buf_4
set tolerance    [expr {[info exists ::env(KPB_CLOCK_TOLERANCE)] ? $::env(KPB_CLOCK_TOLERANCE) : 0.10}]
set ::west_limit [expr {round(200 * $dbu)}]
set ::balance_count 0

proc micron {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc update_timing {} {
  estimate_parasitics -placement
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

# Earliest and latest sink below a clock cell, and the sinks themselves
proc subtree_range {inst} {
  set low 1e9
  set high -1e9
  set net [output_net $inst]
  if {$net eq "NULL"} { return [list $low $high] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_clock_cell $load] && [clock_input $load] eq $iterm} {
      lassign [subtree_range $load] child_low child_high
      set low  [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
    } else {
      set arrival [sink_arrival $iterm]
      if {$arrival eq ""} continue
      set low  [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  return [list $low $high]
}

proc pad_input {inst} {
  set iterm [clock_input $inst]
  set net [$iterm getNet]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  lassign [inst_center $inst] x y
  incr ::balance_count
  insert_buffer -buffer_cell $::delay_cell -net [get_nets [$net getName]] -load_pins $pin \
    -location [list $x $y] -buffer_name clock_pad_$::balance_count -net_name clock_pad_net_$::balance_count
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
  set net [output_net $inst]
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_clock_cell $load] && [clock_input $load] eq $iterm} {
      balance $load $target $tolerance
    }
  }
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

# ============================================================================
# Views of the partitions
# ============================================================================
set ::view_insertion [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
  if {[dict exists $::view_insertion [$master getName]]} continue
  dict set ::view_insertion [$master getName] \
    [view_insertion $::env(KPB_BLOCK_VIEWS)/[$master getName]_slow.lib smp_clk]
}

set_propagated_clock [all_clocks]
update_timing

proc report_sinks {title} {
  set block [ord::get_db_block]
  set arrivals {}
  set west {}
  set partitions {}
  foreach pin [all_registers -clock smp_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[is_clock_cell $inst]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set arrival [sink_arrival $iterm]
    if {$arrival eq ""} continue
    if {[[$inst getMaster] isBlock] && ![string match RM_* [[$inst getMaster] getName]]} {
      lappend partitions $arrival
    } elseif {[lindex [$inst getLocation] 0] < $::west_limit} {
      lappend west $arrival
    } else {
      lappend arrivals $arrival
    }
  }
  set all [lsort -real [concat $arrivals $west]]
  set count [llength $all]
  puts [format "%-28s top %4d sinks %.3f to %.3f (5%% %.3f, 95%% %.3f), west %.3f to %.3f, partitions %s" \
    $title $count [lindex $all 0] [lindex $all end] \
    [lindex $all [expr {int($count * 0.05)}]] [lindex $all [expr {int($count * 0.95)}]] \
    [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$west] \
    [lmap value $partitions {format %.3f $value}]]
  return $all
}

report_sinks "Clock tree as built"

# ============================================================================
# Delay chains
# ============================================================================
# The tree builder delays the register tree by some 1.9 ns to meet the
# partitions' pins through their views, and the macro tree by 1.4 ns.
# The chains are taken out and the long wires they leave are buffered
# every 300 um, so that the padding below starts from the earliest tree
# and wire delay, which scales less than cell delay between corners, is
# a small share of every branch.
# Only the sample clock's chains are taken out: the fabric clock's tree is
# not reworked, and without its chains its port registers spread over
# 2.08 ns in run top-route-10, against 0.33 ns in top-route-9.
proc clock_root {inst} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set iterm [clock_input $inst]
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![is_clock_cell $driver]} { return "" }
    set inst $driver
  }
  return ""
}

set bypassed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  if {[clock_root $inst] ne "smp_clk"} continue
  set input_net [[clock_input $inst] getNet]
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  incr bypassed
}
remove_unloaded
update_timing
repair_clock_nets -max_wire_length 300
update_timing
puts "Delay buffers bypassed: $bypassed"
report_sinks "Delay chains bypassed"

# ============================================================================
# Root gate buffers
# ============================================================================
# sg13g2_slgcp_1 drove each partition's clock pin with about 1 ns of slew.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
  set iterm [$inst findITerm smp_clk]
  set net [$iterm getNet]
  set pin [get_pins [$inst getName]/smp_clk]
  set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
  set origin [$inst getLocation]
  set x [expr {[micron [lindex $origin 0]] - 6.0}]
  set y [micron [expr {[lindex $origin 1] + ([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $::pad_cell -net [get_nets [$net getName]] -load_pins $pin \
    -location [list $x $y] -buffer_name [$inst getName]_clock_buffer \
    -net_name [$inst getName]_clock
}

# ============================================================================
# West spine and channel trees
# ============================================================================
# Every sample-clock register west of the partitions' east edge, and each
# root gate, is taken off the H-tree. Each row channel gets a trunk from
# the west spine eastwards, and the spine gets one northwards and one
# southwards from the clock port, with a buffer every 300 um and a leaf
# buffer for every eight registers. The padding below then delays the
# trunks to the target.
set ::segment 300.0
set spine_x 40.0
set partition_east 0
set gaps {}
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
  set box [$inst getBBox]
  set partition_east [expr {max($partition_east, [micron [$box xMax]])}]
  lappend rows [list [micron [$box yMin]] [micron [$box yMax]]]
}
set rows [lsort -real -index 0 $rows]
set previous [micron [[$block getCoreArea] yMin]]
foreach row $rows {
  lappend gaps [list $previous [lindex $row 0]]
  set previous [lindex $row 1]
}

proc insert_named {net pins x y name} {
  insert_buffer -buffer_cell $::pad_cell -net $net -load_pins $pins -load_pins_on_diff_nets \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[regexp "^${name}\\d*\$" [$inst getName]]} { return $inst }
  }
  error "clock_balance.tcl: buffer $name was not inserted"
}

# Builds a trunk from (x, y) along one axis. Each sink is {pin x y}.
proc build_trunk {source_net x y axis sign sinks name} {
  set keyed {}
  foreach sink $sinks {
    lassign $sink pin sink_x sink_y
    set distance [expr {$axis eq "x" ? $sign * ($sink_x - $x) : $sign * ($sink_y - $y)}]
    lappend keyed [list [expr {max(0.0, $distance)}] $pin $sink_x $sink_y]
  }
  set keyed [lsort -real -index 0 $keyed]
  set net $source_net
  set index 0
  while {[llength $keyed]} {
    set position [expr {$index * $::segment}]
    set trunk_x [expr {$axis eq "x" ? $x + $sign * $position : $x}]
    set trunk_y [expr {$axis eq "y" ? $y + $sign * $position : $y}]
    set trunk [insert_named $net [lmap sink $keyed {lindex $sink 1}] $trunk_x $trunk_y ${name}_trunk_$index]
    set net [get_nets [[output_net $trunk] getName]]

    # Clock cells (channel heads, root gates) stay on the trunk, so that
    # each can be padded alone. Registers get leaf buffers.
    set local {}
    set rest {}
    foreach sink $keyed {
      if {[lindex $sink 0] >= $position + $::segment} {
        lappend rest $sink
      } elseif {![is_clock_cell [sta::sta_to_db_inst [get_cells -of_objects [lindex $sink 1]]]]} {
        lappend local $sink
      }
    }
    for {set first 0} {$first < [llength $local]} {incr first 8} {
      set group [lrange $local $first [expr {$first + 7}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 2]}]
        set sum_y [expr {$sum_y + [lindex $sink 3]}]
      }
      insert_named $net [lmap sink $group {lindex $sink 1}] \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] ${name}_leaf_${index}_$first
    }
    set keyed $rest
    incr index
  }
}

set port_net [get_nets [[[$block findBTerm smp_clk] getNet] getName]]
set port_y [micron [[[$block findBTerm smp_clk] getBBox] yMin]]
# Registers up to the bank column's west edge go on the west trunks, those
# of the column west of the banks too, since the row channels end beside
# them. Registers behind a clock gate stay below their gate.
bank_geometry
set gated [dict create]
foreach inst [$block getInsts] {
  if {![is_gate $inst] || [output_net $inst] eq "NULL"} continue
  foreach iterm [sinks_below [output_net $inst]] { dict set gated [[$iterm getInst] getName] 1 }
}
set spine_sinks {}
set channel_sinks [lrepeat [llength $gaps] {}]
foreach pin [all_registers -clock smp_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock] || [is_clock_cell $inst]} continue
  if {[dict exists $gated [$inst getName]]} continue
  lassign [inst_center $inst] x y
  if {$x > $::bank_x0} continue
  if {$x < [micron $::west_limit]} {
    lappend spine_sinks [list $pin $x $y]
    continue
  }
  set best 0
  set best_distance 1e9
  for {set i 0} {$i < [llength $gaps]} {incr i} {
    lassign [lindex $gaps $i] low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
    if {$distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  lset channel_sinks $best [concat [lindex $channel_sinks $best] [list [list $pin $x $y]]]
}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set net [output_net $inst]
  set feeds_partition 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set feeds_partition 1 }
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[string match *_clock_buffer* [$load getName]]} { set feeds_partition 1 }
  }
  if {!$feeds_partition} continue
  lassign [inst_center $inst] x y
  lappend spine_sinks [list [get_pins [$inst getName]/CLK] $x $y]
}

for {set i 0} {$i < [llength $gaps]} {incr i} {
  set sinks [lindex $channel_sinks $i]
  if {![llength $sinks]} continue
  lassign [lindex $gaps $i] low high
  set channel_y [expr {($low + $high) / 2}]
  set head [insert_named $port_net [lmap sink $sinks {lindex $sink 0}] 100.0 $channel_y channel_$i]
  set head_net [get_nets [[output_net $head] getName]]
  set head_pin [get_pins [$head getName]/A]
  # The head only marks the channel's entry; its trunk replaces it.
  build_trunk $head_net 100.0 $channel_y x 1 $sinks channel_$i
  lappend spine_sinks [list $head_pin 100.0 $channel_y]
}

set north {}
set south {}
foreach sink $spine_sinks {
  if {[lindex $sink 2] >= $port_y} { lappend north $sink } else { lappend south $sink }
}
set head [insert_named $port_net [lmap sink [concat $north $south] {lindex $sink 0}] $spine_x $port_y west_clock_head]
set head_net [get_nets [[output_net $head] getName]]
build_trunk $head_net $spine_x $port_y y  1 $north spine_north
build_trunk $head_net $spine_x $port_y y -1 $south spine_south

remove_unloaded

# ============================================================================
# East of the partitions
# ============================================================================
source [file dirname [info script]]/clock_east.tcl

update_timing

# Long leaf wires get a buffer beside their sinks, so that the clock slew
# stays within the limit at every corner.
set slow_leaves [dict create]
foreach pin [all_registers -clock smp_clk -clock_pins] {
  if {[get_property $pin slew_max_rise] < 0.12} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  dict lappend slow_leaves [get_full_name $driver] $pin
}
set split 0
dict for {driver pins} $slow_leaves {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [inst_center [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  incr split
  insert_named [get_nets -of_objects $driver] $pins [expr {$sum_x / [llength $pins]}] \
    [expr {$sum_y / [llength $pins]}] clock_leaf_split_$split
}
puts "Clock leaves split for slew: $split"
update_timing

# ============================================================================
# Padding
# ============================================================================
set arrivals [report_sinks "Before padding"]
set partition_mean 0.0
set partition_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
  set partition_mean [expr {$partition_mean + [sink_arrival [$inst findITerm smp_clk]]}]
  incr partition_count
}
set partition_mean [expr {$partition_mean / $partition_count}]
set late_leaf [lindex $arrivals [expr {int([llength $arrivals] * 0.97)}]]
set target [expr {max($partition_mean, $late_leaf - $tolerance)}]
puts [format "Clock target %.3f ns (partition registers %.3f, 97%% of top sinks %.3f)" \
  $target $partition_mean $late_leaf]

foreach iterm [[[$block findBTerm smp_clk] getNet] getITerms] {
  set load [$iterm getInst]
  if {[is_clock_cell $load]} { balance $load $target $tolerance }
}

# ============================================================================
# Fabric clock
# ============================================================================
# The fabric clock keeps the builder's tree, but the long-wire buffers above
# land on some of its branches only: on placement estimates its registers
# spread from 2.20 to 3.82 ns, against the 0.6 ns around their mean that
# the port registers may differ. Its early branches are padded the same way
# to the 97th percentile of its registers, less the tolerance.
proc hclk_sinks {title} {
  set arrivals {}
  foreach pin [all_registers -clock hclk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[is_clock_cell $inst]} continue
    set arrival [sink_arrival [$inst findITerm [get_property $pin lib_pin_name]]]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts [format "%-28s hclk %4d sinks %.3f to %.3f (5%% %.3f, 95%% %.3f)" $title $count \
    [lindex $arrivals 0] [lindex $arrivals end] \
    [lindex $arrivals [expr {int($count * 0.05)}]] [lindex $arrivals [expr {int($count * 0.95)}]]]
  return $arrivals
}
update_timing
set hclk_arrivals [hclk_sinks "Fabric clock before padding"]
set hclk_target [expr {[lindex $hclk_arrivals [expr {int([llength $hclk_arrivals] * 0.97)}]] - $tolerance}]
puts [format "Fabric clock target %.3f ns" $hclk_target]
set hclk_first $::balance_count
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
  set load [$iterm getInst]
  if {[is_clock_cell $load]} { balance $load $hclk_target $tolerance }
}
update_timing
hclk_sinks "Fabric clock padded ([expr {$::balance_count - $hclk_first}])"
report_sinks "Padded ($::balance_count buffers)"
detailed_placement
update_timing
report_sinks "Padded and legalized"
hclk_sinks "Fabric clock legalized"
