#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# synth.sh
# Flat synthesis and ideal-clock timing of kpb_beam
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."
ROOT=$(pwd)

OUT=$ROOT/build/beam/synth
FLOW=${FLOW_HOME:-/opt/orfs/flow}
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
CELLS=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_2P=$KIT/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
LIB_1P=$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
mkdir -p "$OUT"

# The partition and every rtl/ module it instantiates. The arithmetic
# modules must be present, because a black box would hide their paths.
for module in kpb_kurtosis kpb_window_sums; do
  test -f "rtl/$module.sv" || { echo "FAIL: rtl/$module.sv missing"; exit 1; }
done
RTL=$(python3 - "$ROOT" <<'PY'
import pathlib, re, sys
rtl = pathlib.Path(sys.argv[1]) / "rtl"
todo, seen = ["kpb_beam"], []
while todo:
    name = todo.pop()
    if name in seen or not (rtl / f"{name}.sv").exists():
        continue
    seen.append(name)
    text = (rtl / f"{name}.sv").read_text()
    todo += re.findall(r"^\s*(kpb_\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.M)
print(" ".join(str(rtl / f"{name}.sv") for name in seen))
PY
)

# Synthesis with the flow's own settings, flattened, macros as black boxes
make -C "$FLOW" DESIGN_CONFIG="$ROOT/flow/kpb_beam/config.mk" \
  KPB_BEAM_RTL="$RTL" SYNTH_HIERARCHICAL=0 WORK_HOME="$OUT" NUM_CORES=4 \
  synth > "$OUT/make.log" 2>&1 || { tail -20 "$OUT/make.log"; echo "FAIL: synthesis"; exit 1; }
NETLIST=$OUT/results/ihp-sg13g2/kpb_beam/base/1_2_yosys.v
STAT=$OUT/reports/ihp-sg13g2/kpb_beam/base/synth_stat.txt

# Timing with an ideal clock, register to register
cat > "$OUT/timing.tcl" <<TCL
read_liberty $CELLS
read_liberty $LIB_2P
read_liberty $LIB_1P
read_verilog $NETLIST
link_design kpb_beam
create_clock -name smp_clk -period 7.352 [get_ports smp_clk]
set_clock_uncertainty -setup 0.2 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {fanout} -digits 3
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end -slack_max 2.5
report_checks -path_delay min -digits 3
TCL
sta -no_init -exit "$OUT/timing.tcl" > "$OUT/timing.txt" 2>&1 \
  || { tail -20 "$OUT/timing.txt"; echo "FAIL: timing"; exit 1; }

grep -E "^Cell count" "$OUT/make.log" | head -6
grep -E "^worst slack" "$OUT/timing.txt"
