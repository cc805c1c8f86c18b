#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/tests/latency"
rtl="${RTL_DIR:-$root/rtl}"
limit="${LIMIT:-6}"
mkdir -p "$build"

# the top comes from the RTL by module name, the slice from the stand-in here
iverilog -g2012 -o "$build/latency.vvp" -s latency_tb -P latency_tb.LIMIT="$limit" \
    -y "$rtl" -l "$root/tests/models/asap7_cells.v" \
    "$root/tests/latency/latency_tb.v" \
    "$root/tests/latency/rtu_slice.v" 2>&1 | tee "$build/build.log"
timeout 600 vvp -n "$build/latency.vvp" > "$build/latency.log" 2>&1 || true

grep '^latency: \(leaf\|review\)' "$build/latency.log" || true
grep -v '^latency: \(leaf\|review\)' "$build/latency.log" | grep -v '^$' | grep -v '^latency: \(PASS\|FAIL\)' || true
if ! grep '^latency: \(PASS\|FAIL\)' "$build/latency.log"; then
    echo "latency: FAIL simulation ended without a result"
    exit 1
fi
grep -q '^latency: PASS' "$build/latency.log"
