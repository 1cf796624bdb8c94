# ----------------------------------------------------------------------------
# kpb_beam.sdc
# Timing constraints of the beam partition
# ----------------------------------------------------------------------------

# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# times the functional clock with test_mode and scan_en free, so that shift
# paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "kpb_beam.sdc: unknown mode $mode"
}

# ============================================================================
# Clock
# ============================================================================
# The clock enters through the root clock gate of the top.
if {$mode eq "shift"} {
  set smp_period  40.0
  set smp_setup   0.5
} else {
  set smp_period  7.352
  set smp_setup   0.2
}

create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
set_clock_uncertainty -setup $smp_setup [get_clocks smp_clk]
set_clock_uncertainty -hold  0.05       [get_clocks smp_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Modes
# ============================================================================
if {$mode eq "func"} {
  # Functional mode: clock gates follow their enables and scan is off
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # Scan shift: clock gates open and every scan flop takes its scan input
  set_case_analysis 1 [get_ports {test_mode scan_en}]
} else {
  # The test controls change only in test, where shift mode times them at
  # 40 ns. The flow keeps them free for hold repair but drops their setup
  # at the functional period, which no mode requires.
  set_false_path -setup -from [get_ports {test_mode scan_en}]
}

# ============================================================================
# Drivers and loads
# ============================================================================
# The timing views are written without a clock driver, because
# write_timing_model would add its delay to every arc of the view.
if {![info exists ::env(KPB_TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_8 [get_ports smp_clk]
}
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# ============================================================================
# Ports on smp_clk
# ============================================================================
# Every input drives only registers and every output leaves a register, so
# one budget serves all four positions. The top takes 4.0 ns of each path,
# the partition the rest of the period less the setup uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival smp_clk]

if {$mode eq "shift"} {
  set input_max   10.0
  set output_max  10.0
  set reset_max   10.0
} else {
  set input_max   4.0
  set output_max  4.0
  set reset_max   2.5
}

# The reset leaves one synchronizer flop beside the partition column with
# no logic at the top, but reaches every register here, so the partition
# takes the larger share of its path.
set_input_delay  {*}$outside -max $reset_max [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0        [get_ports rst_n]

set west_inputs   [get_ports {in_v[*] in_h[*] in_valid det_comb}]
set east_inputs   [get_ports {win_start win_tag[*] cfg_*}]
set south_inputs  [get_ports {test_mode scan_en scan_in[*]}]
set west_outputs  [get_ports {det_out}]
set east_outputs  [get_ports {out_v[*] out_h[*] out_valid out_blank rec_* busy sts_*}]
set south_outputs [get_ports {scan_out[*]}]

# West: samples and detections
set_input_delay  {*}$outside -max $input_max  $west_inputs
set_input_delay  {*}$outside -min 0.0         $west_inputs
set_output_delay {*}$outside -max $output_max $west_outputs
set_output_delay {*}$outside -min 0.0         $west_outputs

# East: read side, records, configuration and status
set_input_delay  {*}$outside -max $input_max  $east_inputs
set_input_delay  {*}$outside -min 0.0         $east_inputs
set_output_delay {*}$outside -max $output_max $east_outputs
set_output_delay {*}$outside -min 0.0         $east_outputs

# South: test controls and scan chains
set_input_delay  {*}$outside -max $input_max  $south_inputs
set_input_delay  {*}$outside -min 0.0         $south_inputs
set_output_delay {*}$outside -max $output_max $south_outputs
set_output_delay {*}$outside -min 0.0         $south_outputs
