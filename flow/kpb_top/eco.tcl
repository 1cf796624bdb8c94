# ----------------------------------------------------------------------------
# eco.tcl
# ECO of the routed top on sign-off parasitics: clock part or repair part
# ----------------------------------------------------------------------------

# ============================================================================
# Design and views
# ============================================================================
read_db $::env(KPB_ECO_START)

set kit_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
# The repair part times the standard cells at the slow corner with the
# PDK's own Liberty (revision 0.1.4), which is slower than the flow
# platform's (0.1.3) that sign-off reads, so that the setup it repairs holds
# on both. On the database of the engine change, the platform's revision
# read +0.033 ns after the repair and the PDK's -0.079 ns, at the addend
# enable of engine 1. The fast corner keeps the platform's revision, which
# sign-off reads for hold: with the PDK's there too (run top-route-14d),
# hold repair worked on 114 endpoints instead of 63, and the setup of the
# AHB inputs read -0.114 ns instead of -0.098 ns.
set cell_lib_dirs [dict create slow $::env(PLATFORM_DIR)/lib fast $::env(PLATFORM_DIR)/lib]
if {$::env(KPB_ECO_PART) eq "repair"} {
  dict set cell_lib_dirs slow $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
}

define_corners slow fast
foreach corner {slow fast} {
  lassign [dict get $kit_corners $corner] cell_corner sram_corner
  read_liberty -corner $corner [dict get $cell_lib_dirs $corner]/sg13g2_stdcell_${cell_corner}.lib
  foreach name {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
                RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty -corner $corner \
      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_${sram_corner}.lib
  }
  read_liberty -corner $corner $::env(KPB_BLOCK_VIEWS)/kpb_beam_${corner}.lib
}

# Sign-off's extraction, a file for each corner
proc read_extraction {} {
  read_spef -corner slow $::env(KPB_ECO_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(KPB_ECO_SPEF_DIR)/fast_1p32V_m40C.spef
}

# The extraction is read ahead of the SDC, so that at_mean_arrival picks
# the port delays' reference register on extracted clock arrivals, as
# sign-off does. It is read once more after the SDC: the timer keeps each
# net's reduced model from the first read, and the SDC's port loads, set
# after it, are timed wrongly until the extraction is read again.
read_extraction
set ::clock_tree_built 1
read_sdc $::env(KPB_SDC_FILE)
read_extraction
set_propagated_clock [all_clocks]
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "ECO port delay reference $name"
}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(KPB_FLOW_DIR)/common/corner_rc.tcl
source $::env(KPB_FLOW_DIR)/common/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.35
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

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
# Edits
# ============================================================================
# The ECO runs twice. Its clock part balances both clock trees on the
# routed database's extraction; its repair part then repairs design rules
# and timing on the extraction of the clock part's result, so that the
# repairs see the new clock arrivals and the pads' wires as routed.
source [file dirname [info script]]/clock_procs.tcl
switch -- $::env(KPB_ECO_PART) {
  clock   { source [file dirname [info script]]/eco_clock.tcl }
  repair  { source [file dirname [info script]]/eco_repair.tcl }
  default { error "eco.tcl: KPB_ECO_PART is clock or repair, not $::env(KPB_ECO_PART)" }
}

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
# The timer's instances are found one by one: get_cells takes a list of
# names as patterns, and missed the escaped brackets of flattened names.
set changed_cells [lmap inst $changed {sta::find_instance [$inst getName]}]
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
# The rounds hold each metal's cumulative ratio to 90% of its limit, which
# is restored before the database is written. The PDK's KLayout deck also
# counts the cells' own Metal1, which check_antennas leaves out, and read
# 200.1 to 201.1 on three nets that check_antennas put at 196.6 to 199.5.
set antenna_limits {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
  set rule  [$layer getDefaultAntennaRule]
  set limit [$rule getCAR]
  if {$limit <= 0} continue
  lappend antenna_limits $rule $limit
  $rule setCAR [expr {0.9 * $limit}]
}

set_thread_count $::env(NUM_CORES)
for {set round 1} {$round <= 3} {incr round} {
  route_eco
  set violations [check_antennas -report_file $::env(KPB_ECO_REPORTS)/eco_antenna_$round.rpt]
  puts "ECO antenna round $round: $violations nets over 90% of the ratio"
  if {$violations == 0} break
  repair_antennas -ratio_margin 30
}

foreach {rule limit} $antenna_limits {
  $rule setCAR $limit
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(KPB_ECO_RESULT)
