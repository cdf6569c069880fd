#!/usr/bin/env bash
# Scan shift simulation of the placed or routed netlists
set -euo pipefail

test_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$test_dir/../.." && pwd)
cd "$repo"
build_dir=${SCAN_BUILD:-build/scan}
top_level=${TOP_LEVEL:-xeng_top}
cut_chain=0
[ "${1:-}" = "--cut-chain" ] && cut_chain=1

fail() {
  echo "scan_shift: FAIL, $1"
  exit 1
}

source "$test_dir/gate_level.sh"
mkdir -p "$build_dir"
tile_netlist=${SCAN_TILE_NETLIST:-$(level_netlist xeng_tile)} || fail "no netlist or database for xeng_tile"
top_netlist=${SCAN_TOP_NETLIST:-$(level_netlist "$top_level")} || fail "no netlist or database for $top_level"
tile_chains=build/xeng_tile/4_place.chains
top_chains=build/xeng_top/4_place.chains
for file in "$tile_netlist" "$top_netlist" "$tile_chains" "$top_chains"; do
  [ -s "$file" ] || fail "missing $file"
done
echo "scan_shift: tile netlist $tile_netlist"
echo "scan_shift: top netlist $top_netlist"

# Cut one chain in a copy of the tile netlist, for the self-test
if [ "$cut_chain" -eq 1 ]; then
  python3 tests/cases/scan_chain_cut.py "$tile_netlist" "$build_dir/xeng_tile.cut.v" \
    || fail "cannot cut a chain in $tile_netlist"
  tile_netlist=$build_dir/xeng_tile.cut.v
fi

# Generate the cell models
cell_models "$build_dir/cells.v"
echo "scan_shift: $(grep -c '^module' "$build_dir/cells.v") cell models"

# Shift long enough to flush the longest chain and then check 256 bits more
longest=$(awk '{ count[$1]++ } END { for (chain in count) if (count[chain] > most) most = count[chain]; print most + 0 }' \
  "$tile_chains" "$top_chains")
cycles=$((longest + 320))
echo "scan_shift: longest chain $longest flops, $cycles shift cycles"

# Build and run in Icarus
start=$SECONDS
iverilog -g2005 -o "$build_dir/sim.vvp" -s scan_tb "$build_dir/cells.v" "$test_dir/clock_gate_cells.v" \
  "$test_dir/sram_stubs.v" "$tile_netlist" "$top_netlist" "$test_dir/scan_tb.v" > "$build_dir/build.log" 2>&1 \
  || { tail -20 "$build_dir/build.log"; fail "Icarus could not build the netlists"; }
echo "scan_shift: built in $((SECONDS - start)) s"
start=$SECONDS
rm -f "$build_dir/record.txt"
timeout 3600 vvp -n "$build_dir/sim.vvp" +cycles=$cycles +record="$build_dir/record.txt" > "$build_dir/sim.log" 2>&1 \
  || { tail -20 "$build_dir/sim.log"; fail "the simulation did not finish"; }
grep -q "^scan_tb: shifted $cycles cycles" "$build_dir/sim.log" || fail "the bench did not finish its shift, see $build_dir/sim.log"
echo "scan_shift: simulated in $((SECONDS - start)) s"

# Judge every chain
python3 "$test_dir/check_shift.py" "$build_dir/record.txt" "$tile_chains" "$top_chains"
