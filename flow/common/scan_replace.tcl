# ----------------------------------------------------------------------------
# scan_replace.tcl
# Scan flop swap before the power grid
# ----------------------------------------------------------------------------

# Runs after the floorplan and before the power grid, because the kit's
# scan_replace crashes once the grid is built. The swap is done here by odb:
# each flop is rebuilt with the same name on its scan twin.

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Scan swap
# ============================================================================
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Synchronizer first stages stay plain flops. KPB_SCAN_EXCLUDE holds their
# instance name patterns.
set exclude {}
if {[info exists ::env(KPB_SCAN_EXCLUDE)]} {
  set exclude $::env(KPB_SCAN_EXCLUDE)
}

set scan_en [[$block findBTerm scan_en] getNet]

set flops {}
set kept  {}
set other {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $twins $master]} {
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
      lappend kept $name
    } else {
      lappend flops $inst
    }
  } elseif {[regexp {^sg13g2_(df|dlh|dll|sdfbbp)} $master]} {
    lappend other "$name ($master)"
  }
}
if {[llength $other]} {
  error "scan_replace.tcl: registers without a scan twin: [join $other {, }]"
}

foreach inst $flops {
  set name   [$inst getName]
  set twin   [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set pins   {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_en
}

# ============================================================================
# Record
# ============================================================================
set report [open $::env(REPORTS_DIR)/2_scan_replace.rpt w]
puts $report [format "%-28s %d" "scan flops" [llength $flops]]
puts $report [format "%-28s %d" "plain flops kept" [llength $kept]]
foreach name $kept {
  puts $report "kept: $name"
}
close $report
puts "Scan replace: [llength $flops] scan flops, [llength $kept] plain flops kept"
