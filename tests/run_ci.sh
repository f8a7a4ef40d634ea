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
open=()
declare -A started

# Record the outcome of a finished step
judge() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    echo "   $name passed in $seconds s"
    passed+=("$name")
  elif [ "$status" -eq 3 ]; then
    grep '^MISS' "$logs/$name.log" | sed 's/^/   /'
    echo "   $name open in $seconds s, with the misses above"
    open+=("$name")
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

# Check the lock, then run both benches while the tile is placed
step lock signoff lock
launch tile_function signoff run signoff/prop_tile.toml -j $NUM_THREADS --only lock,design,bench,coverage,mutants --out $out/tile
launch cluster_function signoff run signoff/prop_cluster.toml -j $NUM_THREADS --only lock,design,bench,coverage,mutants --out $out/cluster

# Build the tile floorplan at every number of mechanisms
launch tile_mechanisms make floorplan-mechanisms BUILD_ROOT=$build

# Run the model's own test
step model python3 model/test_prop_model.py

# Place the tile and synthesize the top
step tile_place make ci-place BUILD_ROOT=$build
step cluster_synth make synth LEVEL=prop_cluster BUILD_ROOT=$build
step cluster_floorplan make floorplan LEVEL=prop_cluster BUILD_ROOT=$build ABSTRACT_SOURCE=4_place

# Hold each level's constraints to its limits
step tile_early signoff run signoff/prop_tile.toml -j $NUM_THREADS --early $build/prop_tile/4_1_global_place.odb --out $out/tile_early
step cluster_early signoff run signoff/prop_cluster.toml -j $NUM_THREADS --early $build/prop_cluster/1_synth.v --out $out/cluster_early

# Check the floorplan and scan targets, and that the check rejects a bad case
step tile_floorplan env LEVEL=prop_tile ODB=$build/prop_tile/4_1_global_place.odb \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step cluster_floorplan_check env LEVEL=prop_cluster ODB=$build/prop_cluster/2_floorplan.odb \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step floorplan_rejects bash tests/run_checks.sh
step flat_rejects bash tests/cases/flat_spef_bad/run_case.sh
step target_checks env TILE_PLACED=$build/prop_tile/4_place.odb TILE_FINAL=$build/prop_tile/4_place.odb \
  TOP_PLACED=$build/prop_cluster/2_floorplan.odb bash tests/run_target_checks.sh

# Collect the benches and the floorplans
collect tile_mechanisms
for mechanisms in 1 3; do
  step tile_floorplan_m$mechanisms env LEVEL=prop_tile PROP_MECHANISMS=$mechanisms \
    ODB=$build/prop_tile/mechanisms_$mechanisms/prop_tile/2_floorplan.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
done
collect tile_function
collect cluster_function

echo
echo "passed: ${passed[*]:-none}"
echo "open: ${open[*]:-none}"
echo "failed: ${failed[*]:-none}"
echo "${#open[@]} open, listed above"
echo "${#passed[@]} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
