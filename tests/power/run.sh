#!/usr/bin/env bash
# Idle power against full load, from gate-level activity
set -euo pipefail

test_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$test_dir/../.." && pwd)
cd "$repo"
build_dir=${POWER_BUILD:-build/power}
top_level=${TOP_LEVEL:-xeng_top}
bench_dir=${BENCH_DIR:-tb}
limit_pct=15
window_cycles=5040
clock_period_ns=1.0
window_ns=$(awk -v cycles=$window_cycles -v period=$clock_period_ns 'BEGIN { print cycles * period }')
# Bound on the top's own standard-cell power at full load, at least 10% below release 1.2's 26.647 mW (run
# top-f3), so at most 23.98 mW. The trial on the clock tree's database of release 2.0 read 13.114 mW, and the
# bound stands 10% above it for the routes and the timing ECO's cells, which that database does not hold.
top_full_load_bound_mw=14.5
open_gate=0
open_top_gate=0
[ "${1:-}" = "--open-gate" ] && open_gate=1
[ "${1:-}" = "--open-top-gate" ] && open_top_gate=1

fail() {
  echo "idle_power: FAIL, $1"
  exit 1
}

source tests/scan/gate_level.sh
mkdir -p "$build_dir"

# Find each level's newest database and its netlist
tile_odb=$(level_database xeng_tile) || fail "no database for xeng_tile"
top_odb=$(level_database "$top_level") || fail "no database for $top_level"
tile_netlist=$(level_netlist xeng_tile) || fail "no netlist for xeng_tile"
top_netlist=$(level_netlist "$top_level") || fail "no netlist for $top_level"
echo "idle_power: tile $tile_odb, netlist $tile_netlist"
echo "idle_power: top $top_odb, netlist $top_netlist"
mapfile -t tiles < <(awk '$1 == "xeng_tile" { print $2 }' "$top_netlist")
[ "${#tiles[@]}" -eq 4 ] || fail "the top netlist holds ${#tiles[@]} tiles, expected 4"

# Hold the tile's clock gates open in a copy of its netlist, for the self-test
if [ "$open_gate" -eq 1 ]; then
  python3 tests/cases/power_gate_open.py "$tile_netlist" "$build_dir/xeng_tile.open_gate.v" \
    || fail "cannot open the clock gates in $tile_netlist"
  tile_netlist=$build_dir/xeng_tile.open_gate.v
fi

# Hold the top's own clock gates open in a copy of its netlist, for the self-test of the bound
if [ "$open_top_gate" -eq 1 ]; then
  python3 tests/cases/power_gate_open.py "$top_netlist" "$build_dir/xeng_top.open_gate.v" \
    || fail "cannot open the clock gates in $top_netlist"
  top_netlist=$build_dir/xeng_top.open_gate.v
fi

# Generate the cell models
cell_models "$build_dir/cells.v"
echo "idle_power: $(grep -c '^module' "$build_dir/cells.v") cell models"

# Build the bench on the netlists, unless the same inputs were built before
sources=("$build_dir/cells.v" tests/scan/clock_gate_cells.v "$bench_dir/models/fakeram_256x64.sv" "$bench_dir/models/fakeram7_256x256.sv"
  "$tile_netlist" "$top_netlist" "$bench_dir/xeng_model_pkg.sv" "$bench_dir/xeng_tb.sv" "$test_dir/power_tb.sv")
stamp=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
simulator=$build_dir/obj/power_sim
if [ -x "$simulator" ] && [ "$(cat "$build_dir/obj/inputs.sha256" 2>/dev/null)" = "$stamp" ]; then
  echo "idle_power: bench already built from these netlists"
else
  start=$SECONDS
  rm -rf "$build_dir/obj"
  # The netlists name most nets and cells with a leading underscore, which Verilator leaves out of traces by default.
  # The C++ is compiled without optimization: the runs are short, and an optimized build takes over twice as long.
  verilator --binary --timing --trace-saif --trace-underscore -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module power_tb -Mdir "$build_dir/obj" \
    -o power_sim "${sources[@]}" > "$build_dir/build.log" 2>&1 \
    || { tail -20 "$build_dir/build.log"; fail "Verilator could not build the bench"; }
  echo "$stamp" > "$build_dir/obj/inputs.sha256"
  echo "idle_power: built in $((SECONDS - start)) s"
fi

