# ----------------------------------------------------------------------------
# floorplan.tcl
# Partition outline from the synthesized area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth]  / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ============================================================================
# Synthesized area
# ============================================================================
# ABC buffers are removed later in this step, so they are left out here.
set cell_count   0
set buffer_count 0
set cell_area    0.0
set macro_area   0.0
set macro_width  0.0
set macro_height 0.0
set macro_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [expr {[$master getWidth]  / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area   [expr {$macro_area + $width * $height}]
    set macro_width  [expr {$macro_width + $width}]
    set macro_height [expr {max($macro_height, $height)}]
  } elseif {[string match sg13g2_buf_* [$master getName]]} {
    incr buffer_count
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# ============================================================================
# Core and die
# ============================================================================
# The macros stand side by side along the north edge, flush with the west
# and east core edges, with a channel of two halos between neighbours. The
# partition's shape follows from the die: four partitions stacked in one
# column, plus the spines, banks and channels of the top, must give a die of
# KPB_TOP_ASPECT. With the partition's die w x h of fixed area, that is
# w + width_add = aspect * (4 h + height_add), solved below by bisection.
set halo      $::env(KPB_MACRO_HALO)
set growth    $::env(KPB_CELL_GROWTH)
set target    $::env(KPB_UTILIZATION)
lassign $::env(KPB_CORE_MARGIN) margin_x margin_y
set aspect     $::env(KPB_TOP_ASPECT)
set width_add  $::env(KPB_TOP_WIDTH_ADD)
set height_add $::env(KPB_TOP_HEIGHT_ADD)

set core_area  [expr {($cell_area * $growth + $macro_area) / $target}]
set min_width  [expr {$macro_width + 2 * $halo * max($macro_count - 1, 0)}]
set min_height [expr {$macro_height + $halo + 20 * $row_height}]

set low  $min_height
set high [expr {$core_area / $min_width}]
for {set step 0} {$step < 60} {incr step} {
  set core_height [expr {($low + $high) / 2.0}]
  set core_width  [expr {$core_area / $core_height}]
  set die_w [expr {$core_width + 2 * $margin_x}]
  set die_h [expr {$core_height + 2 * $margin_y}]
  if {$die_w + $width_add > $aspect * (4 * $die_h + $height_add)} {
    set low $core_height
  } else {
    set high $core_height
  }
}

set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width  [expr {max($core_area / $core_height, $min_width)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]

# The outline solved at the RTL freeze is kept, because the top's die area
# is held to its limit and any later growth of the partition's cells would
# widen it.
if {[info exists ::env(KPB_CORE_SIZE)] && $::env(KPB_CORE_SIZE) ne ""} {
  lassign $::env(KPB_CORE_SIZE) core_width core_height
}

set die_width  [expr {$core_width  + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

# ============================================================================
# Record
# ============================================================================
set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach {label value} [list \
  "synthesized cells without buffers" $cell_count \
  "ABC buffers"                       $buffer_count \
  "cell area (um2)"                   [format %.1f $cell_area] \
  "macros"                            $macro_count \
  "macro area (um2)"                  [format %.1f $macro_area] \
  "outline area (um2)"                [format %.1f $core_area] \
  "core (um)"                         [format "%.2f x %.2f" $core_width $core_height] \
  "die (um)"                          [format "%.2f x %.2f" $die_width $die_height] \
  "utilization at synthesis"          [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]] {
  puts $report [format "%-36s %s" $label $value]
  puts [format "Outline: %-36s %s" $label $value]
}
close $report
