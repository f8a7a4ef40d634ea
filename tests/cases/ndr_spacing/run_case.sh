#!/usr/bin/env bash
# NDR spacing check on a wire beside a net with a double-spacing rule

cd "$(dirname "$0")/../../.."
good=${TILE_FINAL:-build/prop_tile/6_final.odb}
work=${CI_OUT:-build/ci}/ndr_spacing
threads=${NUM_THREADS:-4}
mkdir -p "$work"

check() {
  ODB=$1 openroad -threads "$threads" -no_init -no_splash -exit scripts/check_ndr_spacing.tcl
}

# Derive a database with the second wire at the rule's spacing, and one at the layer's
echo "deriving $work/good.odb and $work/bad.odb from $good"
rm -f "$work/good.odb" "$work/bad.odb"
if ! GOOD=$good GOOD_OUT=$work/good.odb BAD_OUT=$work/bad.odb openroad -threads "$threads" -no_init -no_splash -exit \
    tests/cases/ndr_spacing/make_case.tcl > "$work/make_case.log" 2>&1 \
    || [ ! -s "$work/good.odb" ] || [ ! -s "$work/bad.odb" ]; then
  cat "$work/make_case.log"
  echo "FAIL ndr_spacing: the databases were not written"
  exit 1
fi
grep -E '^drew ' "$work/make_case.log"

# The wire at the rule's spacing must pass
if ! check "$work/good.odb" > "$work/good.log" 2>&1 || ! grep -q '^PASS ndr_spacing: ' "$work/good.log"; then
  cat "$work/good.log"
  echo "FAIL ndr_spacing: the wire at the rule's spacing does not pass"
  exit 1
fi
grep -E '^PASS ' "$work/good.log"

# The wire at the layer's spacing must fail
check "$work/bad.odb" > "$work/bad.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/bad.log"
if [ $status -eq 0 ] || ! grep -q '^FAIL ndr_spacing: 1 places on 1 pairs' "$work/bad.log"; then
  echo "FAIL ndr_spacing: exited with $status, the wire at the layer's spacing not rejected"
  exit 1
fi
echo "PASS ndr_spacing: rejected the wire at the layer's spacing"
