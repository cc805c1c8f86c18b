#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/tests/models"
ram_model="${RAM_MODEL:-$root/tests/models/fakeram_256x128.v}"
mkdir -p "$build"

iverilog -g2012 -o "$build/models.vvp" \
    "$root/tests/models/models_tb.v" \
    "$ram_model" \
    "$root/tests/models/asap7_cells.v"
vvp -n "$build/models.vvp" | tee "$build/models.log" | grep -v '^VCD' || true

grep -q '^models: PASS' "$build/models.log"
