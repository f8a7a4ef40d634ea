#!/usr/bin/env bash
# Scan shift flush

set -u -o pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

LEVEL=${LEVEL:-prop_tile}
NETLIST=${NETLIST:-build/$LEVEL/6_final.v}
TILE_NETLIST=${TILE_NETLIST:-build/prop_tile/6_final.v}
SIMULATOR=${SIMULATOR:-verilator}
WORK=${WORK:-build/work/sims/scan_$LEVEL}
THREADS=${THREADS:-4}

fail() {
  echo "FAIL: $*"
  echo "SCAN FLUSH FAIL ($LEVEL, $SECONDS s)"
  exit 1
}

step() {
  echo "[scan_flush $LEVEL] $*"
}

# Self test on planted faults
# Each broken copy of the netlist must fail the flush in simulation, not only in the trace.
if [ "${1:-}" = "--self-test" ]; then
  bad=${WORK}_self_test
  rm -rf "$bad"
  mkdir -p "$bad"
  [ -f "$NETLIST" ] || fail "$NETLIST not found"
  failures=0
  for fault in cut cross; do
    step "planting the $fault fault in a copy of $NETLIST"
    python3 tests/cases/scan_bad/make_bad.py "$NETLIST" "$bad/$fault.v" --fault "$fault" \
      || fail "could not plant the $fault fault"
    LEVEL=$LEVEL NETLIST=$bad/$fault.v WORK=$bad/$fault scripts/scan_flush.sh > "$bad/$fault.log" 2>&1
    status=$?
    grep -E "BROKEN|^FAIL|SCAN FLUSH" "$bad/$fault.log"
    if [ $status -eq 1 ] && grep -q "^FAIL chain" "$bad/$fault.log"; then
      step "the $fault fault fails the flush, as it must"
    else
      step "the $fault fault was not caught by the simulation (exit $status), log in $bad/$fault.log"
      failures=$((failures + 1))
    fi
  done
  [ $failures -eq 0 ] || fail "$failures planted faults passed"
  echo "SCAN FLUSH SELF TEST PASS ($LEVEL, $SECONDS s)"
  exit 0
fi

# Collect the netlists and models of the level
case $LEVEL in
  prop_tile)
    netlists=("$NETLIST")
    models=(models/fakeregfile_128x64.sv)
    chains=4
    defines=()
    ;;
  prop_cluster)
    netlists=("$TILE_NETLIST" "$NETLIST")
    models=(models/fakeregfile_128x64.sv models/fakeram_256x64.sv)
    chains=5
    defines=(-DCLUSTER)
    ;;
  *)
    fail "LEVEL must be prop_tile or prop_cluster, not $LEVEL"
    ;;
esac
for tool in yosys python3 "$SIMULATOR"; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
case $SIMULATOR in
  verilator) ;;
  iverilog) command -v vvp > /dev/null || fail "vvp is not on PATH" ;;
  *) fail "SIMULATOR must be verilator or iverilog, not $SIMULATOR" ;;
esac

# Copy the netlists, which the flow may rewrite during the run
rm -rf "$WORK"
mkdir -p "$WORK"
copies=()
for index in "${!netlists[@]}"; do
  source_file=${netlists[$index]}
  [ -s "$source_file" ] || fail "$source_file not found"
  cp "$source_file" "$WORK/netlist_$index.v" || fail "could not copy $source_file"
  copies+=("$WORK/netlist_$index.v")
  step "netlist $source_file"
done
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "$model not found"
done

# Build the cell models from the typical Liberty files
step "writing cell models from Liberty"
CELL_MODELS=$WORK/cells.v yosys -q -l "$WORK/cells.log" -c tb/scan/cell_models.tcl > /dev/null 2>&1 \
  || fail "cell models could not be written, see $WORK/cells.log"

# Trace the chains in the flattened netlist
step "flattening the netlist"
yosys -q -l "$WORK/flatten.log" -p "read_verilog -lib $WORK/cells.v; read_verilog -sv -lib ${models[*]}; \
  read_verilog ${copies[*]}; hierarchy -check -top $LEVEL; flatten; write_json $WORK/netlist.json" > /dev/null 2>&1 \
  || fail "the netlist could not be read, see $WORK/flatten.log"
step "tracing the chains"
python3 tb/scan/scan_chains.py "$WORK/netlist.json" --top "$LEVEL" --out "$WORK/chains.hex"
trace_status=$?
[ $trace_status -le 1 ] && [ -s "$WORK/chains.hex" ] || fail "the chain tracer stopped"
found=$(( $(wc -l < "$WORK/chains.hex") / 2 ))
[ "$found" -eq "$chains" ] || fail "$LEVEL has $found chains, the interface gives $chains"

# Build the simulation
step "building the testbench with $SIMULATOR"
sources=(tb/scan/scan_flush_tb.sv "$WORK/cells.v" "${models[@]}" "${copies[@]}")
if [ "$SIMULATOR" = verilator ]; then
  verilator --binary --timing -j "$THREADS" --build-jobs "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -DCHAINS=$chains "${defines[@]}" --top-module scan_flush_tb \
    -Mdir "$WORK/verilator" "${sources[@]}" > "$WORK/build.log" 2>&1 \
    || { tail -n 20 "$WORK/build.log"; fail "the testbench did not build, see $WORK/build.log"; }
else
  iverilog -g2012 -DCHAINS=$chains "${defines[@]}" -s scan_flush_tb -o "$WORK/flush.vvp" "${sources[@]}" \
    > "$WORK/build.log" 2>&1 \
    || { tail -n 20 "$WORK/build.log"; fail "the testbench did not build, see $WORK/build.log"; }
fi

# Run the flush
# Verilator has no unknown value, so its flush runs from all zeros, all ones and a random start,
# and a bit that depends on the start fails at least one of them. Icarus starts from unknown
# values. The last run releases the resets, which shift must ignore as well.
if [ "$SIMULATOR" = verilator ]; then
  starts=("zeros +verilator+rand+reset+0" "ones +verilator+rand+reset+1" "random +verilator+rand+reset+2 +verilator+seed+7"
    "released +verilator+rand+reset+2 +verilator+seed+8 +reset_released")
else
  starts=("four-state" "released +reset_released")
fi
failed_runs=0
for start in "${starts[@]}"; do
  name=${start%% *}
  step "flush run $name"
  read -r -a options <<< "${start#"$name"}"
  if [ "$SIMULATOR" = verilator ]; then
    "$WORK/verilator/Vscan_flush_tb" +chains="$WORK/chains.hex" "${options[@]}" 2>&1 | grep -v "^- " | tee "$WORK/run_$name.log"
  else
    vvp -n "$WORK/flush.vvp" +chains="$WORK/chains.hex" "${options[@]}" 2>&1 | tee "$WORK/run_$name.log"
  fi
  status=${PIPESTATUS[0]}
  if [ $status -ne 0 ] || ! grep -q "^SCAN FLUSH PASS" "$WORK/run_$name.log"; then
    failed_runs=$((failed_runs + 1))
  fi
done

[ $failed_runs -eq 0 ] || fail "$failed_runs of ${#starts[@]} flush runs failed, logs in $WORK"
[ $trace_status -eq 0 ] || fail "the chain trace found broken chains"
echo "SCAN FLUSH PASS ($LEVEL, $chains chains, $SIMULATOR, $SECONDS s)"
