#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Icarus four-state reset check of kpb_top
# ----------------------------------------------------------------------------
# Usage: run.sh [--expect-fail +plusarg]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/xcheck
mkdir -p "$out"
cd "$root"

expect=pass
plusargs=()
if [ "${1:-}" = "--expect-fail" ]; then
  expect=fail
  plusargs=("${@:2}")
fi

# Run-time copies of the kit models that Icarus can read
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
  echo '`timescale 1ns/10ps'
  sed -n '/^module sg13g2_slgcp_1/,/^endmodule/p' "$cells/sg13g2_stdcell.v"
} > "$out/clock_gate_cell.v"
test -s "$out/clock_gate_cell.v"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
test -n "$rtl"

iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s kpb_xcheck_tb \
  tests/xcheck/kpb_xcheck_tb.sv $rtl \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$out/clock_gate_cell.v" "$cells/sg13g2_udp.v" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

vvp -n "$out/xcheck.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1 || true
tail -n 12 "$out/run.log"

if [ "$expect" = pass ]; then
  grep -q '^XCHECK PASS' "$out/run.log"
else
  grep -q '^XCHECK FAIL' "$out/run.log"
fi
