#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# antenna_strict.sh
# Strict antenna check of a final GDS
# ----------------------------------------------------------------------------
# Usage: antenna_strict.sh GDS TOPCELL OUTDIR [ODB [PARTITION_ODB]]
# ANTENNA_THREADS replaces the 2 KLayout threads, ANTENNA_DECK_DIR the kit's
# rule deck folder.

set -uo pipefail

fail() {
  echo "antenna_strict.sh: $*"
  echo "ANTENNA STRICT FAIL"
  exit 2
}

gds=${1:-}
top_cell=${2:-}
out=${3:-}
odb=${4:-}
partition_odb=${5:-}
[ -n "$out" ] || fail "usage: antenna_strict.sh GDS TOPCELL OUTDIR [ODB [PARTITION_ODB]]"
root=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON_EXE:-}
threads=${ANTENNA_THREADS:-2}
deck_dir=${ANTENNA_DECK_DIR:-${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks}

command -v klayout > /dev/null || fail "no klayout on the path"
[ -n "$python" ] || fail "PYTHON_EXE must name a Python with the klayout module"
[ -r "$gds" ] || fail "cannot read $gds"
[ -r "$deck_dir/antenna.drc" ] || fail "no antenna.drc in $deck_dir"
root=$(realpath "$root")
out=$(realpath -m "$out")
gds=$(realpath "$gds")
case $out/ in
  "$root"/build/*) ;;
  "$root"/*) fail "$out is inside the repository, outside build/" ;;
esac
mkdir -p "$out" || fail "cannot make $out"

# ============================================================================
# Strict deck
# ============================================================================
# Every change must hit exactly one line of the kit deck. Otherwise the deck
# has moved on and the copy would be the loose check, or broken.
changes=(
  's/area(d) > 0.16 ? 1 : 0/0/'
  's/{ var =>/{ "d" => diode, var =>/'
  's/area(#{var})/area(d) > 0.16 ? 0 : &/'
  "s|^ *script_dir = .*|script_dir = '$deck_dir'|"
)
for change in "${changes[@]}"; do
  changed=$(sed -e "$change" "$deck_dir/antenna.drc" | diff - "$deck_dir/antenna.drc" | grep -c '^<')
  [ "$changed" = 1 ] || fail "'$change' changes $changed lines of $deck_dir/antenna.drc, not 1"
done

deck=$out/strict.drc
sed "${changes[@]/#/-e}" "$deck_dir/antenna.drc" > "$deck" || fail "cannot write $deck"
for expected in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area'; do
  grep -qF "$expected" "$deck" || fail "no \"$expected\" in $deck"
done
echo "strict deck $deck"

# ============================================================================
# KLayout
# ============================================================================
# KLayout takes a relative report path from the folder of the input, so
# every path passed to it is absolute.
database=$out/antenna.lyrdb
rm -f "$database" "$out/antenna.rpt" "$out/antenna_boxes.txt" "$out/antenna_names.rpt"
start=$SECONDS
echo "klayout $gds $top_cell, $threads threads"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top_cell" -rd report="$database" \
  -rd threads="$threads" > "$out/klayout.log" 2>&1
status=$?
echo "klayout took $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
  tail -5 "$out/klayout.log"
  fail "klayout exit $status"
fi
[ -s "$database" ] || fail "klayout wrote no $database"

# ============================================================================
# Verdict
# ============================================================================
"$python" "$root/scripts/antenna_report.py" "$database" "$top_cell" "$out/antenna.rpt" \
  --boxes "$out/antenna_boxes.txt"
verdict=$?
last=$(tail -1 "$out/antenna.rpt" 2> /dev/null)
case $verdict:$last in
  "0:ANTENNA STRICT PASS"|"1:ANTENNA STRICT FAIL") ;;
  *) fail "antenna_report.py exit $verdict, report ends '$last'" ;;
esac

# ============================================================================
# Gate names
# ============================================================================
if [ -n "$odb" ] && [ -s "$out/antenna_boxes.txt" ]; then
  command -v openroad > /dev/null || fail "no openroad on the path"
  ANTENNA_BOXES=$out/antenna_boxes.txt ANTENNA_NAMES=$out/antenna_names.rpt \
    ANTENNA_ODB=$odb ANTENNA_PARTITION_ODB=$partition_odb \
    openroad -exit -no_init "$root/scripts/antenna_names.tcl" > "$out/openroad.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^ANTENNA NAMES DONE" "$out/antenna_names.rpt" 2> /dev/null; then
    tail -5 "$out/openroad.log"
    fail "antenna_names.tcl did not finish (exit $status)"
  fi
  echo "gate names in $out/antenna_names.rpt"
  tail -1 "$out/antenna.rpt"
fi

exit $verdict
