# ----------------------------------------------------------------------------
# eco_repair.tcl
# Design-rule and timing repair of the routed top on sign-off parasitics
# ----------------------------------------------------------------------------

# Sourced by eco.tcl, with the design, sign-off's parasitics, the start
# state (before) and clock_procs.tcl loaded.

# ============================================================================
# Clock fanout
# ============================================================================
# The clock part splits the clock nets over the fanout limit. Nets that its
# own route pushed over the limit, with antenna diodes, are split here.
set clock_splits [split_clock_fanout [clock_fanout_nets]]
puts "ECO clock split buffers: $clock_splits"

# ============================================================================
# Design rules and timing
# ============================================================================
repair_design -slew_margin 10 -cap_margin 10

# repair_design sizes and buffers on its own wire estimates here (EST-0027:
# no estimated parasitics), which are straight lines, so a net that the
# router led round the banks keeps its extracted load: in run top-route-11
# a nor4 in engine 2's gap still drove 353 fF to a gate 220 um away, with
# 5.35 ns of slew at sign-off. Each net that still breaks the slew or the
# capacitance limit on sign-off's extraction gets a buffer beside its
# driver, which then drives the extracted wire.
set long_nets [dict create]
foreach pin [violator_pins -max_slew -max_capacitance] {
  set net [get_nets -of_objects $pin]
  if {$net ne ""} { dict set long_nets [get_full_name $net] $net }
}

# Nets within 5% of their driver's capacitance limit get the buffer too:
# the antenna diodes of the ECO's own route add load, and in run
# top-route-13 they left u_engine1.host_data[21] at 300.5 fF against 300.
# The limits are the slow Liberty's max_capacitance of each cell's outputs.
set cap_limits [dict create]
set channel [open $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set cell ""
while {[gets $channel line] >= 0} {
  if {[regexp {^  cell \((\w+)\)} $line -> name]} {
    set cell $name
  } elseif {$cell ne "" && [regexp {max_capacitance : ([0-9.]+);} $line -> limit]} {
    if {![dict exists $cap_limits $cell] || $limit < [dict get $cap_limits $cell]} { dict set cap_limits $cell $limit }
  }
}
close $channel
if {[dict size $cap_limits] < 50} { error "eco_repair.tcl: read only [dict size $cap_limits] cell limits" }
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {[dict exists $clock_nets $name] || [dict exists $long_nets $name]} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set master [get_property [get_cells -of_objects $driver] ref_name]
  if {![dict exists $cap_limits $master]} continue
  if {[sta::Net_capacitance $net slow max] * 1e12 > 0.95 * [dict get $cap_limits $master]} {
    dict set long_nets $name $net
  }
}
set long_buffers 0
dict for {name net} $long_nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads  [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || ![llength $loads]} continue
  # Clock nets keep their tree.
  if {[dict exists $clock_nets $name]} continue
  # The buffer stands at the driver's pin, which for a partition's output
  # is on its edge.
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  if {!$found} { error "eco.tcl: no position for [get_full_name $driver]" }
  set x [expr {$x / double([$block getDbUnitsPerMicron])}]
  set y [expr {$y / double([$block getDbUnitsPerMicron])}]
  # The new net keeps the extracted wire's load for the timer, which has no
  # parasitics for it.
  set wire [expr {[sta::Net_wire_capacitance $net slow max] * 1e12}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name eco_long_net -net_name eco_long_net_wire
  set_load $wire [get_nets -of_objects [lindex $loads 0]]
  incr long_buffers
  puts "ECO long net $name: buffer beside [get_full_name $driver]"
}
puts "ECO long nets buffered: $long_buffers"

# A net that this ECO creates has no parasitics, so the timer and the
# repairs see its pins alone: in run top-route-12 an sg13g2_buf_1 from
# repair_design drove 1,400 um of the east column, 386 fF against its limit
# of 300. Each new net gets a wire load of 0.25 fF/um (that net's extracted
# ratio) over the half-perimeter of its pins, and each new buffer is sized
# for it with 10 fF for each load, within 80% of its limit. The limits are
# the slow Liberty's max_capacitance of each size.
proc pin_span {net} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "eco_repair.tcl: no position for a pin of [$net getName]" }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [micron [expr {$x1 - $x0 + $y1 - $y0}]]
}
set buffer_limits {sg13g2_buf_1 0.3 sg13g2_buf_2 0.6 sg13g2_buf_4 1.2 sg13g2_buf_8 2.4 sg13g2_buf_16 4.8}
set resized_buffers 0
set estimated_nets 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set net [output_net $inst]
  if {$net eq "NULL" || [string match eco_long_net_wire* [$net getName]]} continue
  set wire [expr {[pin_span $net] * 0.25e-3}]
  set_load $wire [get_nets [$net getName]]
  incr estimated_nets
  set master [[$inst getMaster] getName]
  if {![dict exists $buffer_limits $master]} continue
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  set load [expr {$wire + 0.010 * $loads}]
  if {$load <= 0.8 * [dict get $buffer_limits $master]} continue
  set size ""
  dict for {candidate limit} $buffer_limits {
    if {$size eq "" && $load <= 0.8 * $limit} { set size $candidate }
  }
  if {$size eq "" || $size eq $master} continue
  $inst swapMaster [[ord::get_db] findMaster $size]
  incr resized_buffers
  puts [format "ECO buffer %s: %s to %s for %.0f fF" [$inst getName] $master $size [expr {$load * 1000}]]
}
puts "ECO new nets with a wire estimate: $estimated_nets"
puts "ECO new buffers sized for their wire: $resized_buffers"

