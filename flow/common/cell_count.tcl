# ----------------------------------------------------------------------------
# cell_count.tcl
# Synthesized cell count with and without buffers
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cells   0
set buffers 0
set macros  0
set flops   0
set cell_area   0.0
set buffer_area 0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_buf_* $name]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_*df* $name]} { incr flops }
  }
}

set report [open $::env(REPORTS_DIR)/1_cell_count.rpt w]
foreach {label value} [list \
  "cells without buffers"   $cells \
  "buffers"                 $buffers \
  "cells with buffers"      [expr {$cells + $buffers}] \
  "flops"                   $flops \
  "macros"                  $macros \
  "cell area (um2)"         [format %.1f $cell_area] \
  "buffer area (um2)"       [format %.1f $buffer_area] \
  "macro area (um2)"        [format %.1f $macro_area]] {
  puts $report [format "%-24s %s" $label $value]
  puts [format "Cell count: %-24s %s" $label $value]
}
close $report
