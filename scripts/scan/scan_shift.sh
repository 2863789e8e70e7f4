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
  sources+=("$tile_netlist")
fi

# Ideal clock
# Every register's clock pin is tied to the clock port, so the run checks the chains' order and joins, and the
# clock tree and its delays are left to timing analysis.
mkdir -p "$work/netlists"
flat=()
for source in "${sources[@]}"; do
  copy="$work/netlists/$(basename "$source")"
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

# Cell models for every flavour
# The kit's Verilog models name the RVT cells only. The LVT and SLVT cells behave the same, so run-time copies
# under build/ carry their names. The primitives, which several files repeat, go once into a file read first.
mkdir -p "$work/cells"
python3 - "$cells" "$work/cells" <<'PY' || fail "cell model copies failed"
import pathlib, re, sys
source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
primitives = {}
pattern = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.M | re.S)
for path in sorted(source.glob("asap7sc7p5t_*.v")):
    text = path.read_text()
    for match in pattern.finditer(text):
        primitives.setdefault(match.group(1), match.group(0))
    modules = pattern.sub("", text)
    (target / path.name).write_text(modules)
    for flavour in ("L", "SL"):
        copy = modules.replace("_ASAP7_75t_R ", "_ASAP7_75t_%s " % flavour).replace("_ASAP7_75t_R(", "_ASAP7_75t_%s(" % flavour)
        (target / path.name.replace("RVT", flavour + "VT")).write_text(copy)
(target / "asap7sc7p5t_0_primitives.v").write_text("\n\n".join(primitives.values()) + "\n")

# Registers with nonblocking updates
# The kit's register models update through primitives in the active region, so with zero-delay cells a flop
# may take its neighbour's new bit in the same edge. These models keep the same ports and functions.
behaviour = {
    "SDFH": "always @(posedge CLK) QN <= ~(SE ? SI : D);",
    "SDFL": "always @(negedge CLK) QN <= ~(SE ? SI : D);",
    "DFFHQN": "always @(posedge CLK) QN <= ~D;",
    "DFFHQ": "always @(posedge CLK) Q <= D;",
    "DFFLQN": "always @(negedge CLK) QN <= ~D;",
    "DFFLQ": "always @(negedge CLK) Q <= D;",
    "DFFASRHQN": "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                 "    if (!RESETN) QN <= 1'b1; else if (!SETN) QN <= 1'b0; else QN <= ~D;",
    "DHL": "always @* if (CLK) Q <= D;",
    "DLL": "always @* if (!CLK) Q <= D;",
    "ICG": "reg enable;\n  always @* if (!CLK) enable <= ENA | SE;\n  assign GCLK = CLK & enable;",
}
models = []
for path in sorted(source.glob("asap7sc7p5t_SEQ_*.v")):
    for name, ports in re.findall(r"^module\s+(\w+)\s*\(([^)]*)\)", path.read_text(), re.M):
        family = re.match(r"([A-Z]+?)(x\d|$)", name.split("_")[0]).group(1)
        if family not in behaviour:
            raise SystemExit("no register model for " + name)
        ports = [port.strip() for port in ports.split(",")]
        for flavour in ("R", "L", "SL"):
            lines = ["module %s(%s);" % (name[:-1] + flavour, ", ".join(ports))]
            for port in ports:
                if port in ("Q", "QN"):
                    lines.append("  output reg %s;" % port)
                elif port == "GCLK":
                    lines.append("  output %s;" % port)
                else:
                    lines.append("  input %s;" % port)
            lines += ["  " + behaviour[family], "endmodule", ""]
            models.append("\n".join(lines))
for path in target.glob("asap7sc7p5t_SEQ_*.v"):
    path.unlink()
(target / "asap7sc7p5t_registers.v").write_text("\n".join(models))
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
