#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh
# Datapath unit tests with Verilator and Icarus
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."
B=build/dp
mkdir -p $B tests/cases
what=${1:-all}
pass=0
fail=0
VFLAGS="--binary -Wall -Wno-fatal --timing --x-initial unique -Wno-DECLFILENAME"

count() {  # log name
  local line p f
  line=$(grep -E "^$2: [0-9]+ passed, [0-9]+ failed" "$1" | tail -1 || true)
  if [ -z "$line" ]; then
    echo "FAIL $2: no result line"; fail=$((fail + 1)); return
  fi
  p=$(echo "$line" | sed -E 's/.*: ([0-9]+) passed.*/\1/')
  f=$(echo "$line" | sed -E 's/.* ([0-9]+) failed.*/\1/')
  pass=$((pass + p)); fail=$((fail + f))
  echo "$line"
}

run_sim() {  # log cmd...
  local log=$1; shift
  if ! "$@" > "$log" 2>&1; then
    echo "simulation failed: $*"; tail -20 "$log"
    fail=$((fail + 1))
  fi
}

# kpb_kurtosis
if [ "$what" = all ] || [ "$what" = kurtosis ]; then
  python3 tests/unit/gen_kurtosis.py --seed 1 --count 8000
  verilator $VFLAGS --top-module kurtosis_tb -Mdir $B/kurt -o kurt_tb \
    tests/unit/kurtosis_tb.sv rtl/kpb_kurtosis.sv rtl/kpb_kmul.sv rtl/kpb_csbooth.sv rtl/kpb_booth_enc.sv rtl/kpb_csa_tree.sv > $B/kurt.build.log 2>&1 \
    || { cat $B/kurt.build.log; exit 1; }
  run_sim $B/kurt.log $B/kurt/kurt_tb +vectors=tests/cases/kurtosis_vectors.txt +verilator+rand+reset+2
  count $B/kurt.log kurtosis
fi

# kpb_window_sums
if [ "$what" = all ] || [ "$what" = window ]; then
  WS="rtl/kpb_window_sums.sv rtl/kpb_csbooth.sv rtl/kpb_booth_enc.sv rtl/kpb_cssq.sv rtl/kpb_csa_tree.sv rtl/kpb_segacc.sv"
  for L in 3 5 7; do
    verilator $VFLAGS -GNUM_LAGS=$L -GCYCLES=80000 --top-module window_sums_tb -Mdir $B/ws$L -o ws_tb \
      tests/unit/window_sums_tb.sv $WS > $B/ws$L.build.log 2>&1 || { cat $B/ws$L.build.log; exit 1; }
    for seed in 1 2; do
      run_sim $B/ws$L.s$seed.log $B/ws$L/ws_tb +seed=$((seed * 10 + L)) +verilator+seed+$((seed * 10 + L)) +verilator+rand+reset+2
      count $B/ws$L.s$seed.log "window_sums L$L"
    done
  done
fi

# kpb_rmw_engine, with the kit's macro and clock gate models
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RMW="tests/top/sg13g2_slgcp_1.v $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
if [ "$what" = all ] || [ "$what" = rmw ]; then
  verilator $VFLAGS +define+FUNCTIONAL --top-module rmw_engine_tb -Mdir $B/rmw -o rmw_tb -y rtl +libext+.sv \
    tests/unit/rmw_engine_tb.sv rtl/kpb_rmw_engine.sv $RMW > $B/rmw.build.log 2>&1 || { cat $B/rmw.build.log; exit 1; }
  for seed in 1 2; do
    run_sim $B/rmw.s$seed.log $B/rmw/rmw_tb +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2
    count $B/rmw.s$seed.log rmw_engine
  done
fi

# Short four-state runs on Icarus
if [ "$what" = all ] || [ "$what" = icarus ]; then
  # An X on any checked output counts as a mismatch.
  [ -f tests/cases/kurtosis_vectors.txt ] || python3 tests/unit/gen_kurtosis.py --seed 1 --count 8000
  mkdir -p $B/iv
  head -400 tests/cases/kurtosis_vectors.txt > $B/iv/kurtosis_vectors.txt
  iverilog -g2012 -o $B/iv/kurt_tb.vvp tests/unit/kurtosis_tb.sv rtl/kpb_kurtosis.sv rtl/kpb_kmul.sv rtl/kpb_csbooth.sv rtl/kpb_booth_enc.sv rtl/kpb_csa_tree.sv \
    > $B/iv/kurt.build.log 2>&1 || { cat $B/iv/kurt.build.log; exit 1; }
  run_sim $B/iv/kurt.log vvp -n $B/iv/kurt_tb.vvp +vectors=$B/iv/kurtosis_vectors.txt
  count $B/iv/kurt.log kurtosis
  WS="rtl/kpb_window_sums.sv rtl/kpb_csbooth.sv rtl/kpb_booth_enc.sv rtl/kpb_cssq.sv rtl/kpb_csa_tree.sv rtl/kpb_segacc.sv"
  iverilog -g2012 -Pwindow_sums_tb.NUM_LAGS=5 -Pwindow_sums_tb.CYCLES=30000 -o $B/iv/ws_tb.vvp \
    tests/unit/window_sums_tb.sv $WS > $B/iv/ws.build.log 2>&1 || { cat $B/iv/ws.build.log; exit 1; }
  run_sim $B/iv/ws.log vvp -n $B/iv/ws_tb.vvp +seed=7
  count $B/iv/ws.log "window_sums L5"
  iverilog -g2012 -DFUNCTIONAL -Prmw_engine_tb.CYCLES=20000 -o $B/iv/rmw_tb.vvp -y rtl -Y .sv \
    tests/unit/rmw_engine_tb.sv rtl/kpb_rmw_engine.sv $RMW > $B/iv/rmw.build.log 2>&1 || { cat $B/iv/rmw.build.log; exit 1; }
  run_sim $B/iv/rmw.log vvp -n $B/iv/rmw_tb.vvp +seed=3
  count $B/iv/rmw.log rmw_engine
fi

echo "datapath: $pass passed, $fail failed"
[ "$fail" -eq 0 ]
