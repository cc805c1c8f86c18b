#!/bin/bash
# The ECO stage's resume across runs (flow/scripts/eco_run.tcl, state in 5_4_eco_state.txt),
# run with a stand-in for openroad (openroad_standin.sh). Each case compares the sequence of
# scripts that the stage called, over one or two runs, with the expected one. ECO_RUN names
# another copy of eco_run.tcl to test.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/tests/eco"
export WORK=$build
export RESULTS_DIR=$build/results
failures=0

stage() {
  # the subshell takes the shell's notice of a killed run
  ( env OPENROAD_CMD="$root/tests/eco/openroad_standin.sh" PROJECT_DIR="$root" \
      ECO_REPAIR="$build/repair1.tcl $build/repair2.tcl $build/repair3.tcl" STAGE_DIGEST="$1" \
      tclsh "${ECO_RUN:-$root/flow/scripts/eco_run.tcl}" >> "$build/stage.log" 2>&1; exit $? ) 2>/dev/null
  echo "rc $?" >> "$build/sequence"
}

fresh() {
  rm -rf "$build"
  mkdir -p "$RESULTS_DIR"
  touch "$build/repair1.tcl" "$build/repair2.tcl" "$build/repair3.tcl"
}

expect() {
  local name=$1 want=$2 got
  got=$(tr '\n' ' ' < "$build/sequence" | sed 's/ $//')
  if [ "$got" = "$want" ]; then
    echo "eco resume: PASS $name"
  else
    echo "eco resume: FAIL $name"
    echo "  expected: $want"
    echo "  got:      $got"
    sed 's/^/  log: /' "$build/stage.log" | tail -5
    failures=$((failures + 1))
  fi
}

round='eco_route.tcl eco_route.tcl eco_report.tcl'

fresh
stage D1
expect "three rounds in one run" "repair1.tcl $round repair2.tcl $round repair3.tcl $round rc 0"

fresh
echo 7 > "$build/stop_at"
stage D1
expect "a stop on a pin is routed again from the checkpoint" \
  "repair1.tcl $round repair2.tcl eco_route.tcl eco_route.tcl eco_access.tcl eco_route.tcl eco_report.tcl repair3.tcl $round rc 0"

fresh
echo 7 > "$build/kill_at"
stage D1
rm "$build/kill_at"
stage D1
expect "a run that ends in round 2's route goes on from its checkpoint" \
  "repair1.tcl $round repair2.tcl eco_route.tcl eco_route.tcl rc 137 eco_route.tcl eco_report.tcl repair3.tcl $round rc 0"

fresh
echo 9 > "$build/kill_at"
stage D1
rm "$build/kill_at"
stage D1
expect "a run that ends in round 3's repair goes on with round 3" \
  "repair1.tcl $round repair2.tcl $round repair3.tcl rc 137 repair3.tcl $round rc 0"

fresh
echo 9 > "$build/kill_at"
stage D1
rm "$build/kill_at"
stage D2
expect "other inputs begin at round 1" \
  "repair1.tcl $round repair2.tcl $round repair3.tcl rc 137 repair1.tcl $round repair2.tcl $round repair3.tcl $round rc 0"

fresh
echo 6 > "$build/kill_at"
stage D1
rm "$build/kill_at"
echo changed >> "$RESULTS_DIR/5_4_eco_groute.odb"
stage D1
expect "a changed file of the state begins at round 1" \
  "repair1.tcl $round repair2.tcl eco_route.tcl rc 137 repair1.tcl $round repair2.tcl $round repair3.tcl $round rc 0"

fresh
echo 6 > "$build/kill_at"
stage D1
rm "$build/kill_at"
sed -i 's/^round 2 repaired$/round two repaired/' "$RESULTS_DIR/5_4_eco_state.txt"
stage D1
expect "an unreadable state stops the stage" "repair1.tcl $round repair2.tcl eco_route.tcl rc 137 rc 1"

fresh
stage ""
[ -e "$RESULTS_DIR/5_4_eco_state.txt" ] && echo "rc state-written" >> "$build/sequence"
expect "without a digest no state is kept" "repair1.tcl $round repair2.tcl $round repair3.tcl $round rc 0"

if [ "$failures" -ne 0 ]; then
  echo "eco resume: FAIL $failures cases"
  exit 1
fi
echo "eco resume: PASS"
