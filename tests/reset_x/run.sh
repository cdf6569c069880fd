#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail

test_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$test_dir/../.." && pwd)
rtl_root=$(cd "${RTL_ROOT:-$repo}" && pwd)
build_dir=${RESET_X_BUILD:-$repo/build/reset_x}

fail() {
  echo "[reset-x] FAIL: $1"
  exit 1
}

# Read the RTL file list
mapfile -t rtl_files < <(jq -r '.files[]' "$repo/designs/xeng_top.json" | sed "s|^|$rtl_root/|")
[ "${#rtl_files[@]}" -gt 0 ] || fail "empty RTL file list"
for file in "${rtl_files[@]}"; do
  [ -f "$file" ] || fail "missing RTL file $file"
done
echo "[reset-x] RTL from $rtl_root (${#rtl_files[@]} files)"

# Build both benches in Icarus, four-state; the RTL's concurrent assertions are for Verilator
mkdir -p "$build_dir"
for bench in reset_x_tb ahb_ready_tb; do
  iverilog -g2012 -gno-assertions -s "$bench" -o "$build_dir/$bench.vvp" \
    "${rtl_files[@]}" "$repo"/tb/models/*.sv "$test_dir/$bench.sv" > "$build_dir/$bench.build.log" 2>&1 \
    || { tail -20 "$build_dir/$bench.build.log"; fail "Icarus could not build $bench"; }
done

# Run each case and judge it by its own verdict
failed=()
run_case() {
  local name=$1
  local bench=$2
  shift 2
  echo "[reset-x] case $name"
  timeout 300 vvp -n "$build_dir/$bench.vvp" "$@" > "$build_dir/$name.log" 2>&1 || true
  cat "$build_dir/$name.log"
  grep -q "^\[reset-x\] PASS" "$build_dir/$name.log" || failed+=("$name")
}

run_case power_up reset_x_tb
run_case ahb_ready ahb_ready_tb
run_case ahb_ready_reset_asserted ahb_ready_tb +fabric_reset_asserted

# Repeat the AHB case on a netlist, with the tiles as port shells
netlist=${RESET_X_NETLIST:-}
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  cells=${RESET_X_CELLS:-}
  if [ -z "$cells" ]; then
    cells=$build_dir/cells.v
    (cd "$repo" && source tests/scan/gate_level.sh && cell_models "$cells")
  fi
  [ -f "$cells" ] || fail "missing cell models $cells"
  echo "[reset-x] netlist $netlist"
  iverilog -g2012 -gno-assertions -DGATE_LEVEL -s ahb_ready_tb -o "$build_dir/ahb_ready_gate.vvp" \
    "$cells" "$repo/tests/scan/clock_gate_cells.v" "$repo/tests/scan/sram_stubs.v" "$test_dir/tile_shell.v" \
    "$netlist" "$test_dir/ahb_ready_tb.sv" > "$build_dir/ahb_ready_gate.build.log" 2>&1 \
    || { tail -20 "$build_dir/ahb_ready_gate.build.log"; fail "Icarus could not build the netlist"; }

  # Find how each flop stores its value, then start from the same state as in RTL
  timeout 300 vvp -n "$build_dir/ahb_ready_gate.vvp" +calibrate > "$build_dir/gate_calibration.log" 2>&1 || true
  calibration=$(grep -o "valid_at_zero=[01] count_at_zero=[01]\{3\} pipe_at_zero=[01]\{2\}" \
    "$build_dir/gate_calibration.log") || { cat "$build_dir/gate_calibration.log"; fail "no calibration of the netlist flops"; }
  echo "[reset-x] netlist flops at 0: $calibration"
  read -r -a plusargs <<< "$(echo "$calibration" | sed 's/\([a-z_]*=\)/+\1/g')"
  run_case gate_ahb_ready ahb_ready_gate "${plusargs[@]}"
  run_case gate_ahb_ready_reset_asserted ahb_ready_gate "${plusargs[@]}" +fabric_reset_asserted
fi

[ "${#failed[@]}" -eq 0 ] || fail "${failed[*]}, see the logs in $build_dir"
echo "[reset-x] PASS: all cases"
