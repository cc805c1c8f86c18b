#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/tests/xprop"
rtl="${RTL_DIR:-$root/rtl}"
mkdir -p "$build"

iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb \
    -y "$rtl" -y "$root/tests/models" -l "$root/tests/models/asap7_cells.v" \
    "$root/tests/xprop/xprop_tb.v" 2>&1 | tee "$build/build.log"
timeout 900 vvp -n "$build/xprop.vvp" > "$build/xprop.log" 2>&1 || true

grep -v '^xprop: \(PASS\|FAIL\)' "$build/xprop.log" || true
if ! grep '^xprop: \(PASS\|FAIL\)' "$build/xprop.log"; then
    echo "xprop: FAIL simulation ended without a result"
    exit 1
fi
grep -q '^xprop: PASS' "$build/xprop.log"
