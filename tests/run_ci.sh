#!/usr/bin/env bash
# Project checks run by CI

cd "$(dirname "$0")/.."
export NUM_THREADS=${NUM_THREADS:-4}
build=${BUILD_ROOT:-build}
out=${CI_OUT:-build/ci}
export CI_OUT=$out
logs=$out/logs
mkdir -p "$logs"
passed=()
failed=()
declare -A started

# Record the outcome of a finished step
judge() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    echo "   $name passed in $seconds s"
    passed+=("$name")
  else
    tail -n 30 "$logs/$name.log" | sed 's/^/   | /'
    echo "   $name FAILED (exit $status) in $seconds s, log in $logs/$name.log"
    failed+=("$name")
  fi
}

# Run one step and keep its log
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  "$@" > "$logs/$name.log" 2>&1
  judge "$name" $? $((SECONDS - start))
}

# Start a long step in the background, and collect it later
launch() {
  local name=$1
  shift
  echo "== $name, in the background: $*"
  "$@" > "$logs/$name.log" 2>&1 &
  started[$name]="$! $SECONDS"
}
collect() {
  local name=$1
  read -r pid start <<< "${started[$name]}"
  wait "$pid"
  judge "$name" $? $((SECONDS - start))
}

# Check a level's floorplan database, then every item again on its scan database
# Chains are stitched only at the scan stage, so the floorplan database may leave the chain item
# open and nothing else. The scan database must pass it.
floorplan_check() {
  local name=$1 level=$2 mechanisms=$3 floorplan=$4 scan=$5
  local floorplan_log=$logs/$name.floorplan.log
  echo "checking $floorplan, log in $floorplan_log"
  LEVEL=$level PROP_MECHANISMS=$mechanisms ODB=$floorplan \
    openroad -threads "$NUM_THREADS" -no_init -no_splash -exit scripts/check_floorplan.tcl > "$floorplan_log" 2>&1
  local status=$?
  local others
  others=$(grep -E '^(FAIL|MISS) ' "$floorplan_log" | grep -v '^MISS chains/stitched:')
  if [ $status -ne 0 ] && { [ $status -ne 3 ] || [ -n "$others" ]; }; then
    tail -n 30 "$floorplan_log"
    echo "FAIL floorplan database: the check exited with $status"
    return 1
  fi
  grep -E '^[0-9]+ passed' "$floorplan_log" | sed 's/^/floorplan database: /'

  echo "checking $scan"
  LEVEL=$level PROP_MECHANISMS=$mechanisms ODB=$scan \
    openroad -threads "$NUM_THREADS" -no_init -no_splash -exit scripts/check_floorplan.tcl
  status=$?
  if [ $status -ne 0 ]; then
    echo "FAIL scan database: the check exited with $status"
    return 1
  fi
}

# Check that the floorplan step fails on an unstitched database given as the scan database
chain_rejects() {
  local unstitched=$build/prop_tile/4_1_global_place.odb
  floorplan_check chain_rejects prop_tile 2 "$unstitched" "$unstitched"
  local status=$?
  if [ $status -eq 0 ] || ! grep -q '^MISS chains/stitched:' "$logs/chain_rejects.log"; then
    echo "FAIL: the step ended with $status on $unstitched as the scan database, expected a failure on chains/stitched"
    return 1
  fi
  echo "PASS: the step failed on $unstitched as the scan database, with chains/stitched unmet"
}

# Check the lock, then run both benches while the tile is placed
step lock signoff lock
launch tile_function signoff run signoff/prop_tile.toml -j $NUM_THREADS --only lock,design,bench,coverage,mutants --out $out/tile
launch cluster_function signoff run signoff/prop_cluster.toml -j $NUM_THREADS --only lock,design,bench,coverage,mutants --out $out/cluster

# Build and stitch the tile at 1 mechanism and the derivative's tile at 3, and synthesize the top
# The default build stitches the tile at 2 mechanisms. The two others run at low priority, so that
# on a busy machine the cores go first to the tile and the top, which set the length of CI.
launch tile_mechanisms_1 nice -n 10 make ci-mechanisms PROP_MECHANISMS=1 BUILD_ROOT=$build
launch tile_m3 nice -n 10 make scan PRODUCT=m3 LEVEL=prop_tile BUILD_ROOT=$build/m3
launch cluster_synth make synth LEVEL=prop_cluster BUILD_ROOT=$build

