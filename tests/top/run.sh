#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Lint and smoke simulation of kpb_top
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/top/smoke
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

rtl=(
  kpb_top kpb_sync kpb_reset_sync kpb_clock_gate kpb_sram_1p_256x64
  kpb_handshake_request kpb_handshake_respond kpb_swap_event kpb_timebase
  kpb_combiner kpb_gate_control kpb_rmw_engine kpb_bank_fetch
  kpb_status_snapshot kpb_config kpb_ahb_slave
)
sources=()
for name in "${rtl[@]}"; do
  sources+=("$root/rtl/$name.sv")
done

# Lint, with the partition model standing in for kpb_beam
models=(
  "$root/tests/top/kpb_beam_model.sv" "$root/tests/top/sg13g2_slgcp_1.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
if ! verilator --lint-only -Wall --top-module kpb_top +define+FUNCTIONAL \
     "$root/tests/top/lint.vlt" "${sources[@]}" "${models[@]}" > "$build/lint.log" 2>&1; then
  cat "$build/lint.log"
  echo "FAIL lint"
  exit 1
fi
echo "PASS lint"

# Smoke simulation
verilator --binary --timing -j 4 --top-module tb_top --Mdir "$build/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL \
  "$root/tests/top/tb_top.sv" "${sources[@]}" "${models[@]}" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "FAIL build"; exit 1; }

"$build/obj/Vtb_top" | tee "$build/sim.log"
grep -q "^PASS kpb_top smoke" "$build/sim.log"
