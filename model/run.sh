#!/bin/sh
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${BUILD_DIR:-$model_dir/../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
models=${MODELS:-"slot_protocol return_pipeline"}

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found (apt-get install rumur gcc coreutils)" >&2
    exit 1
  fi
done

mkdir -p "$build_dir" || exit 1
status=0
checked=0

for model in $models; do
  checked=$((checked + 1))
  log=$build_dir/$model.log

  if ! rumur --threads "$threads" --deadlock-detection off \
      --output "$build_dir/$model.c" "$model_dir/$model.m"; then
    echo "model: $model: rumur failed" >&2
    status=1
    continue
  fi

  if ! gcc -O2 -mcx16 -pthread -o "$build_dir/$model" "$build_dir/$model.c"; then
    echo "model: $model: gcc failed" >&2
    status=1
    continue
  fi

  # the verifier exits 0 only on a clean run, but its summary is checked as
  # well so that a crash or a killed run never reads as a pass
  timeout "$limit" "$build_dir/$model" >"$log" 2>&1
  code=$?
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$summary" ]; then
    echo "model: $model: no error found,$summary"
  else
    [ "$code" -eq 124 ] && echo "model: $model: timed out after $limit s" >&2
    grep -A 3 'error trace for the error' "$log" | tail -n 2 >&2
    echo "model: $model: FAILED (exit $code, log $log)" >&2
    status=1
  fi
done

if [ "$checked" -eq 0 ]; then
  echo "model: no model to check" >&2
  status=1
fi

exit $status
