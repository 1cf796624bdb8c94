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
set tolerance    [expr {[info exists ::env(KPB_CLOCK_TOLERANCE)] ? $::env(KPB_CLOCK_TOLERANCE) : 0.10}]
set ::west_limit [expr {round(200 * $dbu)}]
source [file dirname [info script]]/clock_procs.tcl

proc update_timing {} {
  estimate_parasitics -placement
}

# ============================================================================
# Views of the partitions
# ============================================================================
load_view_insertion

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
    set leaf 0
    foreach group [leaf_groups $local 8] {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 2]}]
        set sum_y [expr {$sum_y + [lindex $sink 3]}]
      }
      insert_named $net [lmap sink $group {lindex $sink 1}] \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] ${name}_leaf_${index}_$leaf
      incr leaf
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
set partition_mean [partition_mean]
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
