#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flat_timing.sh
# Flat timing verdict over corners and modes
# ----------------------------------------------------------------------------
# Usage: flat_timing.sh TOP_OUT PARTITION_OUT REPORT_DIR
# FLAT_CORNERS and FLAT_MODES narrow the runs, and FLAT_ENDPOINTS names
# registers whose worst setup paths are written out. FLAT_FAULT (drop_spef,
# unlinked or tight_clock) damages one input, to show that the check fails.

set -euo pipefail

top=${1:?top sign-off folder}
beam=${2:?partition sign-off folder}
reports=${3:?report folder}
root=$(cd "$(dirname "$0")/.." && pwd)
corners=${FLAT_CORNERS:-slow_1p08V_125C fast_1p32V_m40C}
modes=${FLAT_MODES:-func shift}

mkdir -p "$reports"
summary=$reports/summary.rpt
rm -f "$summary"

# Warning 1010 is expected, because the 7.352 ns and 20 ns clocks share no
# period and every path between them is bounded by set_max_delay.
allowed_warnings='^Warning 1010:'

timing_failures=()
skew_failures=()
rows=()

value() {
  awk -v key="$1" '$1 == key { print $2 }' "$2"
}

# ============================================================================
# Sessions
# ============================================================================
for corner in $corners; do
  for mode in $modes; do
    log=$reports/${mode}_$corner.log
    result=$reports/${mode}_$corner/summary.txt
    start=$SECONDS
    echo "flat_timing: $mode $corner"

    status=0
    env FLAT_TOP="$top" FLAT_BEAM="$beam" FLAT_CORNER="$corner" FLAT_MODE="$mode" \
      FLAT_REPORTS="$reports" FLAT_FAULT="${FLAT_FAULT:-}" FLAT_CELL_LIB="${FLAT_CELL_LIB:-flow}" \
      sta -no_init -exit -threads 4 "$root/scripts/flat_timing.tcl" > "$log" 2>&1 || status=$?
    seconds=$((SECONDS - start))

    # A session counts only if it ran to its last line and its log is clean.
    unexpected=$(grep -E "^(Error|Warning)" "$log" | grep -vE "$allowed_warnings" | head -1 || true)
    reason=""
    if [ "$status" -ne 0 ]; then
      reason=$(grep -m1 "FLAT SESSION FAIL" "$log" || tail -1 "$log")
      reason="exit $status, $reason"
    elif ! grep -q "^FLAT SESSION DONE" "$log" || [ "$(value status "$result")" != ok ]; then
      reason="session did not finish"
    elif [ -n "$unexpected" ]; then
      reason="unexpected message: $unexpected"
    fi
    if [ -n "$reason" ]; then
      echo "  failed after ${seconds} s: $reason"
      timing_failures+=("$mode $corner did not run ($reason, see $log)")
      skew_failures+=("$mode $corner not measured")
      rows+=("$(printf "%-6s %-16s %s" "$mode" "$corner" "session failed")")
      continue
    fi

    setup=$(value setup_wns "$result")
    hold=$(value hold_wns "$result")
    setup_count=$(value setup_violations "$result")
    hold_count=$(value hold_violations "$result")
    skew_over=$(value skew_over "$result")
    for number in "$setup" "$hold" "$setup_count" "$hold_count" "$skew_over"; do
      if ! [[ $number =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        echo "flat_timing: cannot read $result"
        exit 1
      fi
    done

    if [ "$setup_count" -gt 0 ] || awk -v s="$setup" 'BEGIN { exit !(s < 0) }'; then
      timing_failures+=("$mode $corner setup $setup ns at $setup_count endpoints")
    fi
    if [ "$hold_count" -gt 0 ] || awk -v s="$hold" 'BEGIN { exit !(s < 0) }'; then
      timing_failures+=("$mode $corner hold $hold ns at $hold_count endpoints")
    fi
    if [ "$skew_over" -gt 0 ]; then
      skew_failures+=("$mode $corner $skew_over pairs beyond 0.3 ns ($(value skew_min "$result") to $(value skew_max "$result") ns)")
    fi

    rows+=("$(printf "%-6s %-16s %8s %8s %6s %6s %9s %9s %7s %7s %7s %5s" \
      "$mode" "$corner" "$setup" "$hold" "$setup_count" "$hold_count" \
      "$(value boundary_setup_wns "$result")" "$(value boundary_hold_wns "$result")" \
      "$(value skew_min "$result")" "$(value skew_max "$result")" "$skew_over" "$seconds")")
    echo "  done in ${seconds} s"
  done
done

# ============================================================================
# Verdict
# ============================================================================
{
  echo "Flat timing of $top with partition $beam (ns, run time in s)"
  printf "%-6s %-16s %8s %8s %6s %6s %9s %9s %7s %7s %7s %5s\n" \
    Mode Corner Setup Hold S_viol H_viol Bnd_setup Bnd_hold Skew_lo Skew_hi Over Time
  printf "%s\n" "${rows[@]}"
  echo
  if [ ${#timing_failures[@]} -eq 0 ]; then
    echo "FLAT TIMING PASS"
  else
    echo "FLAT TIMING FAIL: $(printf "%s; " "${timing_failures[@]}" | sed 's/; $//')"
  fi
  if [ ${#skew_failures[@]} -eq 0 ]; then
    echo "BOUNDARY SKEW PASS"
  else
    echo "BOUNDARY SKEW FAIL: $(printf "%s; " "${skew_failures[@]}" | sed 's/; $//')"
  fi
} | tee "$summary"

[ ${#timing_failures[@]} -eq 0 ] && [ ${#skew_failures[@]} -eq 0 ]
