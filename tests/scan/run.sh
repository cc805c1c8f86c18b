#!/bin/bash
# usage: tests/scan/run.sh [slice|top]
# SLICE_ODB, TOP_ODB name the databases (default: the latest stage of each level's flow run).
# SLICE_NETLIST, TOP_NETLIST replace the netlist written from the database.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/tests/scan"
level=${1:-slice}
mkdir -p "$build"
started=$(date +%s)

fail() {
    echo "scan: FAIL $level: $*"
    exit 1
}

case "$level" in
    slice|top) ;;
    *) fail "unknown level (slice or top)" ;;
esac
for tool in openroad yosys verilator; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

latest_stage() {
    local results="$root/build/$1/results/asap7/$1/base"
    for stage in 6_final 5_route 4_cts 3_place; do
        if [ -f "$results/$stage.odb" ]; then
            echo "$results/$stage.odb"
            return
        fi
    done
}

# netlist and chain trace of one level: NAME ODB [INNER_CHAINS]
trace() {
    local name=$1 odb=$2 inner=${3:-}
    [ -f "$odb" ] || fail "no database $odb"
    echo "$name: $odb" >>"$build/$level.log"
    env ODB="$odb" NETLIST="$build/$name.raw.v" CHAINS="$build/$name.chains" \
        ${inner:+INNER_CHAINS="$inner"} \
        openroad -exit -no_init "$root/tests/scan/chains.tcl" >"$build/$name.trace.log" 2>&1 \
        || fail "$(grep '^scan:' "$build/$name.trace.log" | head -3 | tr '\n' ' ')(trace of $odb)"
    # fill, decap and tap cells have no connections
    sed -E '/^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$/d' "$build/$name.raw.v" >"$build/$name.v"
}

: >"$build/$level.log"
trace rtu_slice "${SLICE_ODB:-$(latest_stage rtu_slice)}"
slice_netlist=${SLICE_NETLIST:-$build/rtu_slice.v}
netlists=("$slice_netlist")
design=rtu_slice
chain_file="$build/rtu_slice.chains"
if [ "$level" = top ]; then
    trace rufiji_rtu "${TOP_ODB:-$(latest_stage rufiji_rtu)}" "$build/rtu_slice.chains"
    netlists+=("${TOP_NETLIST:-$build/rufiji_rtu.v}")
    design=rufiji_rtu
    chain_file="$build/rufiji_rtu.chains"
fi
chains=$(wc -l <"$chain_file")

# Combinational cells come from the kit's Liberty files. Flops and clock gates come from the
# project's own models, because Yosys leaves out the clock gate's state table.
own_models="$root/tests/models/asap7_cells.v"
models="$build/cells.v"
used=$(grep -ohE '^ +[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "${netlists[@]}" | tr -d ' ' | sort -u)
own=$(grep -oE '^module +[A-Za-z0-9_]+' "$own_models" | awk '{print $2}' | sort -u)
if [ ! -f "$build/liberty_cells.v" ]; then
    libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib*)
    yosys -q -p "$(for library in $libraries; do echo "read_liberty -ignore_miss_func $library;"; done) write_verilog -noattr $build/liberty_cells.v" \
        >"$build/yosys.log" 2>&1 || fail "yosys could not read the Liberty files (build/tests/scan/yosys.log)"
fi
: >"$models"
for cell in $used; do
    if grep -qx "$cell" <<<"$own"; then
        continue
    fi
    awk -v name="$cell" '$1 == "module" && index($2, name "(") == 1 {keep = 1} keep {print} keep && $1 == "endmodule" {exit}' \
        "$build/liberty_cells.v" >>"$models"
    grep -q "^module $cell(" "$models" || fail "no model for $cell"
done

# compile and shift
top_dir="$build/$level.obj"
rm -rf "$top_dir"
verilator --binary --timing -j 4 --top-module scan_tb --Mdir "$top_dir" -o scan_sim \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-PINCONNECTEMPTY \
    -DDESIGN="$design" -DCHAINS="$chains" -DCHAIN_FILE="\"$chain_file\"" \
    "$root/tests/scan/scan_tb.sv" "${netlists[@]}" "$models" "$own_models" "$root/tests/models/fakeram_256x128.v" \
    >"$build/$level.build.log" 2>&1 || fail "Verilator build failed (build/tests/scan/$level.build.log)"
compiled=$(date +%s)
"$top_dir/scan_sim" >>"$build/$level.log" 2>&1
grep '^scan: chain' "$build/$level.log" | head -8
summary=$(grep -E '^scan: (PASS|FAIL)' "$build/$level.log" | tail -1)
finished=$(date +%s)
timing="build $((compiled - started)) s, shift $((finished - compiled)) s"
case "$summary" in
    "scan: PASS"*) echo "scan: PASS $level: ${summary#scan: PASS } ($timing)" ;;
    "scan: FAIL"*) fail "${summary#scan: FAIL } ($timing)" ;;
    *) fail "the simulation gave no verdict (build/tests/scan/$level.log)" ;;
esac
