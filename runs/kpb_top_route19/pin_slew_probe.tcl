# Probe of run top-route-19: worst slew at the partition input pins at the slow corner,
# read with OpenSTA on sign-off's extraction; its output is the PARTITION PINS line of
# slew_top_route19.txt. Paths are those of the run's build; it is not part of the flow.
namespace eval ::so {}
set ::so::odb "/var/cache/kpb/r16_elec/layout/final.odb"
set ::so::libs [list "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" "/var/cache/kpb/r16_elec/liberty/opt/orfs/flow/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib" "/var/cache/kpb/r16_elec/liberty/opt/orfs/flow/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" "/work/rel16/build/kpb_beam/views/final/kpb_beam_slow.lib"]
set ::so::spef "/var/cache/kpb/r16_elec/parasitics/slow_1p08V_125C.spef"
set ::so::sdc [list "/work/rel16/flow/kpb_top/kpb_top.sdc"]
set ::so::sdc_ended 1
foreach l $::so::libs { read_liberty $l }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set ::clock_tree_built 1
foreach s $::so::sdc { read_sdc $s }
set worst 0; set wpin ""; set n 0
foreach pin [get_pins u_beam*/*] {
  if {[get_property $pin direction] ne "input"} continue
  set name [get_full_name $pin]
  if {[string match */VDD $name] || [string match */VSS $name]} continue
  incr n
  set s [expr {max([get_property $pin slew_max_rise],[get_property $pin slew_max_fall])}]
  if {$s > $worst} { set worst $s; set wpin $name }
}
puts "PARTITION PINS $n worst slew $worst at $wpin"
