#!/usr/bin/env bash
# Cluster workload at another tile count, built from the committed tree
set -u

if [ $# -lt 2 ]; then
  echo "usage: scripts/workload_tiles.sh TILES OUT [SEEDS...]   (a seed of none runs without +verilator+seed)"
  exit 2
fi
tiles=$1
out=$(realpath -m "$2")
shift 2
seeds=("$@")
[ ${#seeds[@]} -eq 0 ] && seeds=(none 1 2 3)
cd "$(dirname "$0")/.."
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
default=12

fail() {
  echo "workload-tiles: FAIL, $*"
  exit 1
}

if ! [[ "$tiles" =~ ^[0-9]+$ ]] || [ "$tiles" -lt 1 ] || [ "$tiles" -gt 16 ]; then
  fail "TILES must be a whole number from 1 to 16, not $tiles"
fi
for seed in "${seeds[@]}"; do
  [[ "$seed" =~ ^(none|[0-9]+)$ ]] || fail "seed $seed is neither none nor a whole number"
done
command -v verilator >/dev/null || fail "Verilator is not installed"
[ -s "$kit" ] || fail "no ASAP7 INVBUF model at $kit"

# Committed files only
# OUT is emptied before the copy, so only a folder this script made earlier may be reused.
if [ -e "$out" ]; then
  [ -f "$out/.workload_tiles" ] || fail "$out exists and was not made by this script"
  rm -rf "$out"
fi
mkdir -p "$out"
commit=$(git rev-parse --short HEAD) || fail "not in a git checkout"
git archive HEAD | tar -x -C "$out" || fail "could not copy commit $commit to $out"
echo "$commit $tiles" > "$out/.workload_tiles"
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "workload-tiles: note, uncommitted changes are left out, $out holds commit $commit"
fi
cd "$out"

# Tile count in the RTL and the bench
# Every default must be found exactly once, so that a changed file fails here instead of keeping the old count.
rtl_files=(rtl/gup_cluster.sv rtl/gup_regs.sv rtl/gup_sched.sv rtl/gup_xbar.sv)
carriers=$(grep -lE '^\s*parameter\s+int\s+TILES\b' rtl/*.sv | sort | paste -sd ' ')
expected=$(printf '%s\n' "${rtl_files[@]}" | sort | paste -sd ' ')
[ "$carriers" = "$expected" ] || fail "TILES defaults are in ${carriers:-no file}, not in $expected"
set_default() {
  local file=$1 pattern=$2 replacement=$3 found
  [ -f "$file" ] || fail "$file is missing"
  found=$(grep -cE "$pattern" "$file")
  [ "$found" -eq 1 ] || fail "$file has $found lines matching '$pattern', not one"
  sed -i -E "s/$pattern/$replacement/" "$file"
}
for file in "${rtl_files[@]}"; do
  set_default "$file" "^(\s*parameter\s+int\s+TILES\s*=\s*)$default(\s*,?\s*)$" "\1$tiles\2"
done
set_default tb/gup_cluster_tb.sv "^(\s*localparam\s+int\s+TILE_COUNT\s*=\s*)$default(\s*;\s*)$" "\1$tiles\2"

# Sweep vectors for the tile count
started=$SECONDS
if ! { python3 model/make_vectors.py --tiles "$tiles" --out tests/cases --workers 2 &&
       python3 tests/make_corner_cases.py --tiles "$tiles" --out tests/cases --request-tiles; } >vectors.log 2>&1; then
  tail -n 20 vectors.log
  fail "the model could not write the vectors"
fi
echo "workload-tiles: vectors for $tiles tiles in $((SECONDS - started)) s"

# Bench build
started=$SECONDS
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') ||
  fail "could not read design.json"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module gup_cluster_tb \
     --Mdir obj -o cluster_tb $files "$kit" -Wno-SPECIFYIGN >compile.log 2>&1; then
  tail -n 30 compile.log
  fail "Verilator could not build the cluster bench"
fi
echo "workload-tiles: bench built in $((SECONDS - started)) s"

# One run per seed, one at a time
# A run counts only with its figure, the tile count read back from the cluster, one pass line and no error.
failed=0
for seed in "${seeds[@]}"; do
  args=(+test=workload +period_ns=1.111)
  [ "$seed" = none ] || args+=("+verilator+seed+$seed")
  log=run_$seed.log
  started=$SECONDS
  timeout 7200 ./obj/cluster_tb "${args[@]}" >"$log" 2>&1
  status=$?
  cycles=$(sed -n 's/^FIGURE subsweep_cycles \([0-9]\+\)$/\1/p' "$log")
  read_tiles=$(sed -n 's/^FIGURE tiles \([0-9]\+\)$/\1/p' "$log")
  problem=""
  [ $status -eq 0 ] || problem="$problem, status $status"
  [ "$(grep -c . <<<"$cycles")" -eq 1 ] || problem="$problem, no single subsweep_cycles figure"
  [ "$read_tiles" = "$tiles" ] || problem="$problem, TILES reads ${read_tiles:-nothing}"
  grep -q 'ERROR' "$log" && problem="$problem, ERROR lines"
  [ "$(grep -c '^BENCH PASS$' "$log")" -eq 1 ] || problem="$problem, no BENCH PASS"
  if [ -n "$problem" ]; then
    grep -E 'ERROR|BENCH FAIL' "$log" | head -n 10
    echo "workload-tiles: TILES $tiles seed $seed: FAIL${problem} ($((SECONDS - started)) s, $out/$log)"
    failed=1
  else
    echo "workload-tiles: TILES $tiles seed $seed: longest sub-sweep $cycles cycles ($((SECONDS - started)) s)"
  fi
done

if [ $failed -ne 0 ]; then
  echo "workload-tiles: FAIL, commit $commit"
  exit 1
fi
echo "workload-tiles: PASS, commit $commit"
