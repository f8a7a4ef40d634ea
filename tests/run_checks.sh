#!/usr/bin/env bash
# Rejection case of the floorplan check

cd "$(dirname "$0")/.."
case_dir=tests/cases/floorplan_bad
work=${CI_OUT:-build/ci}/floorplan_bad
mkdir -p "$work"
rm -f "$work/prop_tile.odb"

# Build the small database
echo "building $work/prop_tile.odb from $case_dir"
if ! ODB=$work/prop_tile.odb openroad -no_init -no_splash -exit $case_dir/make_case.tcl > "$work/make_case.log" 2>&1 \
  || [ ! -s "$work/prop_tile.odb" ]; then
  tail -n 20 "$work/make_case.log"
  echo "FAIL: the rejection case could not be built"
  exit 1
fi

# Run the check, which must fail on each planted fault
echo "checking it with $case_dir/settings.tcl"
LEVEL=prop_tile ODB=$work/prop_tile.odb SETTINGS=$case_dir/settings.tcl SYNTH=$case_dir/prop_tile.v \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
missed=()
for item in settings/utilization settings/hold_band settings/layers utilization/synthesized macros/flush macros/orientation \
  macros/keepouts pins/sides pins/twins; do
  grep -q "^FAIL $item:" "$work/check.log" || missed+=("$item")
done
if [ $status -ne 1 ] || [ ${#missed[@]} -gt 0 ]; then
  echo "FAIL: the check exited with $status and did not reject: ${missed[*]:-(all rejected)}"
  exit 1
fi
echo "PASS: the check rejected every planted fault of the tile case"

# Build and check the top case, whose outline, channels and rows break the targets
top_dir=tests/cases/floorplan_bad_top
rm -f "$work/prop_cluster.odb"
echo "building $work/prop_cluster.odb from $top_dir"
if ! ODB=$work/prop_cluster.odb openroad -no_init -no_splash -exit $top_dir/make_case.tcl > "$work/make_top_case.log" 2>&1 \
  || [ ! -s "$work/prop_cluster.odb" ]; then
  tail -n 20 "$work/make_top_case.log"
  echo "FAIL: the top rejection case could not be built"
  exit 1
fi
LEVEL=prop_cluster ODB=$work/prop_cluster.odb SETTINGS=$top_dir/settings.tcl SYNTH=$top_dir/prop_cluster.v \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/check_top.log" 2>&1
status=$?
cat "$work/check_top.log"
missed=()
for item in outline/aspect partitions/channels rows/channels rows/width; do
  grep -q "^FAIL $item:" "$work/check_top.log" || missed+=("$item")
done
if [ $status -ne 1 ] || [ ${#missed[@]} -gt 0 ]; then
  echo "FAIL: the check exited with $status on the top case and did not reject: ${missed[*]:-(all rejected)}"
  exit 1
fi
echo "PASS: the check rejected every planted fault of the top case"
