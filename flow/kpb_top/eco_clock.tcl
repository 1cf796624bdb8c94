# ----------------------------------------------------------------------------
# eco_clock.tcl
# Clock trees of the routed top balanced on sign-off's extraction
# ----------------------------------------------------------------------------

# The clock tree stage balances both clocks on placement estimates. On
# sign-off's extraction of run top-route-12 that balance had moved:
#   - the top's registers east of the partitions arrived at 2.9 to 3.2 ns at
#     the slow corner, 0.16 to 0.28 ns before the partitions' registers on
#     average and the engines' record registers up to 0.55 ns before, while
#     the west spine's input registers arrived at 3.4 to 3.7 ns, 0.549 ns
#     from the mean of the port registers;
#   - the fabric clock's branch to u_config, which the router led round the
#     banks, arrived 0.97 ns after the mean of its port registers;
#   - one leaf drove two registers 300 um from the rest, with 396 ps of
#     clock slew at the slow corner and 333 at the typical.
# This step is the ECO's clock part, on sign-off's parasitics of the routed
# database. It pads the early branches of the sample clock up to the
# partitions' register insertion and those of the fabric clock up to their
# latest registers, less the skew they may keep, then splits the clock nets
# over the fanout limit and every leaf whose clock slew is high into groups
# of registers that stand together. A pad stands beside the clock cell
# whose input it delays, so the routed wires keep their length and the new
# nets are short.
#
# Needs clock_procs.tcl and the ECO's timer with sign-off's parasitics.

# A pad's delay is not measured after it is inserted: once a net's pins
# change, the timer no longer counts its extracted wire. In a first trial on
# run top-route-12, which padded and measured in turn, one trunk read
# 0.16 ns earlier after its first pad, took ten, and engine 1's registers
# ended up to 0.8 ns late on sign-off's extraction. Every pad count is planned on the extraction as read,
# with a fixed pad delay, and the pads are inserted afterwards.
proc update_timing {} {}
set ::pad_prefix eco_clock_pad

# The views are written without derates, and the top's late cell derate
# of 1.05 applies to the partition's tree as to its own cells. The
# insertion is derated here to match the late pin arrivals it is added to:
# underated, it put the partition registers about 0.08 ns early.
set view_derate 1.05
load_view_insertion
dict for {master insertion} $::view_insertion {
  dict set ::view_insertion $master [expr {$insertion * $view_derate}]
  puts [format "ECO view insertion %s %.3f ns, derated %.3f ns" $master $insertion \
    [dict get $::view_insertion $master]]
}

# ============================================================================
# Arrivals and the pad delay
# ============================================================================
proc clock_sinks {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[is_clock_cell $inst]} continue
    set arrival [sink_arrival [$inst findITerm [get_property $pin lib_pin_name]]]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  return [lsort -real $arrivals]
}

proc report_clock {clock title} {
  set arrivals [clock_sinks $clock]
  set count [llength $arrivals]
  set sum 0.0
  foreach value $arrivals { set sum [expr {$sum + $value}] }
  puts [format "ECO %-8s %-24s %4d sinks %.3f to %.3f, mean %.3f (5%% %.3f, 95%% %.3f)" $clock $title \
    $count [lindex $arrivals 0] [lindex $arrivals end] [expr {$sum / $count}] \
    [lindex $arrivals [expr {int($count * 0.05)}]] [lindex $arrivals [expr {int($count * 0.95)}]]]
  return $arrivals
}

# The mean delay of the clock tree stage's pads, from each pad's input to
# the next cell's input, on the extraction
set sum 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::delay_cell || ![string match clock_pad_* [$inst getName]]} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set next [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set this [get_pins "[$inst getName]/A"]
    set sum [expr {$sum + [get_property $next arrival_max_rise] - [get_property $this arrival_max_rise]}]
    incr count
  }
}
if {$count < 10} { error "eco_clock.tcl: only $count pads of the clock tree stage to measure" }
set ::pad_delay [expr {$sum / $count}]
puts [format "ECO pad delay %.3f ns at the slow corner, mean of %d pads" $::pad_delay $count]

# Self-test of the plan check: a plan on twice the pad delay must fail it
set selftest [expr {[info exists ::env(KPB_ECO_SELFTEST)] ? $::env(KPB_ECO_SELFTEST) : ""}]
if {$selftest eq "bad_plan"} {
  set ::pad_delay [expr {2 * $::pad_delay}]
  puts [format "ECO self-test bad_plan: pads planned at %.3f ns" $::pad_delay]
} elseif {$selftest ne ""} {
  error "eco_clock.tcl: KPB_ECO_SELFTEST is bad_plan or unset, not $selftest"
}

