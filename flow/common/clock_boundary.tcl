# ----------------------------------------------------------------------------
# clock_boundary.tcl
# Clock latency and skew at hardened partition boundaries
# ----------------------------------------------------------------------------

source [file dirname [info script]]/liberty.tcl

read_db $::env(KPB_ODB)
set corner $::env(KPB_CORNER)
read_corner_liberty $corner

set ::clock_tree_built 1
read_sdc $::env(KPB_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set report [open $::env(KPB_REPORT) w]

# ============================================================================
# Insertion delay of the views
# ============================================================================
# The view gives the partition's own tree as min and max clock tree path
# arcs of its clock pin, read here from the Liberty text.
proc view_insertion {lib_file pin_name} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} { return {} }
  set delays {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    if {$at < 0} { return {} }
    regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> rise
    lappend delays $rise
  }
  return $delays
}

proc register_cells {cells} {
  set registers {}
  foreach cell $cells {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} { lappend registers $clock_pin }
  }
  return $registers
}

proc arrival_range {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set low  [expr {min($low, [get_property $pin arrival_min_rise])}]
    set high [expr {max($high, [get_property $pin arrival_max_rise])}]
  }
  return [list $low $high]
}

# ============================================================================
# Boundary registers of each partition
# ============================================================================
puts $report "Corner $corner, propagated clock, placement parasitics without corner scaling"
puts $report [format "%-10s %-8s %8s %8s %8s %8s %6s %8s %8s" \
  Instance Pin Pin_min Pin_max View_min View_max Regs Reg_min Reg_max]

set skews {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
  set name [$inst getName]
  set lib_file $::env(KPB_BLOCK_VIEWS)/[$master getName]_${corner}.lib

  set data_inputs {}
  set data_outputs {}
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend data_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend data_outputs $pin
    }
  }

  set launching {}
  if {[llength $data_inputs]} {
    set launching [register_cells [get_fanin -to $data_inputs -flat -only_cells -startpoints_only]]
  }
  set capturing {}
  if {[llength $data_outputs]} {
    set capturing [register_cells [get_fanout -from $data_outputs -flat -only_cells -endpoints_only]]
  }
  set registers [lsort -unique [concat $launching $capturing]]

  foreach clock_pin $clock_pins {
    lassign [arrival_range [list $clock_pin]] pin_min pin_max
    lassign [view_insertion $lib_file [get_property $clock_pin lib_pin_name]] view_min view_max
    if {$view_min eq ""} {
      puts $report "$name: no clock tree path in $lib_file"
      set view_min 0.0
      set view_max 0.0
    }
    set clock [get_property [lindex [get_property $clock_pin clocks] 0] full_name]
    set same_clock {}
    foreach pin $registers {
      if {$clock in [lmap c [get_property $pin clocks] {get_property $c full_name}]} {
        lappend same_clock $pin
      }
    }
    if {![llength $same_clock]} continue
    lassign [arrival_range $same_clock] reg_min reg_max
    puts $report [format "%-10s %-8s %8.3f %8.3f %8.3f %8.3f %6d %8.3f %8.3f" \
      $name [get_property $clock_pin lib_pin_name] $pin_min $pin_max $view_min $view_max \
      [llength $same_clock] $reg_min $reg_max]
    lappend skews [expr {$reg_max - ($pin_min + $view_min)}] [expr {$reg_min - ($pin_max + $view_max)}]
  }
}

# Skew is the boundary register's clock arrival less the arrival at the
# partition's own registers (pin arrival plus the view's insertion delay).
if {[llength $skews]} {
  puts $report [format "Boundary skew: %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
} else {
  puts $report "Boundary skew: no boundary registers found"
}
close $report

# ============================================================================
# Worst paths through the boundary
# ============================================================================
set boundary_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_clock]} { lappend boundary_pins $pin }
    }
  }
}
if {[llength $boundary_pins]} {
  report_checks -through $boundary_pins -path_delay max -format full_clock_expanded \
    -digits 3 >> $::env(KPB_REPORT)
  report_checks -through $boundary_pins -path_delay min -format full_clock_expanded \
    -digits 3 >> $::env(KPB_REPORT)
}
