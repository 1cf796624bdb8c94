# ----------------------------------------------------------------------------
# pins.tcl
# Partition pins by edge in data-flow order
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_low   [expr {[$core yMin] / double($dbu)}]

# Pins stay beside the rows, below the macros along the north edge.
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
  }
}
set logic_top [expr {[$core yMax] / double($dbu) - $macro_height - $::env(KPB_MACRO_HALO)}]

# Pins sit on the tracks of tracks.tcl: 0.42 um in y, 0.48 um in x.
set track_y 0.42
set track_x 0.48

source [file dirname [info script]]/../common/pin_rows.tcl

# ============================================================================
# West: samples in, detections out and back, clock at the middle
# ============================================================================
set west_upper [concat in_valid [bits in_v 10] [bits in_h 10]]
set west_lower {det_out det_comb rst_n}
set west_pitch 4

set middle [expr {$die_height / 2}]
if {$middle > $logic_top} {
  set middle [expr {($core_low + $logic_top) / 2}]
}
set clock_track [expr {round($middle / $track_y)}]

place_row smp_clk west Metal3 $clock_track 1
place_row $west_upper west Metal3 [expr {$clock_track + $west_pitch}] $west_pitch
place_row $west_lower west Metal3 [expr {$clock_track - $west_pitch}] [expr {-$west_pitch}]

# ============================================================================
# East: records, read side, window and configuration, status
# ============================================================================
# North to south: the record store sits at the north-east corner, the read
# side below it, then the inputs from the east spine and the counters.
set east [concat \
  rec_valid [bits rec_tag 2] [bits rec_index 4] [bits rec_data 64] \
  out_valid out_blank [bits out_v 10] [bits out_h 10] \
  win_start [bits win_tag 2] \
  [bits cfg_delay 8] [bits cfg_pre 8] [bits cfg_post 8] [bits cfg_thresh 8] \
  [bits cfg_alpha 4] [bits cfg_seed 16] [bits cfg_blank_max 12] [bits cfg_pause 8] \
  [bits cfg_k_lo 16] [bits cfg_k_hi 16] [bits cfg_a_min 16] [bits cfg_n_min 9] \
  busy \
  [bits sts_pauses 16] [bits sts_blanked 24] [bits sts_released 16] [bits sts_dropped 16]]

# Spread over the rows, or over the whole edge when the rows are too short.
set east_top    [expr {int(floor($logic_top / $track_y))}]
set east_bottom [expr {int(ceil($core_low / $track_y))}]
set east_pitch  [expr {($east_top - $east_bottom) / [llength $east]}]
if {$east_pitch < 2} {
  set east_top   [expr {int(floor(($die_height - 1.0) / $track_y))}]
  set east_pitch [expr {max(1, ($east_top - $east_bottom) / [llength $east])}]
}
set east_pitch [expr {min($east_pitch, 8)}]

place_row $east east Metal3 $east_top [expr {-$east_pitch}]

# ============================================================================
# South: test controls at the middle, one chain in each half
# ============================================================================
set quarter [expr {round($die_width / 4 / $track_x)}]
set south_pitch 8

place_row {scan_in[0] scan_out[0]} south Metal2 $quarter $south_pitch
place_row {test_mode scan_en}      south Metal2 [expr {2 * $quarter}] $south_pitch
place_row {scan_in[1] scan_out[1]} south Metal2 [expr {3 * $quarter}] $south_pitch
