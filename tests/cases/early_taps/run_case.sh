#!/usr/bin/env bash
# Early run of the top on a placed database without taps

cd "$(dirname "$0")/../../.."
good=${TOP_SCAN:-build/prop_cluster/4_2_scan.odb}
work=${CI_OUT:-build/ci}/early_taps
threads=${NUM_THREADS:-4}
mkdir -p "$work"

# Derive the database without taps
echo "deriving $work/no_taps.odb from $good"
rm -f "$work/no_taps.odb"
if ! GOOD=$good BAD=$work/no_taps.odb openroad -threads "$threads" -no_init -no_splash -exit \
    tests/cases/early_taps/make_case.tcl > "$work/make_case.log" 2>&1 || [ ! -s "$work/no_taps.odb" ]; then
  cat "$work/make_case.log"
  echo "FAIL early_taps: the database was not written"
  exit 1
fi
grep -E '^removed ' "$work/make_case.log"

# The early run must fail on the tap rule
echo "running signoff --early on $work/no_taps.odb"
signoff run signoff/prop_cluster.toml -j "$threads" --early "$work/no_taps.odb" --out "$work/early" > "$work/early.log" 2>&1
status=$?
verdict=$(grep -E '^SIGNOFF ' "$work/early.log" | tail -n 1)
echo "exit $status, ${verdict:-no verdict}"
if [ $status -eq 0 ] || [[ $verdict != "SIGNOFF FAIL"* ]] || ! grep -qE '^ *fail taps: ' "$work/early.log"; then
  tail -n 30 "$work/early.log"
  echo "FAIL early_taps: the early run did not fail on the missing taps"
  exit 1
fi
grep -E '^ *fail (taps|tapped_rows): ' "$work/early.log" | cut -c1-160
echo "PASS early_taps: the early run failed on the top without taps"
