#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Lint, smoke and directed simulation of kpb_beam
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD=build/beam
SRAM=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

BEAM=(kpb_sram_2p_256x32 kpb_sram_1p_64x64 kpb_detector kpb_tracker
      kpb_delay_line kpb_guard kpb_read_side kpb_window_frame
      kpb_record_store kpb_beam_status kpb_beam)
MACROS=("$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# The arithmetic modules and their own sub-modules come from rtl/
for module in kpb_kurtosis kpb_window_sums; do
  test -f "rtl/$module.sv" || { echo "FAIL: rtl/$module.sv missing"; exit 1; }
done

FILES=()
for module in "${BEAM[@]}"; do
  FILES+=("rtl/$module.sv")
done

# Lint, with the kit models and every other rtl/ file waived
{
  echo '`verilator_config'
  echo 'lint_off -file "*sg13g2_sram*"'
  for file in rtl/*.sv; do
    case " ${FILES[*]} " in
      *" $file "*) ;;
      *) echo "lint_off -file \"*$file\"" ;;
    esac
  done
} > "$BUILD/lint.vlt"
verilator --lint-only -Wall -DFUNCTIONAL --top-module kpb_beam -y rtl "$BUILD/lint.vlt" \
  "${MACROS[@]}" rtl/kpb_kurtosis.sv rtl/kpb_window_sums.sv "${FILES[@]}"
echo "lint clean"

# Smoke simulation
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module kpb_beam_tb --Mdir "$BUILD/obj" -o kpb_beam_tb -y rtl \
  "${MACROS[@]}" rtl/kpb_kurtosis.sv rtl/kpb_window_sums.sv "${FILES[@]}" tests/beam/kpb_beam_tb.sv \
  > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; echo "FAIL: bench build"; exit 1; }
FAILED=()
"$BUILD/obj/kpb_beam_tb" +check_correlation | tee "$BUILD/sim.log"
if ! grep -q "^BENCH PASS$" "$BUILD/sim.log" || grep -q "BENCH FAIL" "$BUILD/sim.log"; then
  FAILED+=(smoke)
fi

# Directed cases
CASES=(reach_back gated_start_one gated_start_two post_lowered post_lowered_short
       pause_standby seed_running seed_stopped queue_full delay_stopped
       delay_stopped_early)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module kpb_beam_case_tb --Mdir "$BUILD/case_obj" -o kpb_beam_case_tb -y rtl \
  "${MACROS[@]}" rtl/kpb_kurtosis.sv rtl/kpb_window_sums.sv "${FILES[@]}" tests/beam/kpb_beam_tb.sv \
  > "$BUILD/case_build.log" 2>&1 || { tail -30 "$BUILD/case_build.log"; echo "FAIL: case bench build"; exit 1; }
for name in "${CASES[@]}"; do
  "$BUILD/case_obj/kpb_beam_case_tb" "+case=$name" > "$BUILD/case_$name.log" 2>&1 || true
  grep -E "^(ERROR|case |apply )" "$BUILD/case_$name.log" | head -14 || true
  if grep -q "^CASE $name PASS$" "$BUILD/case_$name.log"; then
    echo "CASE $name PASS"
  else
    echo "CASE $name FAIL"
    FAILED+=("$name")
  fi
done

if [ ${#FAILED[@]} -ne 0 ]; then
  echo "FAIL: bench (${FAILED[*]})"
  exit 1
fi
echo "BENCH PASS (smoke and ${#CASES[@]} cases)"
