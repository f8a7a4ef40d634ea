#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

LEVEL=${LEVEL:-prop_tile}
TILE_NETLIST=${TILE_NETLIST:-build/prop_tile/6_final.v}
WORK=${WORK:-build/work/sims/four_state_$LEVEL}
PROP_MECHANISMS=${PROP_MECHANISMS:-2}

fail() {
  echo "FAIL: $*"
  echo "FOUR STATE FAIL ($LEVEL, $SECONDS s)"
  exit 1
}

step() {
  echo "[four_state $LEVEL] $*"
}

case $LEVEL in
  prop_tile)
    design=${DESIGN:-designs/prop_tile.json}
    models=(models/fakeregfile_128x64.sv)
    defines=()
    fault_file=rtl/tile_config_node.sv
    fault_from="out_valid <= 1'b0;"
    fault_to="out_valid <= out_valid;"
    fault_signal=cfg_out_valid
    ;;
  prop_cluster)
    design=${DESIGN:-design.json}
    models=(models/fakeregfile_128x64.sv models/fakeram_256x64.sv)
    defines=(-DCLUSTER)
    fault_file=rtl/cluster_register_port.sv
    fault_from="reg_ack <= 1'b0;"
    fault_to="reg_ack <= reg_ack;"
    fault_signal=reg_ack
    ;;
  *)
    fail "LEVEL must be prop_tile or prop_cluster, not $LEVEL"
    ;;
esac
for tool in iverilog vvp yosys python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Take the netlist only when it exists, unless it was asked for by name
# The self test plants its fault in the RTL and runs nothing else.
self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  views=(rtl)
  WORK=${WORK}_self_test
elif [ -n "${NETLIST:-}" ]; then
  views=(rtl netlist)
elif [ -s "build/$LEVEL/6_final.v" ]; then
  NETLIST=build/$LEVEL/6_final.v
  views=(rtl netlist)
else
  views=(rtl)
  step "build/$LEVEL/6_final.v does not exist yet, so only the RTL is simulated"
fi
if [ "${views[*]}" = "rtl netlist" ]; then
  netlists=("$NETLIST")
  [ "$LEVEL" = prop_cluster ] && netlists=("$TILE_NETLIST" "$NETLIST")
  for file in "${netlists[@]}"; do
    [ -s "$file" ] || fail "$file not found"
  done
fi

# List the RTL files from the design description
[ -f "$design" ] || fail "$design not found"
mapfile -t rtl_files < <(python3 - "$design" <<'EOF'
import glob, json, sys
for pattern in json.load(open(sys.argv[1]))["files"]:
    matches = sorted(glob.glob(pattern))
    print("\n".join(matches) if matches else f"missing:{pattern}")
EOF
)
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files listed in $design"
for file in "${rtl_files[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "${file#missing:} not found"
done

rm -rf "$WORK"
mkdir -p "$WORK"

# Plant the reset fault for the self test
# The copy of one RTL file leaves a control register without its reset value.
if [ $self_test -eq 1 ]; then
  [ -f "$fault_file" ] || fail "$fault_file not found"
  fault_copy=$WORK/$(basename "$fault_file")
  python3 - "$fault_file" "$fault_copy" "$fault_from" "$fault_to" <<'EOF' || fail "could not plant the reset fault in $fault_file"
import sys
source, copy, old, new = sys.argv[1:]
text = open(source).read()
if old not in text:
    sys.exit(f"'{old}' not found")
open(copy, "w").write(text.replace(old, new, 1))
EOF
  step "planted '$fault_to' in a copy of $fault_file"
  for index in "${!rtl_files[@]}"; do
    [ "${rtl_files[$index]}" = "$fault_file" ] && rtl_files[index]=$fault_copy
  done
fi

# Build the cell models, which hold the clock gate for the RTL too
step "writing cell models from Liberty"
CELL_MODELS=$WORK/cells.v yosys -q -l "$WORK/cells.log" -c tb/scan/cell_models.tcl > /dev/null 2>&1 \
  || fail "cell models could not be written, see $WORK/cells.log"

failed_views=0
for view in "${views[@]}"; do
  # Collect the sources of the view
  if [ "$view" = rtl ]; then
    sources=("${rtl_files[@]}")
  else
    sources=()
    for index in "${!netlists[@]}"; do
      cp "${netlists[$index]}" "$WORK/netlist_$index.v" || fail "could not copy ${netlists[$index]}"
      sources+=("$WORK/netlist_$index.v")
    done
    step "netlist ${netlists[*]}"
  fi

  # Build and run
  step "building the $view simulation"
  iverilog -g2012 -DPROP_MECHANISMS="$PROP_MECHANISMS" "${defines[@]}" -s four_state_tb -o "$WORK/$view.vvp" \
    tb/four_state/four_state_tb.sv "${sources[@]}" "${models[@]}" "$WORK/cells.v" > "$WORK/build_$view.log" 2>&1 \
    || { grep -v "sorry: constant selects" "$WORK/build_$view.log" | tail -n 20; fail "the $view simulation did not build"; }
  step "running the $view simulation"
  vvp -n "$WORK/$view.vvp" 2>&1 | tee "$WORK/run_$view.log"
  status=${PIPESTATUS[0]}
  if [ $status -ne 0 ] || ! grep -q "^FOUR STATE PASS" "$WORK/run_$view.log"; then
    failed_views=$((failed_views + 1))
    step "the $view simulation failed, log in $WORK/run_$view.log"
  fi
done

# Judge the self test by the planted fault
if [ $self_test -eq 1 ]; then
  if grep -q "^FOUR STATE FAIL" "$WORK/run_rtl.log" && grep -q ": $fault_signal is unknown" "$WORK/run_rtl.log"; then
    echo "FOUR STATE SELF TEST PASS ($LEVEL, $fault_signal caught, $SECONDS s)"
    exit 0
  fi
  fail "the planted fault on $fault_signal was not caught"
fi

[ $failed_views -eq 0 ] || fail "$failed_views of ${#views[@]} simulations failed"
echo "FOUR STATE PASS ($LEVEL, ${views[*]}, $SECONDS s)"
