# ----------------------------------------------------------------------------
# budget_report.tcl
# Boundary paths of each partition copy, by budget
# ----------------------------------------------------------------------------

# Run by budget_report.sh as one sta session per corner, in mode func.

set root [file dirname [file dirname [file normalize [info script]]]]
set beams {u_beam0 u_beam1 u_beam2 u_beam3}

proc fail {message} {
  puts "BUDGET SESSION FAIL: $message"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================
foreach name {BUDGET_TOP BUDGET_BEAM BUDGET_CORNER BUDGET_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set top_dir    [file normalize $::env(BUDGET_TOP)]
set beam_dir   [file normalize $::env(BUDGET_BEAM)]
set corner     $::env(BUDGET_CORNER)
set paths_file $::env(BUDGET_PATHS)
set sdc_file   $root/flow/kpb_top/kpb_top.sdc
file delete $paths_file

# The kit's SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set kit_corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $kit_corners $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $kit_corners $corner] cell_corner sram_corner

set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set kit_lib  $pdk_root/ihp-sg13g2/libs.ref
# The Liberty files that the flow and sign-off read, as in flat_timing.tcl:
# the flow platform's standard cells and single-port SRAMs, and the kit's
# dual-port SRAM.
set flow_lib [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2/lib
set libraries [list $flow_lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libraries $flow_lib/${sram}_$sram_corner.lib
}
lappend libraries $kit_lib/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib

set top_netlist  $top_dir/layout/final.v
set beam_netlist $beam_dir/layout/final.v
set top_spef     $top_dir/parasitics/$corner.spef
set beam_spef    $beam_dir/parasitics/$corner.spef

foreach file [concat $libraries [list $top_netlist $beam_netlist $top_spef $beam_spef $sdc_file]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

if {[info exists ::env(BUDGET_THREADS)]} {
  sta::set_thread_count $::env(BUDGET_THREADS)
}
puts "Budget paths: corner $corner"
puts "  top        $top_dir"
puts "  partition  $beam_dir"

# ============================================================================
# Netlists and parasitics
# ============================================================================
foreach library $libraries {
  read_liberty $library
}

# The partition is read first, so that the top's instances link to its
# netlist and not to a view.
read_verilog $beam_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes kpb_top} message] || ![sta::network_is_linked]} {
  fail "link of kpb_top failed"
}
foreach beam $beams {
  set cell [get_cells -quiet $beam]
  if {![llength $cell] || [get_property $cell ref_name] ne "kpb_beam" || ![get_property $cell is_hierarchical]} {
    fail "$beam is not linked to the partition netlist"
  }
}

read_spef $top_spef
foreach beam $beams {
  read_spef -path $beam $beam_spef
}

# ============================================================================
# Constraints
# ============================================================================
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# ============================================================================
# Budget groups
# ============================================================================
# Every partition pin belongs to one group. The clock has no budget, and
# test_mode and scan_en are constants in mode func.
set groups {
  rst_n     {rst_n}
  inputs    {in_v[*] in_h[*] in_valid win_start win_tag[*] cfg_*}
  outputs   {out_v[*] out_h[*] out_valid out_blank rec_* busy sts_*}
  det_out   {det_out}
  det_comb  {det_comb}
  scan      {scan_in[*] scan_out[*]}
}
set unbudgeted {smp_clk test_mode scan_en}

foreach beam $beams {
  set assigned {}
  dict for {group patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      set found [get_pins -quiet $beam/$pattern]
      if {![llength $found]} {
        fail "$beam has no pin $pattern"
      }
      lappend pins {*}$found
    }
    dict set pins_of $beam $group $pins
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $assigned $name]} {
        fail "$name is in groups [dict get $assigned $name] and $group"
      }
      dict set assigned $name $group
    }
  }
  foreach pin [get_pins $beam/*] {
    set name [get_full_name $pin]
    if {![dict exists $assigned $name] && [regsub "^$beam/" $name {}] ni $unbudgeted} {
      fail "$name is in no budget group"
    }
  }
}

# ============================================================================
# Worst path of every endpoint
# ============================================================================
# Path ends are read into plain rows before the next query, because a
# later query can free them.
set handle [open $paths_file w]
puts $handle [join {corner copy group side slack check startpoint endpoint} \t]
foreach beam $beams {
  dict for {group patterns} $groups {
    foreach side {max min} {
      set rows {}
      foreach end [find_timing_paths -through [dict get $pins_of $beam $group] -path_delay $side \
                     -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        lappend rows [list [format %.4f [get_property $end slack]] [$end check_role] \
                        [get_full_name [get_property $end startpoint]] \
                        [get_full_name [get_property $end endpoint]]]
      }
      foreach row $rows {
        puts $handle [join [list $corner $beam $group $side {*}$row] \t]
      }
      puts [format "  %-8s %-9s %-4s %6d endpoints" $beam $group $side [llength $rows]]
    }
  }
}
close $handle
puts "BUDGET SESSION DONE: $corner"