# Record each run's window: idle from 1,000 cycles after reset, once the bench has configured the block, and full
# load from one level-1 integration after the core starts. A window is one level-1 integration of five passes, so
# that the full-load window holds one dump.
run_window() {
  local run=$1
  local from=$2
  local after=$3
  local log=$build_dir/$run.log
  local start=$SECONDS
  rm -f "$build_dir/$run.saif"
  timeout 7200 "$simulator" +test="$run" +window_from="$from" +window_after="$after" +window_cycles=$window_cycles \
    +activity="$build_dir/$run.saif" > "$log" 2>&1 || { tail -20 "$log"; fail "the $run run did not finish"; }
  grep -q "^power_window: closed" "$log" || { tail -20 "$log"; fail "the $run run ended before its window closed"; }
  if grep -q "ERROR\|BENCH FAIL" "$log"; then
    grep -m5 "ERROR\|BENCH FAIL" "$log"
    fail "the bench found errors in the $run run on the netlist"
  fi
  echo "idle_power: $run run, $(grep -m1 '^power_window: open' "$log"), $((SECONDS - start)) s"
  python3 "$test_dir/split_saif.py" "$build_dir/$run.saif" "$build_dir/$run." --scope power_tb/bench/dut \
    --tiles "$(IFS=,; echo "${tiles[*]}")" --window-ns "$window_ns" --clock-period-ns $clock_period_ns \
    || fail "cannot split the $run activity"
}
run_window idle reset 1000
run_window workload start $window_cycles

# Measure the standard-cell power of the top's own cells and of each tile in both runs
activity=()
for run in idle workload; do
  activity+=("$run" "$build_dir/$run.top.saif" power_tb/bench/dut)
done
POWER_ODB=$top_odb POWER_ACTIVITY="${activity[*]}" LEVEL=$top_level \
  openroad -no_init -no_splash -exit -threads 4 "$test_dir/level_power.tcl" > "$build_dir/power_top.log" 2>&1 \
  || { grep "level_power\|Error" "$build_dir/power_top.log" | tail -5; fail "power of xeng_top"; }
activity=()
for run in idle workload; do
  for tile in "${tiles[@]}"; do
    activity+=("$run.$tile" "$build_dir/$run.$tile.saif" "power_tb/bench/dut/$tile")
  done
done
POWER_ODB=$tile_odb POWER_ACTIVITY="${activity[*]}" LEVEL=xeng_tile \
  openroad -no_init -no_splash -exit -threads 4 "$test_dir/level_power.tcl" > "$build_dir/power_tile.log" 2>&1 \
  || { grep "level_power\|Error" "$build_dir/power_tile.log" | tail -5; fail "power of xeng_tile"; }
grep -h "^level_power: " "$build_dir/power_top.log" "$build_dir/power_tile.log"

# Judge the top's own full-load power against its bound
bound_failed=0
top_full_load=$(awk '$1 == "POWER" && $3 == "workload" { print $4 }' "$build_dir/power_top.log")
[ -n "$top_full_load" ] || fail "no full-load figure for the top"
if awk -v power="$top_full_load" -v bound=$top_full_load_bound_mw 'BEGIN { exit !(power > bound) }'; then
  bound_failed=1
fi
printf "idle_power: top's own cells at full load %.3f mW, bound %.3f mW\n" "$top_full_load" $top_full_load_bound_mw

# Sum each run over the top and its tiles, and judge the ratio
grep -h "^POWER " "$build_dir/power_top.log" "$build_dir/power_tile.log" | awk -v limit=$limit_pct -v tiles=${#tiles[@]} '
  { split($3, label, "."); run = label[1]; power[run] += $4; count[run]++ }
  END {
    if (count["idle"] != tiles + 1 || count["workload"] != tiles + 1 || power["workload"] <= 0) {
      print "idle_power: FAIL, missing power figures"
      exit 1
    }
    ratio = 100 * power["idle"] / power["workload"]
    printf "idle_power: idle %.3f mW, full load %.3f mW, ratio %.2f%% (limit %d%%)\n", power["idle"], power["workload"], ratio, limit
    if (ratio > limit) {
      print "idle_power: FAIL, idle power over the limit"
      exit 1
    }
  }'
[ "$bound_failed" -eq 0 ] || fail "the top's full-load power over its bound"
echo "idle_power: PASS"
