#!/bin/bash
# Check the Murphi models with rumur: bash model/murphi/run.sh [model.m ...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${MURPHI_BUILD:-$repo/build/h-murphi}
limit=${MURPHI_TIMEOUT:-300}
threads=${MURPHI_THREADS:-2}

if [ $# -eq 0 ]; then
  set -- "$here/messages.m" "$here/pipeline.m"
fi

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 2
  fi
done

mkdir -p "$build" || exit 2
status=0

for model in "$@"; do
  name=$(basename "$model" .m)
  model=$(cd "$(dirname "$model")" && pwd)/$(basename "$model")
  log=$build/$name.log
  start=$(date +%s)

  # The limit covers generation, compilation and the check together
  if ! timeout "$limit" rumur --threads "$threads" "$model" --output "$build/$name.c" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur did not generate a verifier (see $build/$name.rumur.log)"
    status=1
    continue
  fi
  left=$((limit - ($(date +%s) - start)))
  if [ "$left" -le 0 ] || ! timeout "$left" gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.gcc.log" 2>&1; then
    echo "FAIL $name: gcc did not build the verifier within the limit (see $build/$name.gcc.log)"
    status=1
    continue
  fi
  left=$((limit - ($(date +%s) - start)))
  if [ "$left" -le 0 ]; then
    echo "FAIL $name: time limit of $limit s reached before the check"
    status=1
    continue
  fi
  timeout "$left" "$build/$name" > "$log" 2>&1
  code=$?
  seconds=$(($(date +%s) - start))

  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//; s/\.$//')
  if [ "$code" -eq 124 ]; then
    echo "FAIL $name: time limit of $limit s reached (${explored:-no state count})"
    status=1
  elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$explored" ]; then
    reason=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
    if [ -z "$reason" ]; then
      reason=$(grep -E 'not hit|error' "$log" | head -1 | sed 's/^[[:space:]]*//')
    fi
    echo "FAIL $name: ${reason:-verifier exit code $code} (${explored:-no state count}, log $log)"
    status=1
  else
    echo "PASS $name: $explored, $seconds s with compilation"
  fi
done

exit $status
