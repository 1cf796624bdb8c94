# Yosys synthesis check of one datapath module for IHP SG13G2 (slow corner).
# Run through tests/unit/synth_check.sh, or:
#   TOP=kpb_kurtosis SRCS="rtl/kpb_kurtosis.sv rtl/kpb_kmul.sv" MODE=plain \
#   OUT=build/dp/synth [PARAMS="-G NUM_LAGS=5"] [TAG=name] yosys -c tests/unit/synth_check.tcl
# MODE plain: synth -flatten; dfflibmap; abc -liberty (area mapping, no
#   buffering: pessimistic, high-fanout nets stay unbuffered).
# MODE area: as the project's flow (flow/kpb_beam/config.mk: ABC_AREA = 1):
#   abc with the ORFS area script ($FLOW_HOME/scripts/abc_area.script:
#   area mapping, then buffering and sizing), the driver and load of the ORFS
#   IHP platform.
# MODE speed: the same with tests/unit/abc_speed.script (after the ORFS speed
#   script).
yosys -import
set top   $::env(TOP)
set srcs  $::env(SRCS)
set mode  [expr {[info exists ::env(MODE)] ? $::env(MODE) : "plain"}]
set out   $::env(OUT)
set lib   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set here  [file dirname [file normalize [info script]]]
set tag   [expr {[info exists ::env(TAG)] ? $::env(TAG) : "$top.$mode"}]
set params [expr {[info exists ::env(PARAMS)] ? $::env(PARAMS) : ""}]

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set du_args {}
foreach c $dont_use { lappend du_args -dont_use $c }

eval read_slang $srcs --top $top $params
hierarchy -check -top $top
synth -flatten -top $top
# name each flop after the register it implements
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $lib {*}$du_args
opt_clean
if {$mode eq "area" || $mode eq "speed"} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set script [expr {$mode eq "area" ? "$flow_home/scripts/abc_area.script" : "$here/abc_speed.script"}]
  set constr $out/$tag.abc.constr
  set f [open $constr w]
  puts $f "set_driving_cell sg13g2_buf_4"
  puts $f "set_load 6.0"
  close $f
  abc -liberty $lib {*}$du_args -D [expr {[info exists ::env(ABC_D)] ? $::env(ABC_D) : 7352}] -constr $constr -script $script
} else {
  abc -liberty $lib {*}$du_args
}
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
tee -o $out/$tag.stat.rpt stat -liberty $lib
write_verilog -noattr -noexpr -nohex -nodec $out/$tag.v
