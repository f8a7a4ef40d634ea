#!/usr/bin/env bash
# Full build and sign-off of A0, B0 and the derivative

cd "$(dirname "$0")/.."
export NUM_THREADS=${NUM_THREADS:-8}
signoff_threads=${SIGNOFF_THREADS:-6}
build=build
logs=$build/signoff/logs
mkdir -p "$logs"
results=()
status=0

# Pass the record and release flags to every sign-off run
flags=()
if [ "${RECORD:-0}" = 1 ]; then
  flags+=(--record)
fi
if [ "${RELEASE:-0}" = 1 ]; then
  flags+=(--release)
fi

# Record the outcome of a finished step
judge() {
  local name=$1 code=$2 seconds=$3
  if [ "$code" -eq 0 ]; then
    echo "   $name passed in $seconds s"
    results+=("PASS $name")
  else
    tail -n 20 "$logs/$name.log" | sed 's/^/   | /'
    echo "   $name FAILED (exit $code) in $seconds s, log in $logs/$name.log"
    results+=("FAIL $name")
    status=1
  fi
}

# Run one step, keep its log and record the outcome
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  "$@" > "$logs/$name.log" 2>&1
  local code=$?
  judge "$name" $code $((SECONDS - start))
  return $code
}

# Start a sign-off run in the background, and judge it by its verdict once collected
# Only SIGNOFF PASS signs off.
declare -A started
launch_signoff() {
  local name=$1 config=$2 threads=$3
  echo "== $name, in the background: signoff run $config -j $threads ${flags[*]}"
  signoff run "$config" -j "$threads" "${flags[@]}" > "$logs/$name.log" 2>&1 &
  started[$name]="$! $SECONDS"
}
collect_signoff() {
  local name=$1
  local pid start
  read -r pid start <<< "${started[$name]}"
  wait "$pid"
  local code=$?
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$logs/$name.log" | tail -n 1)
  echo "   $name ended (exit $code) in $((SECONDS - start)) s: ${verdict:-no verdict}"
  if [[ $verdict == "SIGNOFF PASS"* ]]; then
    results+=("PASS $name")
  else
    results+=("FAIL $name: ${verdict:-no verdict}")
    status=1
  fi
}
# Record a step that cannot run because this run did not make its inputs
not_run() {
  local name=$1 reason=$2
  echo "== $name: not run, $reason"
  results+=("FAIL $name: not run, $reason")
  status=1
}
summarize() {
  echo
  printf '%s\n' "${results[@]}"
  local passed
  passed=$(printf '%s\n' "${results[@]}" | grep -c '^PASS')
  echo "$passed passed, $(( ${#results[@]} - passed )) failed"
}

# Build and sign off the derivative at three mechanisms beside the released product
# It runs in a shell of its own with its own build folders (build/m3) and thread count, and writes
# its outcomes to a file that the summary reads.
m3_threads=${M3_THREADS:-8}
m3_results=$logs/m3_results.txt
derivative() {
  local m3=$build/m3
  results=()
  step m3_tile_build make finish PRODUCT=m3 LEVEL=prop_tile NUM_THREADS=$m3_threads &&
    step m3_tile_views make abstract PRODUCT=m3 LEVEL=prop_tile NUM_THREADS=$m3_threads
  local tile_built=$?
  [ $tile_built -eq 0 ] && launch_signoff m3_tile_signoff signoff/prop_tile_m3.toml "$signoff_threads"
  local cluster_built=1
  if [ $tile_built -eq 0 ]; then
    step m3_cluster_build make finish PRODUCT=m3 LEVEL=prop_cluster NUM_THREADS=$m3_threads \
      BLOCK_VIEW_DIR=$m3/prop_tile
    cluster_built=$?
  else
    not_run m3_cluster_build "the derivative's tile was not built"
  fi

  # Run the project's own checks on the derivative, which reads B0's constraints
  for level in prop_tile prop_cluster; do
    if [ $tile_built -ne 0 ] || { [ $level = prop_cluster ] && [ $cluster_built -ne 0 ]; }; then
      not_run "m3_${level}_checks" "the derivative's $level was not built"
      continue
    fi
    local settings=flow/settings/${level}_m3.tcl
    step "m3_${level}_targets" env LEVEL=$level ODB=$m3/$level/6_final.odb \
      openroad -threads 4 -no_init -no_splash -exit scripts/check_targets.tcl
    step "m3_${level}_floorplan" env LEVEL=$level PROP_MECHANISMS=3 PRODUCT_SETTINGS=$settings \
      ODB=$m3/$level/6_final.odb openroad -threads 4 -no_init -no_splash -exit scripts/check_floorplan.tcl
    step "m3_${level}_ndr_spacing" env ODB=$m3/$level/6_final.odb REPORT=$build/signoff/own/ndr_spacing_${level}_m3.rpt \
      openroad -threads 4 -no_init -no_splash -exit scripts/check_ndr_spacing.tcl
    step "m3_${level}_clock_slew" env LEVEL=$level REVISION=b0 BUILD_DIR=$m3/$level BLOCK_VIEW_DIR=$m3/prop_tile \
      REPORT_DIR=$build/signoff/own/clock_slew_${level}_m3 sta -no_init -exit scripts/clock_slew.tcl
    step "m3_${level}_scan_flush" env LEVEL=$level PROP_MECHANISMS=3 NETLIST=$m3/$level/6_final.v \
      TILE_NETLIST=$m3/prop_tile/6_final.v WORK=$build/signoff/work/scan_${level}_m3 bash scripts/scan_flush.sh
    step "m3_${level}_four_state" env LEVEL=$level PROP_MECHANISMS=3 NETLIST=$m3/$level/6_final.v \
      TILE_NETLIST=$m3/prop_tile/6_final.v WORK=$build/signoff/work/four_state_${level}_m3 bash scripts/four_state.sh
  done

  # Sign off the top once the tile's run has ended
  # The top's run reads the tile's report for power, ir and levels, and the tile's run empties its
  # folder first, so a top run beside it fails those checks.
  [ $tile_built -eq 0 ] && collect_signoff m3_tile_signoff
  [ $cluster_built -eq 0 ] && launch_signoff m3_cluster_signoff signoff/prop_cluster_m3.toml "$signoff_threads"
  if [ $cluster_built -eq 0 ]; then
    for level in prop_tile prop_cluster; do
      step "m3_${level}_flat_timing" env LEVEL=$level REVISION=b0 REPORT_DIR=$build/signoff/own/flat_timing_${level}_m3 \
        TOP_NETLIST=$m3/prop_cluster/6_final.v TOP_SPEF=$m3/prop_cluster/6_final.spef \
        TILE_NETLIST=$m3/prop_tile/6_final.v TILE_SPEF=$m3/prop_tile/6_final.spef \
        sta -no_init -exit scripts/flat_timing.tcl
    done
  fi

  # Collect the derivative's top, then add up its drop
  if [ $cluster_built -eq 0 ]; then
    collect_signoff m3_cluster_signoff
    step m3_ir_total python3 scripts/ir_total.py --tile $build/signoff/prop_tile_m3 --top $build/signoff/prop_cluster_m3
    step m3_handoff make handoff-m3
  else
    not_run m3_ir_total "the derivative's sign-off runs were not made"
  fi
  printf '%s\n' "${results[@]}" > "$m3_results"
}
rm -f "$m3_results"
echo "== derivative, in the background: make PRODUCT=m3, signoff/prop_*_m3.toml, own checks"
derivative > "$logs/derivative.log" 2>&1 &
derivative_job=$!