# Setup is repaired by sizing alone. A buffer, a clone or a pin swap
# changes a net's pins, and the timer then no longer counts that net's
# extracted wire: in run top-route-13 the repair read +0.059 ns in engine
# 0's adder after seven pin swaps, where sign-off read -0.161 ns.
#
# The fabric clock's paths from the AHB inputs get 0.30 ns more, by a setup
# uncertainty of 0.80 ns in place of the SDC's 0.50 ns for the sizing
# alone: the ECO's legalization and route of the resized cells cost them
# that much after the repair, on the database of the engine change, where
# the sizing had read +0.069 ns and sign-off then read -0.098 ns from
# hwdata[5]. The sample clock's paths get 0.10 ns more in the same way,
# 0.30 ns in place of 0.20 ns: after a repair at 0.05 ns of margin, the path
# from u_engine0.rec_q_valid into a bank macro read -0.004 ns in flat timing
# with the PDK's Liberty in run top-route-15.
set_clock_uncertainty -setup 0.80 [get_clocks hclk]
set_clock_uncertainty -setup 0.30 [get_clocks smp_clk]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap
set_clock_uncertainty -setup 0.50 [get_clocks hclk]
set_clock_uncertainty -setup 0.20 [get_clocks smp_clk]

# ============================================================================
# Setup left after sizing
# ============================================================================
# No delay goes ahead of a capture clock pin: the clock part balances the
# trees to its plan, and a pad there would skew every path the register
# launches. A miss that sizing leaves is reported and stays for sign-off.
utl::teeStringBegin
report_checks -path_delay max -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1 -format end
set text [utl::teeStringEnd]
set setup_misses {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)} $line -> name slack]} {
    lappend setup_misses [list $name $slack]
  }
}
puts "ECO setup misses after sizing: [llength $setup_misses]"
foreach miss [lsort -real -index 1 $setup_misses] {
  puts [format "ECO setup miss %s: slack %.3f" {*}$miss]
}
if {[llength $setup_misses]} {
  report_checks -path_delay max -slack_max 0.0 -group_path_count 3 -endpoint_path_count 1 -digits 3
}

# Delay cells in front of a register's or a macro's clock pin, counted
# along each chain of pads
set skew_pads 0
foreach inst [$block getInsts] {
  if {![string match eco_skew_pad* [$inst getName]]} continue
  set cell $inst
  set clocked 0
  while {!$clocked && [set net [output_net $cell]] ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set pin [get_pins -quiet "[$load getName]/[[$iterm getMTerm] getName]"]
      if {[string match eco_skew_pad* [$load getName]]} {
        set next $load
      } elseif {[[$load getMaster] isBlock] || ($pin ne "" && [get_property $pin is_clock])} {
        set clocked 1
      }
    }
    if {$next eq ""} break
    set cell $next
  }
  if {$clocked} { incr skew_pads }
}
puts "ECO useful skew pads: $skew_pads"
if {$skew_pads} { error "eco_repair.tcl: $skew_pads delay cells ahead of a clock pin" }

# Hold is repaired with 0.10 ns of margin: the ECO's own route moves the
# wires it touches, and in run top-route-10 an output port repaired to
# +0.05 ns here read -0.073 ns in sign-off's extraction afterwards. A hold
# buffer must leave 0.25 ns of setup on the paths through it, because the
# timer reads its new net without the route. The 0.77 ns delay cell behind
# hwdata[5] on the database of the engine change is not the ECO's: the
# clock tree stage put it there, and this margin left the miss through it
# unchanged (run top-route-14f).
repair_timing -hold -hold_margin 0.10 -setup_margin 0.25
# Rebuffer chains are not removed in the ECO: in run top-route-11 the
# removal of 13 chain cells after this repair stopped the ECO twice with
# GRT-0703 (no routed segment at a pin of a merged net), once with and once
# without a design-rule repair after it.

puts "After repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

