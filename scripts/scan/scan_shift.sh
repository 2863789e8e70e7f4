#!/usr/bin/env bash
# Scan shift simulation of a level's netlist: every chain must pass a pseudo-random stream with a fixed delay,
# and the chains together must hold every scan flop of the netlist.
# Usage: scripts/scan/scan_shift.sh tile|cluster NETLIST [TILE_NETLIST]
set -u
cd "$(dirname "$0")/../.."

level=${1:-}
netlist=${2:-}
tile_netlist=${3:-}
work=${SCAN_DIR:-build/scan/$level}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift $level: FAIL, $*"
  exit 1
}

case "$level" in
  tile) defines=(-DMAX_LENGTH=4096) ;;
  cluster)
    # Ports 6 and 7 serve tiles 12 to 15; the RTL ties off the ports of tiles that a build does not have
    tiles=$(sed -n 's/.*parameter int TILES = \([0-9]*\).*/\1/p' rtl/gup_cluster.sv | head -n 1)
    [ -n "$tiles" ] || fail "no TILES parameter in rtl/gup_cluster.sv"
    defines=(-DLEVEL_CLUSTER -DMAX_LENGTH=16384 -DTILES="$tiles") ;;
  *) fail "level must be tile or cluster" ;;
esac
[ -f "$netlist" ] || fail "no netlist $netlist"
command -v verilator >/dev/null || fail "verilator is not installed"
ls "$cells"/*.v >/dev/null 2>&1 || fail "no cell models in $cells"

sources=("$netlist")
if [ "$level" = cluster ]; then
  [ -f "$tile_netlist" ] || fail "no tile netlist $tile_netlist"
  sources+=("$tile_netlist")
fi

# Ideal clock
# Every register's clock pin is tied to the clock port, so the run checks the chains' order and joins, and the
# clock tree and its delays are left to timing analysis.
mkdir -p "$work/netlists"
flat=()
# Both levels' netlists are named final.v, so each copy is numbered
for source in "${sources[@]}"; do
  copy="$work/netlists/${#flat[@]}_$(basename "$source")"
  sed -E 's/\.(CLK|clk)\([^()]*\)/.\1(clk)/g' "$source" >"$copy" || fail "cannot copy $source"
  flat+=("$copy")
done
sources=("${flat[@]}")
[ "$level" = cluster ] && sources+=(sim/fakeram7_2048x39.sv)

# Scan flops in the netlists, each tile counted once for every copy
flops=$(grep -c '^ *SDFH' "$netlist")
if [ "$level" = cluster ]; then
  tile_flops=$(grep -c '^ *SDFH' "$tile_netlist")
  copies=$(grep -c '^ *gup_tile ' "$netlist")
  flops=$((flops + tile_flops * copies))
fi
[ "$flops" -gt 0 ] || fail "no scan flop in the netlist"

# Cell models for every flavour, with nonblocking registers
mkdir -p "$work/cells"
python3 scripts/cell_models.py "$cells" "$work/cells" || fail "cell model copies failed"

verilator --binary --timing -O1 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --top-module scan_shift_tb -Mdir "$work/obj" "${defines[@]}" \
  "$work"/cells/asap7sc7p5t_*.v scripts/scan/scan_shift_tb.sv "${sources[@]}" >"$work/build.log" 2>&1 \
  || fail "verilator build failed, see $work/build.log"
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 >"$work/run.log" 2>&1 || fail "simulation stopped, see $work/run.log"
cat "$work/run.log" | grep '^scan_shift'

stages=$(sed -n 's/^scan_shift: stages \([0-9]*\)$/\1/p' "$work/run.log")
grep -q '^scan_shift: PASS$' "$work/run.log" || fail "a chain did not shift"
[ -n "$stages" ] || fail "no stage count in the log"
[ "$stages" -eq "$flops" ] || fail "chains hold $stages stages, the netlist has $flops scan flops"
echo "scan_shift $level: PASS, $stages scan flops on every chain"
