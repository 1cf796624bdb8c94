#!/bin/bash
# ----------------------------------------------------------------------------
# synth_check.sh
# Synthesis and timing check of the datapath
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."
OUT=build/dp/synth
mkdir -p $OUT
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
run() {  # top "srcs" mode [params] [tag suffix]
  local top=$1 srcs=$2 mode=$3 params=${4:-} tag=$1${5:-}.$3
  TOP=$top SRCS="$srcs" MODE=$mode OUT=$OUT PARAMS="$params" TAG=$tag \
    yosys -q -l $OUT/$tag.yosys.log -c tests/unit/synth_check.tcl >/dev/null
  TOP=$top NETLIST=$OUT/$tag.v sta -no_init -no_splash -exit tests/unit/sta_check.tcl > $OUT/$tag.sta.rpt 2>&1
  local cells area ff wns
  cells=$(awk '/cells$/ {c=$1} END {print c}' $OUT/$tag.stat.rpt)
  area=$(awk '/Chip area/ {a=$NF} END {print a}' $OUT/$tag.stat.rpt)
  ff=$(grep -E 'sg13g2_(dfrbp|dfrbpq|sdfbbp|dllr|dfr)' $OUT/$tag.stat.rpt | awk '{s+=$1} END {print s+0}')
  wns=$(awk '/^worst slack max/ {print $NF}' $OUT/$tag.sta.rpt)
  whold=$(awk '/^worst slack min/ {print $NF}' $OUT/$tag.sta.rpt)
  printf '%-20s %-6s cells %6s  flops %5s  area %10s um2  worst setup slack %7s ns  (hold %s)\n' \
    $top${5:-} $mode "$cells" "$ff" "$area" "$wns" "$whold"
}
KURT="rtl/kpb_kurtosis.sv rtl/kpb_kmul.sv rtl/kpb_csbooth.sv rtl/kpb_booth_enc.sv rtl/kpb_csa_tree.sv"
WS="rtl/kpb_window_sums.sv rtl/kpb_csbooth.sv rtl/kpb_booth_enc.sv rtl/kpb_cssq.sv rtl/kpb_csa_tree.sv rtl/kpb_segacc.sv"
# ABC mapping: plain without buffering, area with the flow's own
# abc_area.script, speed with an ORFS-like speed script
for mode in plain area speed; do
  run kpb_kurtosis "$KURT" $mode
  run kpb_window_sums "$WS" $mode "-G NUM_LAGS=5" _L5
done
run kpb_window_sums "$WS" area "-G NUM_LAGS=3" _L3
run kpb_window_sums "$WS" area "-G NUM_LAGS=7" _L7
