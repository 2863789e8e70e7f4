#!/usr/bin/env bash
# FMA against the model's corner-case and random vectors
set -u
cd "$(dirname "$0")/.."

work=${FMA_DIR:-build/fma}
mkdir -p "$work"
vectors=(tests/cases/fma_vectors.hex tests/cases/fma_extra.hex)
sources=(rtl/gup_fma_multiplier.sv rtl/gup_fma_adder.sv rtl/gup_fma_lzc.sv rtl/gup_fma.sv tb/gup_fma_tb.sv)

if ! command -v verilator >/dev/null; then
  echo "fma-test: FAIL, Verilator is not installed"
  exit 1
fi
for file in "${vectors[@]}" "${sources[@]}"; do
  if [ ! -s "$file" ]; then
    echo "fma-test: FAIL, $file is missing or empty"
    exit 1
  fi
done

# Icarus takes minutes over the multiplier tree, so the bench is built with Verilator
if ! verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module gup_fma_tb \
     --Mdir "$work/obj" -o fma_tb "${sources[@]}" >"$work/compile.log" 2>&1; then
  tail -n 30 "$work/compile.log"
  echo "fma-test: FAIL, Verilator could not build the FMA bench"
  exit 1
fi

# Each file must end in exactly one pass line, with every case checked
failed=0
for file in "${vectors[@]}"; do
  log="$work/$(basename "$file" .hex).log"
  timeout 300 "$work/obj/fma_tb" "+vectors=$file" >"$log" 2>&1
  status=$?
  grep -E 'FMA cases' "$log"
  if [ $status -ne 0 ] || [ "$(grep -c '^BENCH PASS$' "$log")" -ne 1 ] || grep -qE 'BENCH FAIL|ERROR' "$log"; then
    grep -E 'ERROR|BENCH FAIL' "$log" | head -n 10
    echo "fma-test: $file failed (status $status)"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "fma-test: FAIL"
  exit 1
fi
echo "fma-test: PASS"
