# ----------------------------------------------------------------------------
# check_flow.tcl
# Constraint, macro and supply checks on a placed database
# ----------------------------------------------------------------------------

# KPB_ODB names the database and KPB_SDC_FILE the source SDC, read in the
# mode of SIGNOFF_MODE. The make target greps this session's log for SDC
# objects that match nothing.
source [file dirname [info script]]/liberty.tcl

read_db $::env(KPB_ODB)
read_corner_liberty slow
read_sdc $::env(KPB_SDC_FILE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set failures {}

# ============================================================================
# Constraints
# ============================================================================
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -no_input_delay -loops -generated_clocks]} {
  lappend failures "check_setup reports unconstrained or unclocked paths"
}

# ============================================================================
# Macros
# ============================================================================
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      lappend failures "row [$row getName] runs under macro $name"
      break
    }
  }
}

# ============================================================================
# Clock gates
# ============================================================================
# The RTL instantiates sg13g2_slgcp_1, which the platform lists as dont_use.
# It has no other size, so repair cannot swap it, but dont_touch would stop
# repair_design at its enable (RSZ-3006). Each gate must keep test_mode on
# its SCE pin, through buffers at most.
proc driving_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] &&
          [string match sg13g2_buf_* [[[$candidate getInst] getMaster] getName]]} {
        set next [[[$candidate getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  incr gates
  set port [driving_port [$inst findITerm SCE]]
  if {$port ne "test_mode"} {
    lappend failures "clock gate [$inst getName] has SCE from '$port', not test_mode"
  }
}
puts "Clock gates: $gates"

# ============================================================================
# Supplies
# ============================================================================
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 20} {
        puts "Open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins} {
  lappend failures "$open_pins supply pins are unconnected"
}

# Cells touch the rails only once they are legal, so a global placement is
# legalized in this session before the grid is traced.
detailed_placement

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend failures "supply net $net_name is missing"
    continue
  }
  set error_file $::env(KPB_REPORTS)/power_grid_$net_name.rpt
  file delete $error_file
  if {[catch {check_power_grid -net $net_name -error_file $error_file} message]} {
    lappend failures "power grid of $net_name: $message"
  } elseif {[file exists $error_file] && [file size $error_file] > 0} {
    lappend failures "power grid of $net_name has unconnected shapes, see $error_file"
  }
}

# ============================================================================
# Verdict
# ============================================================================
foreach failure $failures {
  puts "FLOW CHECK FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "FLOW CHECK PASS: [llength $macros] macros, $gates clock gates, supplies connected, constraints complete"
