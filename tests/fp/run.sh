#!/usr/bin/env bash
# usage: tests/fp/run.sh [seed]
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
cd "$root"
seed="${1:-1}"
work="${FP_WORK:-build/fp}"
mkdir -p "$work"
python3 -c "import sys; sys.path.insert(0, 'model'); import fp32" || { echo "fp tests: FAIL (model/fp32.py cannot be loaded)"; exit 1; }

# reference vectors
python3 model/fp32.py vectors fma 200000 "$seed" > "$work/fma.txt"
python3 model/fp32.py vectors mul 50000 "$seed" | awk '{ print $1, $2, "80000000", $3 }' >> "$work/fma.txt"
python3 model/fp32.py vectors add 200000 "$seed" > "$work/fadd.txt"
python3 model/fp32.py vectors sub 50000 "$seed" | python3 -c '
import sys
for line in sys.stdin:
    a, b, y = line.split()
    print(a, "%08x" % (int(b, 16) ^ 0x80000000), y)
' >> "$work/fadd.txt"
python3 model/fp32.py vectors seed 200000 "$seed" > "$work/seed.txt"
python3 - "$seed" >> "$work/seed.txt" <<'PYTHON'
import random
import sys
sys.path.insert(0, "model")
import fp32
rng = random.Random(int(sys.argv[1]))
for upper in range(1 << 15):
    m = fp32.ONE | (upper << 8) | rng.getrandbits(8)
    print("%08x %08x" % (m, fp32.rcp_seed(m)))
PYTHON

# build and run one bench
run_bench() {
    local name="$1"
    local top="$2"
    local vectors="$3"
    shift 3
    local count
    count="$(wc -l < "$vectors")"
    if [ "$count" -lt 200000 ]; then
        echo "$name: only $count vectors"
        return 1
    fi
    verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$work/obj_$name" -o "$name" "$@" > "$work/$name.build.log" 2>&1 || { echo "build of $name failed, see $work/$name.build.log"; return 1; }
    "$work/obj_$name/$name" +vectors="$vectors" +count="$count" | tee "$work/$name.log"
    grep -q " 0 mismatches" "$work/$name.log"
}

status=0
run_bench fma3 fma_tb "$work/fma.txt" -GLATENCY=3 tests/fp/fma_tb.v rtl/rtu_fma.v rtl/rtu_lzc.v rtl/rtu_fp_result.v || status=1
run_bench fma4 fma_tb "$work/fma.txt" -GLATENCY=4 tests/fp/fma_tb.v rtl/rtu_fma.v rtl/rtu_lzc.v rtl/rtu_fp_result.v || status=1
run_bench fma5 fma_tb "$work/fma.txt" -GLATENCY=5 tests/fp/fma_tb.v rtl/rtu_fma.v rtl/rtu_lzc.v rtl/rtu_fp_result.v || status=1
run_bench fadd fadd_tb "$work/fadd.txt" tests/fp/fadd_tb.v rtl/rtu_fadd.v rtl/rtu_lzc.v rtl/rtu_fp_result.v || status=1
run_bench seed seed_tb "$work/seed.txt" tests/fp/seed_tb.v rtl/rtu_rcp_seed.v || status=1

fma_count="$(wc -l < "$work/fma.txt")"
fadd_count="$(wc -l < "$work/fadd.txt")"
seed_count="$(wc -l < "$work/seed.txt")"
if [ "$status" -eq 0 ]; then
    echo "fp tests: PASS (fma $fma_count vectors at latency 3, 4 and 5, fadd $fadd_count, rcp_seed $seed_count, random seed $seed)"
else
    echo "fp tests: FAIL (see $work/*.log)"
fi
exit "$status"