# Leaves with high clock slew, split after the pads
set slew_limit 0.120
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] < $slew_limit} continue
  set net [get_nets -of_objects $pin]
  dict set slow_nets [get_full_name $net] $net
}

# ============================================================================
# Pad plan
# ============================================================================
# Clock nets over the fanout limit are split after the pads, which puts a
# buffer of the driver's size below each. The plan counts that buffer at
# the pad delay, so the repair part's timing starts from balanced trees.
set ::split_nets [clock_fanout_nets]
puts "ECO clock nets over the fanout limit: [dict size $::split_nets]"

proc split_delay {inst} {
  set net [output_net $inst]
  if {$net ne "NULL" && [dict exists $::split_nets [$net getName]]} { return $::pad_delay }
  return 0.0
}

# The tree stage's pads in a chain straight above a clock cell, nearest
# first
proc pads_above {inst} {
  set chain {}
  set cell $inst
  while {1} {
    set iterm [clock_input $cell]
    if {$iterm eq "NULL"} break
    set driver ""
    set loads 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
      if {[$other isInputSignal]} { incr loads }
    }
    if {$driver eq "" || $loads != 1 || ![string match clock_pad_* [$driver getName]]} break
    lappend chain $driver
    set cell $driver
  }
  return $chain
}

# Pads go at the input of a clock cell, as many as bring its earliest sink
# towards the target while its latest stays within the target plus the
# tolerance, and then the same for each clock cell below it, counting the
# pads and split buffers above. Where a cell's latest sink is later than
# the target plus the tolerance, the tree stage's pads straight above it
# are taken out, as many as bring that sink towards the target, and the
# cells below are padded back up: the west spine's own registers share the
# west head's pads with the partitions and row channels, and in run
# top-route-13 stayed up to 0.14 ns late.
# An engine's clock gate takes the register insertion of its own partition
# copy as its target, since its record registers face that copy's.
# A register whose clock pin hangs beside clock cells, or beside later
# registers, gets no share of its cell's pads. One that stays more
# than 0.30 ns below its target after them is padded at its own clock pin,
# rounded down, so that the second pass can finish it without making it
# late. On the database of the engine change, u_config.shadow_combine[1]
# stood beside three padded branches on a fabric leaf, 1.04 ns ahead of the
# mean of the fabric port registers, and failed sign-off's port skew.
set ::pad_plan {}
set ::pad_removals {}
set ::planned_sinks {}
set ::sink_pad_plan {}
set ::sink_pad_limit 0.30
proc plan_pads {inst target tolerance offset hoist branch} {
  if {[regexp {^u_engine(\d)\.u_gate_engine\.u_cell$} [$inst getName] -> copy] &&
      [dict exists $::copy_targets $copy]} {
    set target [dict get $::copy_targets $copy]
    set branch "engine $copy"
  }
  lassign [subtree_range $inst split_delay] low high
  if {$low > 1e8} return
  set low  [expr {$low + $offset}]
  set high [expr {$high + $offset}]
  if {$hoist && $high > $target + $tolerance && ![string match clock_pad_* [$inst getName]]} {
    set chain [pads_above $inst]
    set removed [expr {min([llength $chain], int(round(($high - $target) / $::pad_delay)))}]
    if {$removed > 0} {
      lappend ::pad_removals {*}[lrange $chain 0 [expr {$removed - 1}]]
      set offset [expr {$offset - $removed * $::pad_delay}]
      set low    [expr {$low - $removed * $::pad_delay}]
      set high   [expr {$high - $removed * $::pad_delay}]
      puts [format "ECO %s: %d pads above taken out" [$inst getName] $removed]
    }
  }
  set count 0
  if {$low < $target - $tolerance} {
    set count [expr {max(0, min(int(floor(($target + $tolerance - $high) / $::pad_delay)),
                                int(round(($target - $low) / $::pad_delay))))}]
  }
  if {$count > 0} { lappend ::pad_plan [list $inst $count] }
  set offset [expr {$offset + $count * $::pad_delay + [split_delay $inst]}]
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_clock_cell $load] && [clock_input $load] eq $iterm} continue
    set arrival [sink_arrival $iterm]
    if {$arrival eq ""} continue
    set planned [expr {$arrival + $offset}]
    if {$planned < $target - $::sink_pad_limit && [[$iterm getMTerm] getName] eq "CLK"} {
      set pads [expr {int(floor(($target - $planned) / $::pad_delay))}]
      if {$pads > 0} {
        lappend ::sink_pad_plan [list $iterm $pads]
        set planned [expr {$planned + $pads * $::pad_delay}]
      }
    }
    lappend ::planned_sinks [list $branch $target $iterm $planned]
  }
  foreach child [clock_children $inst] { plan_pads $child $target $tolerance $offset $hoist $branch }
}

