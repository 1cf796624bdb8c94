# ----------------------------------------------------------------------------
# standby_power.tcl
# Power of one activity window on both netlists
# ----------------------------------------------------------------------------

# Run as: sta -no_splash -exit scripts/standby_power.tcl, with POWER_DIR
# (the copied inputs), POWER_LIBS, POWER_SAIF, POWER_SCOPE and POWER_REPORT
# (prefix of the reports) set.

set inputs $::env(POWER_DIR)
set report $::env(POWER_REPORT)

# ============================================================================
# Design
# ============================================================================
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $inputs/kpb_beam.v
read_verilog $inputs/kpb_top.v
link_design kpb_top

# Nets that cross a partition pin are read last from the joined SPEF, which
# replaces the half that each level's own SPEF gives them.
foreach beam {u_beam0 u_beam1 u_beam2 u_beam3} {
  read_spef -path $beam $inputs/kpb_beam.spef
}
read_spef $inputs/kpb_top.spef
if {[file size $inputs/joined.spef]} {
  read_spef $inputs/joined.spef
}

# ============================================================================
# Parasitic annotation
# ============================================================================
# A driver that has no net, or whose net reaches no other leaf pin across
# the hierarchy, has no wire to annotate. Those are listed apart and left
# out of the driven nets.
report_parasitic_annotation -report_unannotated > $report.parasitics

set file [open $report.parasitics]
set unannotated {}
set section none
while {[gets $file line] >= 0} {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set section partial
  } elseif {[string match "Found * unannotated drivers." $line]} {
    set section unannotated
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated $name
  }
}
close $file

set file [open $report.parasitics a]
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  # An unused input port drives no pin, and its net is found by its name
  if {![llength $pin] && [llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
      puts $file "No load $name"
    }
    continue
  }
  if {[llength $pin] != 1} {
    puts $file "Unknown pin $name"
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    puts $file "No net $name"
    continue
  }
  set others 0
  foreach other [sta::net_connected_pins $net] {
    if {![$other is_hierarchical] && $other ne $pin} { incr others }
  }
  if {!$others} {
    puts $file "No load $name"
  }
}

set drivers 0
foreach pin [get_pins -hierarchical -quiet -filter "direction == output"] {
  if {![$pin is_hierarchical]} { incr drivers }
}
incr drivers [llength [all_inputs]]
puts $file "Driver pins $drivers"
close $file

create_clock -name smp_clk -period 7.352 [get_ports smp_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_groups -asynchronous -group smp_clk -group hclk
set_propagated_clock [all_clocks]

# ============================================================================
# Activity and power
# ============================================================================
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $report.annotation
report_activity_annotation -report_unannotated > $report.unannotated

report_power -digits 6 > $report.txt
report_power -digits 9 -format json > $report.json
puts "POWER REPORT WRITTEN $report"
