#!/bin/sh
# 200 rate switches under traffic, phases at both clock mux outputs measured; fails unless the verdict is PASS
set -u
cd "$(dirname "$0")/../.."

build=${RATE_SWITCH_BUILD:-build/rate_switch}
switches=${RATE_SWITCH_COUNT:-200}
seed=${RATE_SWITCH_SEED:-21}
mkdir -p "$build"

sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(*d["files"], *d["bench"]["files"])') || exit 1

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --Mdir "$build/obj" --top-module rra_switch_tb -o rra_switch_tb \
  $sources tests/rate_switch/rra_switch_tb.sv > "$build/build.log" 2>&1 || {
  echo "rate switch build failed, see $build/build.log" >&2
  exit 1
}

"$build/obj/rra_switch_tb" +test=rate +seed="$seed" +switches="$switches" +redraw > "$build/run.log" 2>&1
status=$?

python3 tests/rate_switch/summarize.py "$build/run.log" "$status" "$switches" tests/rate_switch/results.txt "$seed"
