#!/usr/bin/env bash
# The top's ECO stage after its check (flow/rufiji_rtu/eco_stage.sh): a clean verdict takes the
# route's database and extraction as the stage's results and runs no round, a repair verdict
# runs the round's command, and a missing or unreadable verdict stops the stage. The round's
# command is a stand-in that writes a marker. ECO_STAGE names another copy of the script to test.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
script=${ECO_STAGE:-$root/flow/rufiji_rtu/eco_stage.sh}
build="$root/build/tests/eco_stage"
failed=0
count=0

# case NAME VERDICT_FILE_CONTENT(or "none") EXPECT(clean|round|error)
case_run() {
  local name=$1 content=$2 expect=$3
  local dir="$build/$name"
  count=$((count + 1))
  rm -rf "$dir"; mkdir -p "$dir"
  echo "routed" > "$dir/5_3_fillcell.odb"
  echo "extraction" > "$dir/5_3_fillcell.spef"
  echo "stale" > "$dir/5_4_eco_state.txt"
  [ "$content" = none ] || printf '%b' "$content" > "$dir/5_4_eco_check.txt"
  bash "$script" "$dir" sh -c "echo round > '$dir/round.txt'" > "$dir/log" 2>&1
  local rc=$?
  local got
  if [ $rc -ne 0 ]; then
    got=error
  elif [ -e "$dir/round.txt" ]; then
    got=round
  elif cmp -s "$dir/5_4_eco.odb" "$dir/5_3_fillcell.odb" && cmp -s "$dir/5_4_eco.spef" "$dir/5_3_fillcell.spef" \
       && cmp -s "$dir/5_route.odb" "$dir/5_3_fillcell.odb" && [ ! -e "$dir/5_4_eco_state.txt" ]; then
    got=clean
  else
    got=other
  fi
  if [ "$got" = "$expect" ]; then
    echo "eco stage: PASS $name"
  else
    echo "eco stage: FAIL $name (expected $expect, got $got)"
    sed 's/^/  /' "$dir/log"
    failed=$((failed + 1))
  fi
}

case_run clean 'clean\n' clean
case_run repair 'repair\nslow hold WNS -3.2 ps\n' round
case_run no_verdict none error
case_run empty_verdict '' error
case_run unreadable 'clean enough\n' error

if [ $failed -ne 0 ]; then
  echo "eco stage: $failed of $count cases fail"
  exit 1
fi
echo "eco stage: $count of $count cases pass"