# Run the model's own test at both products' mechanisms, then the derivative's benches
step model python3 model/test_prop_model.py
step model_m3 python3 model/test_prop_model.py --mechanisms 3
launch tile_m3_bench signoff run signoff/prop_tile_m3.toml -j $NUM_THREADS --only lock,design,bench --out $out/tile_m3_bench
launch cluster_m3_bench signoff run signoff/prop_cluster_m3.toml -j $NUM_THREADS --only lock,design,bench --out $out/cluster_m3_bench

# Place and stitch the tile and write its abstract, then floorplan the top
step tile_place make ci-place BUILD_ROOT=$build
collect cluster_synth
step cluster_floorplan make floorplan LEVEL=prop_cluster BUILD_ROOT=$build ABSTRACT_SOURCE=4_2_scan

# Place and stitch the top while the tile is checked
# Nothing else may run make on the tile until this ends, because each make of the top rewrites the
# tile's stamps and two at once could leave a torn stamp that rebuilds the tile.
launch cluster_scan make scan LEVEL=prop_cluster BUILD_ROOT=$build ABSTRACT_SOURCE=4_2_scan

# Hold the tile's constraints and taps to its limits, on its placed and stitched database
step tile_early signoff run signoff/prop_tile.toml -j $NUM_THREADS --early $build/prop_tile/4_2_scan.odb --out $out/tile_early

# Check the floorplan and scan targets, and that the checks reject bad cases
step tile_floorplan floorplan_check tile_floorplan prop_tile 2 \
  $build/prop_tile/4_1_global_place.odb $build/prop_tile/4_2_scan.odb
step chain_rejects chain_rejects
step floorplan_rejects bash tests/run_checks.sh
step flat_rejects bash tests/cases/flat_spef_bad/run_case.sh
step handoff_rejects bash tests/cases/handoff_bad/run_case.sh

# Collect the top, and hold its constraints and taps to its limits on its placed and stitched database
collect cluster_scan
launch cluster_early signoff run signoff/prop_cluster.toml -j $NUM_THREADS --early $build/prop_cluster/4_2_scan.odb \
  --out $out/cluster_early
launch cluster_early_rejects env TOP_SCAN=$build/prop_cluster/4_2_scan.odb bash tests/cases/early_taps/run_case.sh
step cluster_floorplan_check floorplan_check cluster_floorplan_check prop_cluster 2 \
  $build/prop_cluster/2_floorplan.odb $build/prop_cluster/4_2_scan.odb
step target_checks env TILE_PLACED=$build/prop_tile/4_place.odb TILE_FINAL=$build/prop_tile/4_place.odb \
  TOP_PLACED=$build/prop_cluster/4_place.odb bash tests/run_target_checks.sh
# The frozen check needs a wire on every clock net, which the placed tile lacks, so the other frozen
# cases start from the A0 database with clock wires that the first case writes.
step frozen_moved_clock_wire_rejects env TILE_FINAL=$build/prop_tile/4_place.odb \
  bash tests/cases/frozen_moved_clock_wire/run_case.sh
for case in frozen_moved_macro frozen_cut_strap; do
  step ${case}_rejects env TILE_FINAL=$out/frozen_moved_clock_wire/a0.odb bash tests/cases/$case/run_case.sh
done
step ndr_spacing_rejects env TILE_FINAL=$build/prop_tile/4_place.odb bash tests/cases/ndr_spacing/run_case.sh

# Collect the tile at 1 mechanism
collect tile_mechanisms_1
folder=$build/prop_tile/mechanisms_1/prop_tile
export PRODUCT_SETTINGS=flow/settings/prop_tile_derived.tcl
step tile_floorplan_m1 floorplan_check tile_floorplan_m1 prop_tile 1 $folder/2_floorplan.odb $folder/4_2_scan.odb
unset PRODUCT_SETTINGS

# Collect the derivative's tile, check its floorplan, and hold its constraints and taps to its limits
collect tile_m3
folder=$build/m3/prop_tile
export PRODUCT_SETTINGS=flow/settings/prop_tile_m3.tcl
step tile_floorplan_m3 floorplan_check tile_floorplan_m3 prop_tile 3 $folder/2_floorplan.odb $folder/4_2_scan.odb
unset PRODUCT_SETTINGS
step tile_m3_early signoff run signoff/prop_tile_m3.toml -j $NUM_THREADS --early $folder/4_2_scan.odb --out $out/tile_m3_early
collect cluster_early
collect cluster_early_rejects
collect tile_function
collect cluster_function
collect tile_m3_bench
collect cluster_m3_bench

echo
echo "passed: ${passed[*]:-none}"
echo "failed: ${failed[*]:-none}"
echo "${#passed[@]} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
