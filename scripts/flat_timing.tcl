# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its partition netlists
# ----------------------------------------------------------------------------

# Run by flat_timing.sh as one sta session per corner and mode, which
# draws the verdict from the summary.txt of every session.

set root [file dirname [file dirname [file normalize [info script]]]]
set beams {u_beam0 u_beam1 u_beam2 u_beam3}
set skew_limit 0.3
set start_time [clock seconds]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FLAT SESSION FAIL: $message"
  if {[info exists ::summary_file]} {
    set handle [open $::summary_file w]
    puts $handle "status fail"
    puts $handle "reason [string map {\n { }} $message]"
    close $handle
  }
  exit 1
}

proc ns {value} {
  format %.3f $value
}

# ============================================================================
# Inputs
# ============================================================================
foreach name {FLAT_TOP FLAT_BEAM FLAT_CORNER FLAT_MODE FLAT_REPORTS} {
  if {[env_or $name ""] eq ""} {
    fail "$name is not set"
  }
}
set top_dir   [file normalize $::env(FLAT_TOP)]
set beam_dir  [file normalize $::env(FLAT_BEAM)]
set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set fault     [env_or FLAT_FAULT ""]
set sdc_file  [env_or FLAT_SDC $root/flow/kpb_top/kpb_top.sdc]
set unannotated_limit [env_or FLAT_UNANNOTATED_LIMIT 0]

set session_dir [file normalize $::env(FLAT_REPORTS)]/${mode}_$corner
file mkdir $session_dir
set summary_file $session_dir/summary.txt
file delete $summary_file

if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
if {$fault ni {"" drop_spef unlinked tight_clock}} {
  fail "unknown fault $fault"
}

# The kit's SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set kit_corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C   typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $kit_corners $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $kit_corners $corner] cell_corner sram_corner

# The Liberty files are those that the flow and sign-off read: the flow
# platform's standard cells (revision 0.1.3) and single-port SRAMs, and the
# kit's dual-port SRAM, which the platform lacks. FLAT_CELL_LIB=kit takes
# the kit's later standard-cell revision (0.1.4) instead, as a probe of how
# far the timing depends on it (make flat-timing-kit-lib). Sign-off never
# reads that revision.
set kit_lib  [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set flow_lib [env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set cell_lib_source [env_or FLAT_CELL_LIB flow]
switch -- $cell_lib_source {
  flow    { set libraries [list $flow_lib/sg13g2_stdcell_$cell_corner.lib] }
  kit     { set libraries [list $kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib] }
  default { fail "unknown FLAT_CELL_LIB $cell_lib_source (flow or kit)" }
}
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

sta::set_thread_count [env_or FLAT_THREADS 4]
puts "Flat timing: mode $mode, corner $corner"
puts "  top        $top_dir"
puts "  partition  $beam_dir"
puts "  SDC        $sdc_file"

# ============================================================================
# Netlists
# ============================================================================
foreach library $libraries {
  read_liberty $library
}

# Fault: a copy of the partition netlist with one cell master misnamed
if {$fault eq "unlinked"} {
  set handle [open $beam_netlist]
  set text [read $handle]
  close $handle
  if {![regsub { sg13g2_buf_1 } $text { sg13g2_buf_1_unlinked } text]} {
    fail "fault unlinked found no buffer to break"
  }
  set beam_netlist $session_dir/kpb_beam_unlinked.v
  set handle [open $beam_netlist w]
  puts -nonewline $handle $text
  close $handle
  puts "Fault: $beam_netlist has one cell without a timing view"
}

# The partition is read first, so that the top's instances link to it and
# not to a view of the partition.
read_verilog $beam_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes kpb_top} message]} {
  fail "link of kpb_top failed: $message"
}
if {![sta::network_is_linked]} {
  fail "link of kpb_top failed on a cell or module that is not defined (see warning 199 above)"
}

