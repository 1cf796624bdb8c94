# ----------------------------------------------------------------------------
# kpb_top.sdc
# Timing constraints of the top level
# ----------------------------------------------------------------------------

# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# times the functional clocks with test_mode and scan_en free, so that shift
# paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "kpb_top.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================
if {$mode eq "shift"} {
  set smp_period   40.0
  set hclk_period  40.0
  set smp_setup    0.5
} else {
  set smp_period   7.352
  set hclk_period  20.0
  set smp_setup    0.2
}

create_clock -name smp_clk -period $smp_period  [get_ports smp_clk]
create_clock -name hclk    -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup $smp_setup [get_clocks smp_clk]
set_clock_uncertainty -setup 0.5        [get_clocks hclk]
set_clock_uncertainty -hold  0.05       [get_clocks {smp_clk hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Modes
# ============================================================================
if {$mode eq "func"} {
  # Functional mode: clock gates follow their enables, reset synchronizers
  # are in use and scan is off
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # Scan shift: clock gates open, reset synchronizers bypassed and every scan
  # flop takes its scan input
  set_case_analysis 1 [get_ports {test_mode scan_en}]
  # The test protocol holds both resets inactive for the whole of shift,
  # since the bypassed synchronizers would pass a reset pulse straight to
  # every register and clear the chains.
  set_case_analysis 1 [get_ports {smp_rst_n hresetn}]
} else {
  # The flow leaves test_mode and scan_en free, so that design-rule repair
  # buffers their nets and shift paths get hold repair, and times neither
  # at the functional period. The reset ports reach only the synchronizers
  # in func and are held at 1 in shift, so their paths through the test
  # bypass, which span the die, are left out here.
  set_false_path -from [get_ports test_mode]
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -from [get_ports {smp_rst_n hresetn}]
}

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports {smp_clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {hrdata[*] hreadyout hresp int_strobe irq}]

source /opt/signoff/sdc.tcl
set smp_outside  [at_mean_arrival smp_clk]
set hclk_outside [at_mean_arrival hclk]

# ============================================================================
# Clock domain crossings
# ============================================================================
# Every path between the clocks passes a synchronizer or a four-phase
# handshake. It is bounded without clock latency and has no hold check.
set_max_delay 7.352 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks hclk]
set_max_delay 7.352 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks smp_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks smp_clk]

# ============================================================================
# West on smp_clk: samples and sample reset
# ============================================================================
if {$mode eq "shift"} {
  set adc_max 10.0
} else {
  set adc_max 2.6
}
set_input_delay {*}$smp_outside -max $adc_max [get_ports {adc*}]
set_input_delay {*}$smp_outside -min 0.0      [get_ports {adc*}]

if {$mode eq "shift"} {
  set_input_delay {*}$smp_outside -max 10.0 [get_ports smp_rst_n]
  set_input_delay {*}$smp_outside -min 0.0  [get_ports smp_rst_n]
} else {
  # Asynchronous reset, released through its synchronizer: bounded without
  # clock latency, no hold check. The bound counts from the port itself, so
  # the delay is given against the ideal clock edge and not against the
  # mean register arrival, whose reference pin would add the tree's
  # insertion (about 3.5 ns at the slow corner) to the start of the bound.
  set_input_delay -clock smp_clk -max 0.0 [get_ports smp_rst_n]
  set_input_delay -clock smp_clk -min 0.0 [get_ports smp_rst_n]
  set_max_delay 7.352 -ignore_clock_latency -from [get_ports smp_rst_n]
  set_false_path -hold -from [get_ports smp_rst_n]
}

# ============================================================================
# East on smp_clk: blanked samples
# ============================================================================
if {$mode eq "shift"} {
  set out_max 10.0
} else {
  set out_max 3.3
}
set_output_delay {*}$smp_outside -max $out_max [get_ports {out*}]
set_output_delay {*}$smp_outside -min 0.0      [get_ports {out*}]

# ============================================================================
# North on smp_clk: integration strobe
# ============================================================================
if {$mode eq "shift"} {
  set strobe_max 10.0
} else {
  set strobe_max 3.7
}
set_output_delay {*}$smp_outside -max $strobe_max [get_ports int_strobe]
set_output_delay {*}$smp_outside -min 0.0         [get_ports int_strobe]

# ============================================================================
# North on hclk: AHB-Lite, interrupt and fabric reset
# ============================================================================
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]

set_input_delay  {*}$hclk_outside -max 10.0 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0.0  $ahb_inputs
set_output_delay {*}$hclk_outside -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0  $ahb_outputs

if {$mode eq "shift"} {
  set_input_delay {*}$hclk_outside -max 10.0 [get_ports hresetn]
  set_input_delay {*}$hclk_outside -min 0.0  [get_ports hresetn]
} else {
  # Asynchronous reset, released through its synchronizer: bounded from
  # the port without clock latency, as the sample reset above, no hold check
  set_input_delay -clock hclk -max 0.0 [get_ports hresetn]
  set_input_delay -clock hclk -min 0.0 [get_ports hresetn]
  set_max_delay 7.352 -ignore_clock_latency -from [get_ports hresetn]
  set_false_path -hold -from [get_ports hresetn]
  # The port also masks the AHB slave's refusal while it is low. That path
  # to the response has no setup check, because the master is in reset when
  # the port falls and its release never changes the response (testbench).
  set_false_path -setup -from [get_ports hresetn] -to [get_ports {hreadyout hresp}]
}

# ============================================================================
# South: test controls and scan chains
# ============================================================================
# Test ports get a quarter of their clock's period in every mode, 10 ns of
# the 40 ns shift period. Chain 10 runs in the fabric domain, all others on
# smp_clk.
set smp_test_ports  [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set smp_scan_out    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set smp_test_max    [expr {$smp_period / 4}]
set hclk_test_max   [expr {$hclk_period / 4}]

set_input_delay  {*}$smp_outside  -max $smp_test_max  $smp_test_ports
set_input_delay  {*}$smp_outside  -min 0.0            $smp_test_ports
set_output_delay {*}$smp_outside  -max $smp_test_max  $smp_scan_out
set_output_delay {*}$smp_outside  -min 0.0            $smp_scan_out
set_input_delay  {*}$hclk_outside -max $hclk_test_max [get_ports {scan_in[10]}]
set_input_delay  {*}$hclk_outside -min 0.0            [get_ports {scan_in[10]}]
set_output_delay {*}$hclk_outside -max $hclk_test_max [get_ports {scan_out[10]}]
set_output_delay {*}$hclk_outside -min 0.0            [get_ports {scan_out[10]}]