proc plan_clock {port target tolerance hoist} {
  set block [ord::get_db_block]
  set first [llength $::pad_plan]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set load [$iterm getInst]
    if {[is_clock_cell $load] && [clock_input $load] eq $iterm} {
      plan_pads $load $target $tolerance 0.0 $hoist $port
    }
  }
  set pads 0
  foreach item [lrange $::pad_plan $first end] { incr pads [lindex $item 1] }
  puts "ECO $port: $pads pads planned at [expr {[llength $::pad_plan] - $first}] clock cells"
}

# Sample clock: the target is the partitions' mean register insertion, so
# that the top's registers facing a partition copy are clocked with that
# copy's registers.
report_clock smp_clk "as routed"
set target [partition_mean]
puts [format "ECO smp_clk target %.3f ns (partition registers)" $target]
set ::copy_targets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_beam(\d)$} [$inst getName] -> copy]} continue
  dict set ::copy_targets $copy [sink_arrival [$inst findITerm smp_clk]]
  puts [format "ECO smp_clk target of engine %d %.3f ns" $copy [dict get $::copy_targets $copy]]
}
plan_clock smp_clk $target 0.08 1

# Fabric clock: no partition to meet. Its early branches are padded up to
# its latest registers less 0.40 ns, so that its port registers stay
# within sign-off's 0.6 ns of their mean.
set hclk_arrivals [report_clock hclk "as routed"]
set hclk_target [expr {[lindex $hclk_arrivals end] - 0.40}]
puts [format "ECO hclk target %.3f ns" $hclk_target]
set ::copy_targets [dict create]
plan_clock hclk $hclk_target 0.10 0

# ============================================================================
# Edits
# ============================================================================
# Each net whose pins the edits change loses its extracted wire in the
# timer. Its wire capacitance is kept here and set on the net that carries
# that wire afterwards, so that the plan check sees the routed load: a pad
# stands at its clock cell, and the wire stays on the driver's side.
proc wire_load {net} {
  return [expr {[sta::Net_wire_capacitance [get_nets [$net getName]] slow max] * 1e12}]
}
set wire_loads [dict create]
foreach pad $::pad_removals {
  set upstream [[$pad findITerm A] getNet]
  set load [expr {[wire_load $upstream] + [wire_load [output_net $pad]]}]
  dict set wire_loads [$upstream getName] $load
}
foreach item $::pad_plan {
  set net [[clock_input [lindex $item 0]] getNet]
  if {![dict exists $wire_loads [$net getName]]} { dict set wire_loads [$net getName] [wire_load $net] }
}
foreach item $::sink_pad_plan {
  set net [[lindex $item 0] getNet]
  if {![dict exists $wire_loads [$net getName]]} { dict set wire_loads [$net getName] [wire_load $net] }
}
dict for {name driver} $::split_nets {
  if {![dict exists $wire_loads $name]} { dict set wire_loads $name [wire_load [[ord::get_db_block] findNet $name]] }
}