set leaf_counts {}
foreach beam $beams {
  set cell [get_cells -quiet $beam]
  if {![llength $cell]} {
    fail "instance $beam is missing from the top netlist"
  }
  if {[get_property $cell ref_name] ne "kpb_beam" || ![get_property $cell is_hierarchical]} {
    fail "$beam is not linked to the partition netlist"
  }
  lappend leaf_counts [llength [get_cells $beam/*]]
}
if {[llength [lsort -unique $leaf_counts]] != 1 || [lindex $leaf_counts 0] == 0} {
  fail "partition copies differ in cell count: $leaf_counts"
}
set top_leaves [llength [get_cells *]]
puts "Linked: [expr {$top_leaves - [llength $beams]}] top cells, [lindex $leaf_counts 0] cells in each partition"

# ============================================================================
# Parasitics
# ============================================================================
read_spef $top_spef
foreach beam $beams {
  if {$fault eq "drop_spef" && $beam eq "u_beam2"} {
    puts "Fault: no parasitics read for $beam"
    continue
  }
  read_spef -path $beam $beam_spef
}

set annotation_file $session_dir/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set annotation [split [read $handle] \n]
close $handle

# Drivers are listed with one space of indent, and the unannotated loads of
# a partially annotated driver with two. Drivers whose net reaches no other
# pin (clock tree dummy loads, unused SRAM outputs) carry no wire and are
# counted apart.
set unannotated_count -1
set partial_count -1
set listed {}
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers\.} $line -> count]} {
    set unannotated_count $count
    set section full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.} $line -> count]} {
    set partial_count $count
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    lappend listed $section $name
  }
}
if {$unannotated_count < 0 || $partial_count < 0} {
  fail "cannot parse $annotation_file"
}
if {[llength $listed] / 2 != $unannotated_count + $partial_count} {
  fail "$annotation_file lists [expr {[llength $listed] / 2}] drivers, not [expr {$unannotated_count + $partial_count}]"
}

set floating 0
set loaded {}
foreach {section name} $listed {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    fail "unannotated driver $name is not in the design"
  }
  # An unconnected pin gives the net NULL. A port's net is found by its
  # name, since get_nets takes no port as an object, and an unused input
  # port has no pin on it.
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$section eq "full" && ($net in {{} NULL} || [llength [get_pins -quiet -of_objects $net]] <= 1)} {
    incr floating
  } else {
    lappend loaded "$section $name"
  }
}
set handle [open $annotation_file a]
puts $handle "\nUnannotated drivers with loads: [llength $loaded]"
foreach line $loaded {
  puts $handle "  $line"
}
close $handle
puts "Parasitics: $unannotated_count unannotated drivers ($floating without loads), $partial_count partially annotated, [llength $loaded] with loads"
if {[llength $loaded] > $unannotated_limit} {
  fail "[llength $loaded] driven nets have no parasitics (limit $unannotated_limit), see $annotation_file"
}

# ============================================================================
# Constraints
# ============================================================================
# The top's SDC takes the mode from SIGNOFF_MODE and places its port delays
# at the mean clock arrival, which needs the propagated tree.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# Fault: half the sample period taken away as setup uncertainty
if {$fault eq "tight_clock"} {
  set period [get_property [get_clocks smp_clk] period]
  set_clock_uncertainty -setup [expr {$period / 2}] [get_clocks smp_clk]
  puts "Fault: setup uncertainty of smp_clk raised to [ns [expr {$period / 2}]] ns"
}

# ============================================================================
# Worst paths of the design
# ============================================================================
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations  [sta::endpoint_violation_count min]
if {![string is double -strict $setup_wns] || ![string is double -strict $hold_wns]} {
  fail "no constrained paths (setup $setup_wns, hold $hold_wns)"
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 3 > $session_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 3 > $session_dir/hold.rpt

# Named endpoints, for run records: FLAT_ENDPOINTS holds register name
# patterns, and each gets its worst setup path and the next 20 endpoints.
set endpoint_patterns [env_or FLAT_ENDPOINTS ""]
if {$endpoint_patterns ne ""} {
  set handle [open $session_dir/endpoints.rpt w]
  close $handle
  foreach pattern $endpoint_patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      fail "FLAT_ENDPOINTS pattern $pattern matches no register"
    }
    set data_pins [get_pins -of_objects $cells -filter "direction == input && is_clock == 0"]
    report_checks -to $data_pins -path_delay max -format full_clock_expanded -digits 3 \
      >> $session_dir/endpoints.rpt
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 \
    >> $session_dir/endpoints.rpt
}

# ============================================================================
# Boundary paths
# ============================================================================
# Every partition pin but the clock. A path through one of them launches at
# one level and captures at the other, since every partition port is
# registered on its own side. Inputs carry paths into a partition, outputs
# carry paths out of it.
set boundary_pins {}
set pins_of(input)  {}
set pins_of(output) {}
foreach beam $beams {
  foreach pin [get_pins $beam/*] {
    if {[get_full_name $pin] eq "$beam/smp_clk"} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      fail "[get_full_name $pin] has direction $direction"
    }
    lappend pins_of($direction) $pin
    lappend boundary_pins $pin
  }
}

report_checks -through $boundary_pins -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 3 > $session_dir/boundary_setup.rpt
report_checks -through $boundary_pins -path_delay min -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 3 > $session_dir/boundary_hold.rpt

# Path ends are read into plain lists before any other timing query,
# because a later query can free them and a stale one crashes the timer.
proc boundary_ends {pins side count} {
  set rows {}
  foreach end [find_timing_paths -through $pins -path_delay $side \
                 -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_property $end slack] [$end check_role] \
                    [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
  }
  lsort -real -index 0 $rows
}

foreach side {max min} {
  set worst {}
  set boundary_violations($side) 0
  foreach direction {input output} {
    set rows [boundary_ends $pins_of($direction) $side 10]
    if {![llength $rows]} {
      fail "no $side path runs through a partition $direction"
    }
    set boundary($side,$direction) [lrange $rows 0 9]
    lappend worst [lindex $rows 0 0]

    foreach end [find_timing_paths -through $pins_of($direction) -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      incr boundary_violations($side)
    }
  }
  set boundary_wns($side) [tcl::mathfunc::min {*}$worst]
}

# ============================================================================
# Boundary register pairs
# ============================================================================
# Registers are found by their clock pins, kit SRAMs and clock gates
# included. The first clock pin of a cell stands for it. The partitions run
# on smp_clk alone, so an hclk register at the boundary would be a crossing
# and has no skew.
set clock_pin_of {}
foreach pin [all_registers -clock_pins -clock smp_clk] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $clock_pin_of $cell]} {
    dict set clock_pin_of $cell [get_full_name $pin]
  }
}

proc register_clock_pins {cells} {
  set pins {}
  set others 0
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::clock_pin_of $name]} {
      lappend pins [dict get $::clock_pin_of $name]
    } else {
      incr others
    }
  }
  list [lsort -unique $pins] $others
}

# Launch and capture registers of every boundary pin, along the arcs that
# the mode leaves enabled
set pairs {}
set port_launches 0
set unclocked_captures 0
foreach pin $boundary_pins {
  set pin_name [get_full_name $pin]
  set launch_cells  [get_fanin -to $pin -flat -startpoints_only -only_cells -trace_arcs enabled]
  set capture_cells [get_fanout -from $pin -flat -endpoints_only -only_cells -trace_arcs enabled]
  lassign [register_clock_pins $launch_cells] launches others
  incr port_launches $others
  lassign [register_clock_pins $capture_cells] captures others
  incr unclocked_captures $others
  foreach launch $launches {
    foreach capture $captures {
      if {![dict exists $pairs "$launch $capture"]} {
        dict set pairs "$launch $capture" $pin_name
      }
    }
  }
}
if {![dict size $pairs]} {
  fail "no register pair crosses a partition boundary"
}

# Insertion delay is the mean of the early and late arrival of the rising
# clock edge, so that the on-chip derates cancel. Every register of the
# design takes the rising edge.
set insertion {}
proc insertion_of {pin_name} {
  if {![dict exists $::insertion $pin_name]} {
    set pin [get_pins $pin_name]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      fail "no clock arrival at $pin_name"
    }
    dict set ::insertion $pin_name [expr {($late + $early) / 2.0}]
  }
  dict get $::insertion $pin_name
}

proc level_of {pin_name} {
  if {[regexp {^(u_beam\d)/} $pin_name -> beam]} {
    return $beam
  }
  return top
}

set skew_rows {}
foreach key [dict keys $pairs] {
  lassign $key launch capture
  set launch_delay  [insertion_of $launch]
  set capture_delay [insertion_of $capture]
  lappend skew_rows [list [expr {$capture_delay - $launch_delay}] $launch $launch_delay \
                       $capture $capture_delay [dict get $pairs $key]]
}
set skew_rows [lsort -real -index 0 $skew_rows]
set skew_min  [lindex $skew_rows 0 0]
set skew_max  [lindex $skew_rows end 0]
set skew_over 0
foreach row $skew_rows {
  if {abs([lindex $row 0]) > $skew_limit} {
    incr skew_over
  }
}

# ============================================================================
# Insertion delay per partition copy
# ============================================================================
proc spread {values} {
  if {![llength $values]} {
    return {- - -}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [ns [tcl::mathfunc::min {*}$values]] [ns [expr {$sum / [llength $values]}]] \
    [ns [tcl::mathfunc::max {*}$values]]
}

set copy_rows {}
foreach beam $beams {
  set entry {}
  foreach pin [get_fanout -from [get_pins $beam/smp_clk] -flat -pin_levels 1 -trace_arcs all] {
    set name [get_full_name $pin]
    if {[string match $beam/* $name] && [get_property $pin direction] eq "input"} {
      lappend entry [insertion_of $name]
    }
  }
  set own {}
  dict for {cell pin_name} $clock_pin_of {
    if {[string match $beam/* $cell]} {
      lappend own [insertion_of $pin_name]
    }
  }
  set inside {}
  set outside {}
  foreach row $skew_rows {
    foreach {pin_name delay} [list [lindex $row 1] [lindex $row 2] [lindex $row 3] [lindex $row 4]] {
      if {[level_of $pin_name] eq $beam} {
        dict set inside $pin_name $delay
      } elseif {[level_of $pin_name] eq "top" && [string match $beam/* [lindex $row 5]]} {
        dict set outside $pin_name $delay
      }
    }
  }
  set mean [lindex [spread $own] 1]
  set offsets [lmap delay [dict values $outside] {expr {$delay - $mean}}]
  lappend copy_rows [list $beam [lindex [spread $entry] 0] [llength $own] {*}[spread $own] \
                       [dict size $inside] [dict size $outside] {*}[spread $offsets]]
}

# ============================================================================
# Reports
# ============================================================================
set handle [open $session_dir/boundary_paths.rpt w]
puts $handle "Boundary paths, mode $mode, corner $corner (slack in ns)"
puts $handle "Setup: $boundary_violations(max) violating endpoints, hold: $boundary_violations(min)"
foreach side {max max min min} direction {input output input output} {
  set title [expr {$side eq "max" ? "Setup" : "Hold"}]
  set way   [expr {$direction eq "input" ? "into" : "out of"}]
  puts $handle "\n$title, worst 10 $way a partition"
  puts $handle [format "%9s  %-12s  %-55s  %s" Slack Check Launch Capture]
  foreach row $boundary($side,$direction) {
    lassign $row slack role launch capture
    puts $handle [format "%9.3f  %-12s  %-55s  %s" $slack $role $launch $capture]
  }
}
close $handle

set handle [open $session_dir/skew.rpt w]
puts $handle "Boundary clock skew, mode $mode, corner $corner (ns)"
puts $handle "Insertion is the mean of early and late arrival. Skew is capture less launch."
puts $handle "\nRegister pairs         [llength $skew_rows]"
puts $handle "Worst positive skew    [ns $skew_max]"
puts $handle "Worst negative skew    [ns $skew_min]"
puts $handle "Pairs beyond $skew_limit      $skew_over"
puts $handle "Unclocked startpoints  $port_launches"
puts $handle "Unclocked endpoints    $unclocked_captures"
puts $handle "\nInsertion delay per partition copy. Top offset is the insertion of the top's"
puts $handle "boundary registers of that copy less the mean over the copy's own registers."
puts $handle [format "%-8s %7s %6s %7s %7s %7s %8s %8s %8s %8s %8s" \
  Copy Entry Regs Min Mean Max Boundary Top_regs Off_min Off_mean Off_max]
foreach row $copy_rows {
  puts $handle [format "%-8s %7s %6s %7s %7s %7s %8s %8s %8s %8s %8s" {*}$row]
}
puts $handle "\nSkew by partition port"
puts $handle [format "%-16s %7s %7s %7s %7s" Port Pairs Min Max Beyond]
set by_port {}
foreach row $skew_rows {
  set port [regsub {\[\d+\]$} [regsub {^u_beam\d/} [lindex $row 5] {}] {}]
  dict lappend by_port $port [lindex $row 0]
}
foreach port [lsort [dict keys $by_port]] {
  set skews [dict get $by_port $port]
  set beyond [llength [lmap skew $skews {expr {abs($skew) > $skew_limit ? 1 : [continue]}}]]
  puts $handle [format "%-16s %7d %7.3f %7.3f %7d" $port [llength $skews] \
    [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $beyond]
}
foreach title {"Most negative" "Most positive"} rows [list [lrange $skew_rows 0 9] [lreverse [lrange $skew_rows end-9 end]]] {
  puts $handle "\n$title pairs"
  puts $handle [format "%7s  %7s  %-50s  %7s  %-50s  %s" Skew Launch "Launch clock pin" Capture "Capture clock pin" Through]
  foreach row $rows {
    lassign $row skew launch launch_delay capture capture_delay through
    puts $handle [format "%7.3f  %7.3f  %-50s  %7.3f  %-50s  %s" $skew $launch_delay $launch $capture_delay $capture $through]
  }
}
close $handle

set handle [open $session_dir/skew_pairs.rpt w]
puts $handle [format "%7s  %7s  %7s  %-50s  %-50s  %s" Skew Launch Capture "Launch clock pin" "Capture clock pin" Through]
foreach row $skew_rows {
  lassign $row skew launch launch_delay capture capture_delay through
  puts $handle [format "%7.3f  %7.3f  %7.3f  %-50s  %-50s  %s" $skew $launch_delay $capture_delay $launch $capture $through]
}
close $handle

# ============================================================================
# Summary
# ============================================================================
set summary [list \
  status                    ok \
  mode                      $mode \
  corner                    $corner \
  setup_wns                 [ns $setup_wns] \
  hold_wns                  [ns $hold_wns] \
  setup_violations          $setup_violations \
  hold_violations           $hold_violations \
  boundary_setup_wns        [ns $boundary_wns(max)] \
  boundary_hold_wns         [ns $boundary_wns(min)] \
  boundary_setup_violations $boundary_violations(max) \
  boundary_hold_violations  $boundary_violations(min) \
  skew_pairs                [llength $skew_rows] \
  skew_max                  [ns $skew_max] \
  skew_min                  [ns $skew_min] \
  skew_over                 $skew_over \
  unannotated_loaded        [llength $loaded] \
  unannotated_floating      $floating \
  seconds                   [expr {[clock seconds] - $start_time}]]

set handle [open $summary_file w]
foreach {key value} $summary {
  puts $handle [format "%-26s %s" $key $value]
  puts [format "  %-26s %s" $key $value]
}
close $handle
puts "FLAT SESSION DONE: $mode $corner"
