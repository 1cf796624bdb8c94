# OpenSTA check of a netlist from synth_check.tcl: ideal clock of 7.352 ns,
# 0.2 ns uncertainty, no wires, slow corner. Inputs are driven by registers of
# kpb_beam (input delay 1.0 ns, driven by a sg13g2_buf_4), outputs go to
# registers (output delay 1.0 ns, 6 fF load).
set top $::env(TOP)
set net $::env(NETLIST)
set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $lib
read_verilog $net
link_design $top
create_clock -name clk -period 7.352 [get_ports clk]
set_clock_uncertainty 0.2 [get_clocks clk]
set ins [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_input_delay 1.0 -clock clk $ins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ins
# rst_n comes through the reset tree of the partition: ideal here
set_input_delay 1.0 -clock clk [get_ports rst_n]
set_output_delay 1.0 -clock clk [all_outputs]
set_load 0.006 [all_outputs]
report_checks -path_delay max -format end -group_path_count 20
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout slew cap} -digits 3
report_checks -path_delay max -from $ins -digits 3
report_checks -path_delay max -to [all_outputs] -digits 3
report_tns
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
