#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Expected verdicts of the strict antenna check on drawn cases
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

python=${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module}
kit_decks=${PDK_ROOT:?PDK_ROOT must name the kit folder}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
out=$PWD/build/antenna/cases
rm -rf "$out"
mkdir -p "$out"

if ! "$python" tests/antenna/make_cases.py "$out" "$kit_decks/antenna.drc" > "$out/make_cases.log" 2>&1; then
  tail -5 "$out/make_cases.log"
  echo "ANTENNA SELFTEST FAIL (make_cases.py)"
  exit 1
fi

failures=0
cases=0

# ============================================================================
# Case runners
# ============================================================================
# expect NAME GDS CELL VERDICT PATTERN
# VERDICT is PASS, FAIL (violations, exit 1) or BROKEN (a failure to run,
# exit 2). PATTERN is an extended regular expression that some line of the
# log must match, or - when not checked.
expect() {
  local name=$1 gds=$2 cell=$3 verdict=$4 pattern=$5
  local log=$out/$name.log
  local start=$SECONDS
  cases=$((cases + 1))

  scripts/antenna_strict.sh "$gds" "$cell" "$out/$name" > "$log" 2>&1
  judge "$name" "$log" $? "$verdict" "$pattern" "$((SECONDS - start)) s"
}

# expect_report NAME DATABASE CELL PATTERN, for the report script alone,
# which must refuse the database
expect_report() {
  local name=$1 database=$2 cell=$3 pattern=$4
  local log=$out/$name.log
  cases=$((cases + 1))

  "$python" scripts/antenna_report.py "$database" "$cell" "$out/$name.rpt" > "$log" 2>&1
  judge "$name" "$log" $? BROKEN "$pattern" ""
}

judge() {
  local name=$1 log=$2 status=$3 verdict=$4 pattern=$5 took=$6
  local wrong=()
  local got
  got=$(tail -1 "$log")

  case $verdict in
    PASS)   [ "$got" = "ANTENNA STRICT PASS" ] || wrong+=("verdict")
            [ "$status" -eq 0 ] || wrong+=("exit $status") ;;
    FAIL)   [ "$got" = "ANTENNA STRICT FAIL" ] || wrong+=("verdict")
            [ "$status" -eq 1 ] || wrong+=("exit $status") ;;
    BROKEN) [ "$got" = "ANTENNA STRICT FAIL" ] || wrong+=("verdict")
            [ "$status" -eq 2 ] || wrong+=("exit $status") ;;
  esac
  if [ "$pattern" != - ]; then
    grep -Eq -- "$pattern" "$log" || wrong+=("no line like '$pattern'")
  fi

  if [ ${#wrong[@]} -eq 0 ]; then
    printf "ok    %-28s %-7s %-22s %s\n" "$name" "$verdict" "$got" "$took"
  else
    printf "FAIL  %-28s %-7s %-22s %s (%s)\n" "$name" "$verdict" "$got" "$took" "$(IFS=,; echo "${wrong[*]}")"
    failures=$((failures + 1))
  fi
}

# ============================================================================
# Drawn cases
# ============================================================================
cell=antenna_case

expect plate_m2                 "$out/plate_m2.gds"                 $cell FAIL "Ant\.b_Metal2 +ratio +403\.18 +level +400\.00"
expect plate_m2_ndiode_m1       "$out/plate_m2_ndiode_m1.gds"       $cell PASS "^violations +0$"
expect plate_m2_pdiode_m1       "$out/plate_m2_pdiode_m1.gds"       $cell PASS "^violations +0$"
expect plate_m2_ndiode_m2       "$out/plate_m2_ndiode_m2.gds"       $cell PASS "^violations +0$"
expect plate_m2_ndiode_m3       "$out/plate_m2_ndiode_m3.gds"       $cell FAIL "Ant\.b_Metal2 +ratio +403\.54 +level +400\.36"
expect plate_m2_small_ndiode_m1 "$out/plate_m2_small_ndiode_m1.gds" $cell FAIL "Ant\.b_Metal2 +ratio"
expect plate_m2_under           "$out/plate_m2_under.gds"           $cell PASS "^violations +0$"
expect plate_m3_ndiode_m2       "$out/plate_m3_ndiode_m2.gds"       $cell PASS "^violations +0$"
expect long_poly                "$out/long_poly.gds"                $cell FAIL "Ant\.a +shape \(0\.500, 1\.000\) to \(1\.500, 250\.000\)"
expect plate_m2_instances       "$out/plate_m2_instances.gds"       $cell FAIL \
  "Ant\.b_Metal2 .*gate \((99\.000, 50\.500|200\.500, 0\.000)\) .* in antenna_plate$"

# ============================================================================
# Broken inputs
# ============================================================================
expect truncated                "$out/truncated.gds"                $cell  BROKEN "klayout exit"
expect missing_file             "$out/missing.gds"                  $cell  BROKEN "cannot read"
expect missing_top_cell         "$out/plate_m2.gds"                 nosuch BROKEN -

# A kit deck whose diode flag reads differently must stop the check
mkdir -p "$out/deck"
sed 's/area(d) > 0.16 ? 1 : 0/area(d) >= 0.16 ? 1 : 0/' "$kit_decks/antenna.drc" > "$out/deck/antenna.drc"
export ANTENNA_DECK_DIR=$out/deck
expect changed_deck "$out/plate_m2.gds" $cell BROKEN "changes 0 lines"
unset ANTENNA_DECK_DIR

# Ratio items that lost their figure or carry the diode flag of the kit deck
sed "/\[#sum_m1_m2\]/d" "$out/plate_m2/antenna.lyrdb" > "$out/no_ratio.lyrdb"
sed "s/\[#has_diode\] float: 0/[#has_diode] float: 1/" "$out/plate_m2/antenna.lyrdb" > "$out/diode_flag.lyrdb"

expect_report unknown_category  "$out/unknown_category.lyrdb"       $cell  "unknown category Ant\.z"
expect_report no_ratio          "$out/no_ratio.lyrdb"               $cell  "Ant\.b_Metal2 item without sum_m1_m2"
expect_report diode_flag        "$out/diode_flag.lyrdb"             $cell  "not the strict one"
expect_report truncated_lyrdb   "$out/truncated.lyrdb"              $cell  "cannot read"
expect_report other_top_cell    "$out/plate_m2/antenna.lyrdb"       nosuch "not nosuch"

# ============================================================================
# Kit deck on the diode joined above the plate
# ============================================================================
# For the record only. The kit deck takes the diode as protection on every
# level, so it is expected to find no Ant.b item here.
kit=$out/kit_deck
mkdir -p "$kit"
if klayout -b -r "$kit_decks/antenna.drc" -rd input="$out/plate_m2_ndiode_m3.gds" -rd topcell=$cell \
     -rd report="$kit/antenna.lyrdb" -rd threads=2 > "$kit/klayout.log" 2>&1 && [ -s "$kit/antenna.lyrdb" ]; then
  ant_b=$(grep -c "<category>'Ant\.b_" "$kit/antenna.lyrdb")
  ant_e=$(grep -c "<category>'Ant\.e_" "$kit/antenna.lyrdb")
  echo "note  kit deck on plate_m2_ndiode_m3: $ant_b Ant.b items, $ant_e Ant.e items"
else
  echo "note  kit deck on plate_m2_ndiode_m3 did not run, see $kit/klayout.log"
fi

if [ $failures -ne 0 ]; then
  echo "ANTENNA SELFTEST FAIL ($failures of $cases cases)"
  exit 1
fi
echo "ANTENNA SELFTEST PASS ($cases cases)"
