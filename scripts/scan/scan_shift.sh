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
  cluster) defines=(-DLEVEL_CLUSTER -DMAX_LENGTH=16384) ;;
  *) fail "level must be tile or cluster" ;;
esac
[ -f "$netlist" ] || fail "no netlist $netlist"
command -v verilator >/dev/null || fail "verilator is not installed"
ls "$cells"/*.v >/dev/null 2>&1 || fail "no cell models in $cells"

sources=("$netlist")
if [ "$level" = cluster ]; then
  [ -f "$tile_netlist" ] || fail "no tile netlist $tile_netlist"
  sources+=("$tile_netlist" sim/fakeram7_2048x39.sv)
fi

# Scan flops in the netlists, each tile counted once for every copy
flops=$(grep -c '^ *SDFH' "$netlist")
if [ "$level" = cluster ]; then
  tile_flops=$(grep -c '^ *SDFH' "$tile_netlist")
  copies=$(grep -c '^ *gup_tile ' "$netlist")
  flops=$((flops + tile_flops * copies))
fi
[ "$flops" -gt 0 ] || fail "no scan flop in the netlist"

# Cell models for every flavour
# The kit's Verilog models name the RVT cells only. The LVT and SLVT cells behave the same, so run-time copies
# under build/ carry their names, without the shared primitives.
mkdir -p "$work/cells"
python3 - "$cells" "$work/cells" <<'PY' || fail "cell model copies failed"
import pathlib, re, sys
source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
for path in sorted(source.glob("asap7sc7p5t_*.v")):
    text = path.read_text()
    (target / path.name).write_text(text)
    modules = re.sub(r"(?s)^primitive\b.*?^endprimitive\b", "", text, flags=re.M)
    for flavour in ("L", "SL"):
        copy = modules.replace("_ASAP7_75t_R ", "_ASAP7_75t_%s " % flavour).replace("_ASAP7_75t_R(", "_ASAP7_75t_%s(" % flavour)
        (target / path.name.replace("RVT", flavour + "VT")).write_text(copy)
PY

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
