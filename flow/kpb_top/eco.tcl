# ----------------------------------------------------------------------------
# eco.tcl
# Last repair of the routed top on sign-off parasitics
# ----------------------------------------------------------------------------

# ============================================================================
# Design and views
# ============================================================================
read_db $::env(KPB_ECO_START)

set kit_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners slow fast
foreach corner {slow fast} {
  lassign [dict get $kit_corners $corner] cell_corner sram_corner
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_${cell_corner}.lib
  foreach name {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
                RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty -corner $corner \
      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_${sram_corner}.lib
  }
  read_liberty -corner $corner $::env(KPB_BLOCK_VIEWS)/kpb_beam_${corner}.lib
}

set ::clock_tree_built 1
read_sdc $::env(KPB_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(KPB_FLOW_DIR)/common/corner_rc.tcl
source $::env(KPB_FLOW_DIR)/common/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.35
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off's extraction, a file for each corner
read_spef -corner slow $::env(KPB_ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(KPB_ECO_SPEF_DIR)/fast_1p32V_m40C.spef
set_propagated_clock [all_clocks]

puts "Before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Start state
# ============================================================================
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# ============================================================================
# Clock fanout
# ============================================================================
# The trunks' segments and leaves can carry more loads than the Liberty
# fanout limit of 8, with the antenna diodes of the route on top. The loads
# of each such clock net are split, in order along the net, over buffers
# of the driver's size, so every sink of the net stays at the same depth.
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
    if {$pin eq "" || $pin eq "NULL"} { error "eco.tcl: no pin $name in the violator report" }
    lappend pins $pin
  }
  return $pins
}
# get_property is_clock holds only at register clock pins, so the clock
# network is taken from the timer's list of clock nets.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
set clock_splits 0
foreach driver [violator_pins -max_fanout] {
  set name [get_full_name $driver]
  set net [get_nets -of_objects $driver]
  if {![dict exists $clock_nets [get_full_name $net]]} continue
  set located {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    if {!$found} { error "eco.tcl: no position for [get_full_name $load]" }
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
  set dbu [$block getDbUnitsPerMicron]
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
    incr clock_splits
  }
  puts "ECO clock fanout $name: [llength $located] loads over $groups buffers"
}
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
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name eco_long_net
  incr long_buffers
  puts "ECO long net $name: buffer beside [get_full_name $driver]"
}
puts "ECO long nets buffered: $long_buffers"

repair_timing -setup -setup_margin 0.05 -repair_tns 100
# Hold is repaired with 0.10 ns of margin: the ECO's own route moves the
# wires it touches, and in run top-route-10 an output port repaired to
# +0.05 ns here read -0.073 ns in sign-off's extraction afterwards.
repair_timing -hold -hold_margin 0.10 -setup_margin 0.0
# Rebuffer chains are not removed in the ECO: in run top-route-11 the
# removal of 13 chain cells after this repair stopped the ECO twice with
# GRT-0703 (no routed segment at a pin of a merged net), once with and once
# without a design-rule repair after it.

puts "After repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Legalization
# ============================================================================
# Only new and resized cells move: every other cell is locked meanwhile.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# A site of room on each side of every new or resized cell: a clock pad
# legalized against its neighbours once had no pin access (DRT-1231).
set changed_cells [get_cells [lmap inst $changed {$inst getName}]]
set_placement_padding -instances $changed_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $changed_cells -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Every net of a new, resized or moved cell is routed again.
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO cells changed: [llength $changed], nets rerouted: [dict size $nets]"

global_route -end_incremental -congestion_report_file $::env(KPB_ECO_REPORTS)/eco_congestion.rpt

# ============================================================================
# Routing, antennas and finishing
# ============================================================================
# Rerouted long nets can break the antenna rule again, so the check and the
# repair follow every detailed route, up to three rounds.
# The router can stop at pin access (DRT-1231) on pins of cells that the
# ECO did not touch. The nets on those pins lose their wires too, and the
# route runs again.
proc route_eco {} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(KPB_ECO_REPORTS)/eco_route_drc.rpt \
        -droute_end_iter 64 -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} { error $message }
    set cleared {}
    foreach {match pin} $pins {
      set split [string last / $pin]
      set name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
      if {$inst eq "NULL"} { error "eco.tcl: no instance for pin $pin" }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
    puts "ECO route attempt $attempt stopped at pin access, wires cleared on: [lsort -unique $cleared]"
    if {![llength $cleared]} { error $message }
  }
  error "eco.tcl: detailed route stopped at pin access four times"
}

# Diodes are inserted only once the route exists: placed from the global
# route before it, they took the pin access of their neighbours.
set_thread_count $::env(NUM_CORES)
for {set round 1} {$round <= 3} {incr round} {
  route_eco
  set violations [check_antennas -report_file $::env(KPB_ECO_REPORTS)/eco_antenna_$round.rpt]
  puts "ECO antenna round $round: $violations nets over the ratio"
  if {$violations == 0} break
  repair_antennas -ratio_margin 30
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(KPB_ECO_RESULT)
