#!/usr/bin/env bash
# Full build and sign-off of both levels

cd "$(dirname "$0")/.."
export NUM_THREADS=${NUM_THREADS:-8}
signoff_threads=${SIGNOFF_THREADS:-6}
build=build
logs=$build/signoff/logs
mkdir -p "$logs"
results=()
status=0

# Run one step, keep its log and record the outcome
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  "$@" > "$logs/$name.log" 2>&1
  local code=$?
  local seconds=$((SECONDS - start))
  if [ $code -eq 0 ]; then
    echo "   $name passed in $seconds s"
    results+=("PASS $name")
  else
    tail -n 20 "$logs/$name.log" | sed 's/^/   | /'
    echo "   $name FAILED (exit $code) in $seconds s, log in $logs/$name.log"
    results+=("FAIL $name")
    status=1
  fi
  return $code
}

# Judge a sign-off run by its verdict, which only PASS signs off
verdict() {
  local name=$1
  shift
  step "$name" "$@"
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$logs/$name.log" | tail -n 1)
  echo "   $verdict"
  if [[ $verdict != "SIGNOFF PASS"* ]]; then
    results[-1]="FAIL $name: ${verdict:-no verdict}"
    status=1
  fi
}

# Build the tile and its views
step tile_build make finish LEVEL=prop_tile || exit 1
step tile_views make abstract LEVEL=prop_tile || exit 1

# Sign off the tile while the cluster is built
# The two runs share the machine, each with its own threads. The tile's run is judged once the
# cluster's build has ended.
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
echo "== tile_signoff: signoff run signoff/prop_tile.toml, beside the cluster's build"
tile_start=$SECONDS
signoff run signoff/prop_tile.toml -j "$signoff_threads" "${record[@]}" > "$logs/tile_signoff.log" 2>&1 &
tile_job=$!
step cluster_build make finish LEVEL=prop_cluster
cluster_built=$?
wait $tile_job
tile_code=$?
verdict=$(grep -E '^SIGNOFF ' "$logs/tile_signoff.log" | tail -n 1)
echo "   tile_signoff ended (exit $tile_code) in $((SECONDS - tile_start)) s: ${verdict:-no verdict}"
if [[ $verdict == "SIGNOFF PASS"* ]]; then
  results+=("PASS tile_signoff")
else
  results+=("FAIL tile_signoff: ${verdict:-no verdict}")
  status=1
fi
if [ $cluster_built -ne 0 ]; then
  printf '%s\n' "${results[@]}"
  exit 1
fi

# Sign off the cluster
verdict cluster_signoff signoff run signoff/prop_cluster.toml -j "$NUM_THREADS" "${record[@]}"

# Run the project's own checks on the final layouts
for level in prop_tile prop_cluster; do
  step "${level}_targets" env LEVEL=$level ODB=$build/$level/6_final.odb \
    openroad -threads "$NUM_THREADS" -no_init -no_splash -exit scripts/check_targets.tcl
  step "${level}_floorplan" env LEVEL=$level ODB=$build/$level/6_final.odb \
    openroad -threads "$NUM_THREADS" -no_init -no_splash -exit scripts/check_floorplan.tcl
  step "${level}_clock_slew" env LEVEL=$level BUILD_DIR=$build/$level REPORT_DIR=$build/signoff/own/clock_slew_$level \
    sta -no_init -exit scripts/clock_slew.tcl
  step "${level}_scan_flush" env LEVEL=$level NETLIST=$build/$level/6_final.v \
    TILE_NETLIST=$build/prop_tile/6_final.v WORK=$build/signoff/work/scan_$level bash scripts/scan_flush.sh
  step "${level}_four_state" env LEVEL=$level NETLIST=$build/$level/6_final.v \
    TILE_NETLIST=$build/prop_tile/6_final.v WORK=$build/signoff/work/four_state_$level bash scripts/four_state.sh
done
for level in prop_tile prop_cluster; do
  step "${level}_flat_timing" env LEVEL=$level REPORT_DIR=$build/signoff/own/flat_timing_$level \
    sta -no_init -exit scripts/flat_timing.tcl
done
step ir_total python3 scripts/ir_total.py --tile $build/signoff/prop_tile --top $build/signoff/prop_cluster

# Measure what the design review asks of the routed levels
step tile_macro_density env ODB=$build/prop_tile/6_final.odb \
  openroad -threads "$NUM_THREADS" -no_init -no_splash -exit scripts/macro_density.tcl
for level in prop_tile prop_cluster; do
  step "${level}_b0_counts" env LEVEL=$level BUILD_DIR=$build/$level REPORT_DIR=$build/signoff/own/b0_counts_$level \
    sta -no_init -exit scripts/b0_counts.tcl
done

# Summarize
echo
printf '%s\n' "${results[@]}"
passed=$(printf '%s\n' "${results[@]}" | grep -c '^PASS')
echo "$passed passed, $(( ${#results[@]} - passed )) failed"
exit $status
