#!/usr/bin/env bash
# Frozen check on a moved clock wire

cd "$(dirname "$0")/../../.."
good=${TILE_FINAL:-build/prop_tile/6_final.odb}
work=${CI_OUT:-build/ci}/frozen_moved_clock_wire
threads=${NUM_THREADS:-4}
mkdir -p "$work"

frozen() {
  A0_ODB=$1 B0_ODB=$2 openroad -threads "$threads" -no_init -no_splash -exit scripts/check_frozen.tcl
}

# Derive A0 with clock wires, and B0 with one of them moved
# The placed tile has no clock wires, so both databases get their own.
echo "deriving $work/a0.odb and $work/b0.odb from $good"
rm -f "$work/a0.odb" "$work/b0.odb"
if ! GOOD=$good A0=$work/a0.odb B0=$work/b0.odb openroad -threads "$threads" -no_init -no_splash -exit \
    tests/cases/frozen_moved_clock_wire/make_case.tcl > "$work/make_case.log" 2>&1 \
    || [ ! -s "$work/a0.odb" ] || [ ! -s "$work/b0.odb" ]; then
  cat "$work/make_case.log"
  echo "FAIL frozen_moved_clock_wire: the databases were not written"
  exit 1
fi
grep -E '^(drew|moved) ' "$work/make_case.log"

# Check A0 against itself, which must pass
echo "checking $work/a0.odb against itself"
if ! frozen "$work/a0.odb" "$work/a0.odb" > "$work/good.log" 2>&1; then
  cat "$work/good.log"
  echo "FAIL frozen_moved_clock_wire: A0 does not pass against itself"
  exit 1
fi
grep -E '^PASS clock_wires:' "$work/good.log"

# Check B0, which must fail on clock_wires alone
echo "checking $work/b0.odb"
frozen "$work/a0.odb" "$work/b0.odb" > "$work/bad.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/bad.log"
if [ $status -eq 0 ] || ! grep -q '^FAIL clock_wires: 1 of ' "$work/bad.log" \
    || [ "$(grep -c '^FAIL ' "$work/bad.log")" -ne 1 ]; then
  echo "FAIL frozen_moved_clock_wire: exited with $status, clock_wires not rejected alone"
  exit 1
fi
echo "PASS frozen_moved_clock_wire: rejected on clock_wires"
