#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/tests/rate"
rtl="${RTL_DIR:-$root/rtl}"
units="${FMA_UNITS_LIST:-1 2 3}"
status=0
summary=""

# queue kept at 40 entries, then filled to the credit limit
for n in $units; do
    out="$build/fma$n"
    mkdir -p "$out"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module rate_tb -GFMA_UNITS="$n" +1364-2005ext+v \
        -y "$rtl" -y "$root/tests/models" -v "$root/tests/models/asap7_cells.v" \
        --Mdir "$out/obj" -o rate_sim \
        "$root/tests/rate/rate_tb.sv" > "$out/build.log" 2>&1; then
        tail -20 "$out/build.log"
        echo "rate: FAIL FMA_UNITS=$n does not build"
        status=1
        continue
    fi
    for queue in 40 256; do
        log="$out/rate_queue$queue.log"
        timeout 600 "$out/obj/rate_sim" +queue=$queue > "$log" 2>&1 || true
        grep -v '^- ' "$log" | grep -v '^rate: \(PASS\|FAIL\)' || true
        if ! grep '^rate: \(PASS\|FAIL\)' "$log"; then
            echo "rate: FAIL FMA_UNITS=$n queue $queue simulation ended without a result"
            status=1
        elif ! grep -q '^rate: PASS' "$log"; then
            status=1
        fi
    done
    worst=$(grep -ho 'interval [0-9.]*' "$out"/rate_queue*.log 2>/dev/null | awk '{ if ($2 > w) w = $2 } END { print w + 0 }')
    summary="$summary FMA_UNITS=$n ${worst}/$((24 / n))"
done

if [ $status -eq 0 ]; then
    echo "rate: PASS worst interval against limit in cycles per triangle:$summary"
else
    echo "rate: FAIL worst interval against limit in cycles per triangle:$summary"
fi
exit $status