# Wait for the derivative and add its outcomes
finish_derivative() {
  wait $derivative_job
  echo "== derivative ended; its steps are in $logs/derivative.log"
  if [ -f "$m3_results" ]; then
    mapfile -t -O ${#results[@]} results < "$m3_results"
    grep -q '^FAIL' "$m3_results" && status=1
  else
    results+=("FAIL derivative: no outcomes written")
    status=1
  fi
}

# Build the tile and its views
step tile_build make finish LEVEL=prop_tile || { finish_derivative; summarize; exit 1; }
step tile_views make abstract LEVEL=prop_tile || { finish_derivative; summarize; exit 1; }

# Sign off the tile and make its B0 ECO while the cluster is built
# The tile's B0 ECO takes the same threads as a flow stage, and the make of the cluster names the
# tile's views on its command line, so that the two makes never write the same stamps.
launch_signoff tile_signoff signoff/prop_tile.toml "$signoff_threads"
echo "== tile_b0, in the background: make b0 LEVEL=prop_tile"
tile_b0_start=$SECONDS
make b0 LEVEL=prop_tile NUM_THREADS=4 > "$logs/tile_b0.log" 2>&1 &
tile_b0_job=$!
step cluster_build make finish LEVEL=prop_cluster BLOCK_VIEW_DIR=$build/prop_tile
cluster_built=$?
wait $tile_b0_job
tile_b0_built=$?
judge tile_b0 $tile_b0_built $((SECONDS - tile_b0_start))
collect_signoff tile_signoff
if [ $tile_b0_built -eq 0 ]; then
  launch_signoff tile_b0_signoff signoff/prop_tile_b0.toml "$signoff_threads"
fi
if [ $cluster_built -ne 0 ]; then
  [ $tile_b0_built -eq 0 ] && collect_signoff tile_b0_signoff
  finish_derivative
  summarize
  exit 1
fi

# Sign off the cluster while its B0 ECO is made
launch_signoff cluster_signoff signoff/prop_cluster.toml "$signoff_threads"
cluster_b0_built=1
if [ $tile_b0_built -eq 0 ]; then
  step cluster_b0 make b0 LEVEL=prop_cluster B0_BLOCK_VIEW_DIR=$build/prop_tile_b0
  cluster_b0_built=$?
fi
[ $tile_b0_built -eq 0 ] && collect_signoff tile_b0_signoff
if [ $cluster_b0_built -eq 0 ]; then
  launch_signoff cluster_b0_signoff signoff/prop_cluster_b0.toml "$signoff_threads"
fi

# Run the project's own checks on the final layouts of A0
for level in prop_tile prop_cluster; do
  step "${level}_targets" env LEVEL=$level ODB=$build/$level/6_final.odb \
    openroad -threads 4 -no_init -no_splash -exit scripts/check_targets.tcl
  step "${level}_floorplan" env LEVEL=$level ODB=$build/$level/6_final.odb \
    openroad -threads 4 -no_init -no_splash -exit scripts/check_floorplan.tcl
  step "${level}_ndr_spacing" env ODB=$build/$level/6_final.odb REPORT=$build/signoff/own/ndr_spacing_$level.rpt \
    openroad -threads 4 -no_init -no_splash -exit scripts/check_ndr_spacing.tcl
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

# Measure what the design review asks of the routed levels
step tile_macro_density env ODB=$build/prop_tile/6_final.odb \
  openroad -threads 4 -no_init -no_splash -exit scripts/macro_density.tcl
for level in prop_tile prop_cluster; do
  step "${level}_b0_counts" env LEVEL=$level BUILD_DIR=$build/$level REPORT_DIR=$build/signoff/own/b0_counts_$level \
    sta -no_init -exit scripts/b0_counts.tcl
done

# Run the project's own checks on B0
if [ $tile_b0_built -eq 0 ]; then
  for level in prop_tile prop_cluster; do
    if [ $level = prop_cluster ] && [ $cluster_b0_built -ne 0 ]; then
      continue
    fi
    step "${level}_b0_frozen" env A0_ODB=$build/$level/6_final.odb B0_ODB=$build/${level}_b0/6_final.odb \
      openroad -threads 4 -no_init -no_splash -exit scripts/check_frozen.tcl
    step "${level}_b0_targets" env LEVEL=$level ODB=$build/${level}_b0/6_final.odb A0_ODB=$build/$level/6_final.odb \
      openroad -threads 4 -no_init -no_splash -exit scripts/check_targets.tcl
    step "${level}_b0_keepout" env A0_ODB=$build/$level/6_final.odb B0_ODB=$build/${level}_b0/6_final.odb \
      TABLE=$build/${level}_b0/${level}_b0_touched.csv openroad -threads 4 -no_init -no_splash -exit scripts/b0_keepout.tcl
    step "${level}_b0_ndr_spacing" env ODB=$build/${level}_b0/6_final.odb REPORT=$build/signoff/own/ndr_spacing_${level}_b0.rpt \
      openroad -threads 4 -no_init -no_splash -exit scripts/check_ndr_spacing.tcl
    step "${level}_b0_flat_timing" env LEVEL=$level REVISION=b0 REPORT_DIR=$build/signoff/own/flat_timing_${level}_b0 \
      TOP_NETLIST=$build/prop_cluster_b0/6_final.v TOP_SPEF=$build/prop_cluster_b0/6_final.spef \
      TILE_NETLIST=$build/prop_tile_b0/6_final.v TILE_SPEF=$build/prop_tile_b0/6_final.spef \
      sta -no_init -exit scripts/flat_timing.tcl
  done
fi

# Run the clock slew, scan and reset checks on B0
# A level whose ECO this run did not make fails them, because a stale B0 netlist from an earlier run
# could pass.
for level in prop_tile prop_cluster; do
  if [ $tile_b0_built -ne 0 ] || { [ $level = prop_cluster ] && [ $cluster_b0_built -ne 0 ]; }; then
    for check in clock_slew scan_flush four_state; do
      not_run "${level}_b0_$check" "the B0 ECO of $level was not made"
    done
    continue
  fi
  step "${level}_b0_clock_slew" env LEVEL=$level REVISION=b0 BUILD_DIR=$build/${level}_b0 \
    BLOCK_VIEW_DIR=$build/prop_tile_b0 REPORT_DIR=$build/signoff/own/clock_slew_${level}_b0 \
    sta -no_init -exit scripts/clock_slew.tcl
  step "${level}_b0_scan_flush" env LEVEL=$level NETLIST=$build/${level}_b0/6_final.v \
    TILE_NETLIST=$build/prop_tile_b0/6_final.v WORK=$build/signoff/work/scan_${level}_b0 bash scripts/scan_flush.sh
  step "${level}_b0_four_state" env LEVEL=$level NETLIST=$build/${level}_b0/6_final.v \
    TILE_NETLIST=$build/prop_tile_b0/6_final.v WORK=$build/signoff/work/four_state_${level}_b0 bash scripts/four_state.sh
done

# Collect the cluster's sign-off runs
collect_signoff cluster_signoff
[ $cluster_b0_built -eq 0 ] && collect_signoff cluster_b0_signoff

# The IR total reads both levels' sign-off reports
step ir_total python3 scripts/ir_total.py --tile $build/signoff/prop_tile --top $build/signoff/prop_cluster
if [ $cluster_b0_built -eq 0 ]; then
  step ir_total_b0 python3 scripts/ir_total.py --tile $build/signoff/prop_tile_b0 --top $build/signoff/prop_cluster_b0
else
  not_run ir_total_b0 "the B0 sign-off runs were not made"
fi

# Write the hand-off views of both revisions
if [ $cluster_b0_built -eq 0 ]; then
  step handoff make handoff
fi

finish_derivative
summarize
exit $status