foreach pad $::pad_removals {
  set input [$pad findITerm A]
  set upstream [$input getNet]
  set downstream [output_net $pad]
  foreach iterm [$downstream getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  $input disconnect
  odb::dbNet_destroy $downstream
  odb::dbInst_destroy $pad
}
puts "ECO clock pads taken out: [llength $::pad_removals]"
foreach item $::pad_plan {
  lassign $item inst count
  for {set i 0} {$i < $count} {incr i} { pad_input $inst }
}
set sink_pads 0
foreach item $::sink_pad_plan {
  lassign $item iterm count
  set inst [$iterm getInst]
  lassign [inst_center $inst] x y
  for {set i 0} {$i < $count} {incr i} {
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    incr ::balance_count
    insert_buffer -buffer_cell $::delay_cell -net [get_nets [[$iterm getNet] getName]] -load_pins $pin \
      -location [list $x $y] -buffer_name ${::pad_prefix}_$::balance_count \
      -net_name ${::pad_prefix}_net_$::balance_count
    incr sink_pads
  }
  puts [format "ECO clock pads at %s: %d" [$inst getName] $count]
}
puts "ECO clock pads inserted: $::balance_count, $sink_pads of them at single clock pins"
puts "ECO clock split buffers: [split_clock_fanout $::split_nets]"

dict for {name load} $wire_loads {
  set net [get_nets -quiet $name]
  if {$net ne ""} { set_load $load $net }
}

# ============================================================================
# Plan check
# ============================================================================
# Every sink's arrival after the edits is compared with its planned
# arrival, branch by branch, within KPB_ECO_PLAN_TOLERANCE. The first pass
# plans every pad on the tree stage's mean pad delay, and the second pass
# corrects it on the first's extraction, so the first is held only to
# 0.60 ns and the second to the 0.3 ns of the boundary skew bar. On the
# release 1.1 database the first pass ended up to 0.27 ns early and the
# second within 0.10 ns; on the database of the engine change the first
# was up to 0.55 ns early on the fabric clock.
if {![info exists ::env(KPB_ECO_PLAN_TOLERANCE)] ||
    ![string is double -strict $::env(KPB_ECO_PLAN_TOLERANCE)]} {
  error "eco_clock.tcl: KPB_ECO_PLAN_TOLERANCE must give the plan check's tolerance in ns"
}
set plan_tolerance $::env(KPB_ECO_PLAN_TOLERANCE)
set branches [dict create]
foreach item $::planned_sinks {
  lassign $item branch target iterm planned
  set measured [sink_arrival $iterm]
  if {$measured eq ""} { error "eco_clock.tcl: no arrival after the edits at [[$iterm getInst] getName]" }
  dict lappend branches $branch [list $target $planned $measured [[$iterm getInst] getName]]
}
set plan_misses {}
dict for {branch sinks} $branches {
  set planned_sum 0.0
  set measured_sum 0.0
  set worst 0.0
  set worst_sink ""
  foreach sink $sinks {
    lassign $sink target planned measured name
    set planned_sum  [expr {$planned_sum + $planned}]
    set measured_sum [expr {$measured_sum + $measured}]
    if {abs($measured - $planned) > abs($worst)} {
      set worst [expr {$measured - $planned}]
      set worst_sink $name
    }
  }
  set count [llength $sinks]
  set measured_list [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  puts [format "ECO plan %-9s target %.3f, %4d sinks, planned mean %.3f, result mean %.3f (%.3f to %.3f), worst %+.3f at %s" \
    $branch $target $count [expr {$planned_sum / $count}] [expr {$measured_sum / $count}] \
    [lindex $measured_list 0] [lindex $measured_list end] $worst $worst_sink]
  if {abs($worst) > $plan_tolerance} {
    lappend plan_misses [format "%s %+.3f ns at %s" $branch $worst $worst_sink]
  }
}
if {[llength $plan_misses]} {
  error [format "eco_clock.tcl: result off its plan by more than %.2f ns: %s" $plan_tolerance [join $plan_misses {, }]]
}
puts [format "ECO plan check passed within %.2f ns" $plan_tolerance]

# ============================================================================
# Leaves with high clock slew
# ============================================================================
# Sign-off's limit is 150 ps at the typical corner. On the leaf of run
# top-route-12 the typical slew was 0.84 of the slow one, so 120 ps at the
# slow corner keeps a margin. The nets are found on the extraction as read,
# before any edit, and their registers end one buffer later than planned.
set leaf_splits 0
dict for {name net} $slow_nets {
  set sinks {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    if {!$found} { error "eco_clock.tcl: no position for [get_full_name $load]" }
    lappend sinks [list 0 $load [micron $x] [micron $y]]
  }
  foreach group [leaf_groups $sinks 4] {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 2]}]
      set sum_y [expr {$sum_y + [lindex $sink 3]}]
    }
    incr leaf_splits
    insert_named $net [lmap sink $group {lindex $sink 1}] [expr {$sum_x / [llength $group]}] \
      [expr {$sum_y / [llength $group]}] eco_clock_leaf_$leaf_splits
  }
  puts "ECO clock leaf $name: [llength $sinks] loads regrouped"
}
puts "ECO clock leaf buffers: $leaf_splits"
