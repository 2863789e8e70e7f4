#!/usr/bin/env bash
# Four-state reset check of the cluster in Icarus
set -u
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}

work=${XCHECK_DIR:-build/xcheck}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

for tool in yosys iverilog vvp; do
  if ! command -v $tool >/dev/null; then
    echo "xcheck: FAIL, $tool is not installed"
    exit 1
  fi
done

# The final netlists of the top and the tile, with --netlist TOP TILE
if [ "${1:-}" = "--netlist" ]; then
  top=${2:-}
  tile=${3:-}
  for file in "$top" "$tile" sim/fakeram7_2048x39.sv tb/reset_x_tb.sv; do
    if [ ! -s "$file" ]; then
      echo "xcheck: FAIL, netlist or model ${file:-(none)} is missing or empty"
      exit 1
    fi
  done
  python3 scripts/cell_models.py "$kit" "$work/cells" || { echo "xcheck: FAIL, no cell models"; exit 1; }
  if ! iverilog -g2012 -DXCHECK_NETLIST ${XCHECK_DEFINES:-} -o "$work/reset_x.vvp" -s reset_x_tb "$work"/cells/asap7sc7p5t_*.v \
       sim/fakeram7_2048x39.sv "$top" "$tile" tb/reset_x_tb.sv >"$work/compile.log" 2>&1; then
    grep -vi 'sorry' "$work/compile.log" | head -n 30
    echo "xcheck: FAIL, Icarus could not build the netlists"
    exit 1
  fi
  timeout 1800 vvp -n "$work/reset_x.vvp" >"$work/run.log" 2>&1
  status=$?
  tail -n 12 "$work/run.log"
  if [ $status -ne 0 ] || [ "$(grep -c '^XCHECK PASS$' "$work/run.log")" -ne 1 ] || grep -q 'XCHECK FAIL' "$work/run.log"; then
    echo "xcheck: FAIL"
    exit 1
  fi
  echo "xcheck: PASS"
  exit 0
fi

# RTL files from design.json, or the ones given on the command line
if [ $# -gt 0 ]; then
  files=("$@")
else
  mapfile -t files < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))') || {
    echo "xcheck: FAIL, design.json unreadable"
    exit 1
  }
fi
for file in sim/fakeram7_2048x39.sv "${files[@]}" tb/reset_x_tb.sv; do
  if [ ! -s "$file" ]; then
    echo "xcheck: FAIL, $file is missing or empty"
    exit 1
  fi
done

# Icarus does not elaborate parts of the RTL's SystemVerilog (bit selects after a variable index
# into a packed array, enum-typed conditional expressions), so Yosys elaborates it and writes
# plain Verilog with the same registers, resets and logic. Its conditional operators merge unknown
# selects, which is no less pessimistic than the RTL's if statements.
models=()
cells=$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[LRS]\b' "${files[@]}" | sort -u)
: >"$work/cells.v"
for cell in $cells; do
  model=$(grep -l "^module $cell " "$kit"/asap7sc7p5t_*.v | head -n 1)
  if [ -z "$model" ]; then
    echo "xcheck: FAIL, no kit model for $cell"
    exit 1
  fi
  awk -v cell="$cell" '$1 == "module" && $2 == cell { keep = 1 }
                       keep && /^[ \t]*\/\/ Function/ { print "endmodule"; exit }
                       keep { print }' "$model" >>"$work/cells.v"
  models+=(-l "$model")
done

if ! yosys -q -l "$work/yosys.log" -p "read_verilog -lib $work/cells.v; \
     read_slang sim/fakeram7_2048x39.sv ${files[*]} --top gup_cluster; hierarchy -top gup_cluster; \
     proc; bwmuxmap; opt_clean; write_verilog -noattr $work/gup_cluster_rtl.v" >/dev/null 2>&1; then
  grep -iE 'error' "$work/yosys.log" | head -n 20
  echo "xcheck: FAIL, Yosys could not elaborate the design"
  exit 1
fi

# XCHECK_DEFINES takes extra Icarus options, such as -DXCHECK_BAD_INPUT for a run that must fail
if ! iverilog -g2012 ${XCHECK_DEFINES:-} -o "$work/reset_x.vvp" -s reset_x_tb "${models[@]}" \
     "$work/gup_cluster_rtl.v" tb/reset_x_tb.sv >"$work/compile.log" 2>&1; then
  grep -vi 'sorry' "$work/compile.log" | head -n 30
  echo "xcheck: FAIL, Icarus could not build the design"
  exit 1
fi

timeout 900 vvp -n "$work/reset_x.vvp" >"$work/run.log" 2>&1
status=$?
tail -n 12 "$work/run.log"
if [ $status -ne 0 ]; then
  echo "xcheck: FAIL, simulation ended with status $status"
  exit 1
fi
if [ "$(grep -c '^XCHECK PASS$' "$work/run.log")" -ne 1 ] || grep -q 'XCHECK FAIL' "$work/run.log"; then
  echo "xcheck: FAIL"
  exit 1
fi
echo "xcheck: PASS"
