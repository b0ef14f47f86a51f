#!/bin/bash
# four-state check: no control output is unknown after reset (Icarus)
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/xcheck
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -gsupported-assertions -o "$out/xcheck.vvp" -s rra_xcheck_tb \
    tb/cells/*.v tb/macros/*.v $rtl tests/xcheck/rra_xcheck_tb.sv > "$out/compile.log" 2>&1 || {
    cat "$out/compile.log"
    echo "xcheck: compile failed"
    exit 1
}

timeout 300 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
tail -n 5 "$out/run.log"
grep -q '^XCHECK PASS' "$out/run.log"
