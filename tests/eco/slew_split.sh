#!/bin/bash
# The top ECO's repeaters on nets over the slew limit (flow/rufiji_rtu/eco_slew_split.tcl), run in
# tclsh against stand-ins for the timer and the database (slew_split_standin.tcl). Each case in
# tests/cases/slew_split/NAME.tcl builds a block and a slew report; the block's connections and
# the repeaters' locations afterwards, or the error, are compared with NAME.expected.
# SLEW_SPLIT names another copy of the script to test. The cases are described in
# tests/cases/slew_split/README.rst.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/slew_split
script=${SLEW_SPLIT:-$root/flow/rufiji_rtu/eco_slew_split.tcl}
command -v tclsh > /dev/null || { echo "slew split: FAIL no tclsh"; exit 1; }
failures=0
count=0
for case in "$cases"/*.tcl; do
  name=$(basename "$case" .tcl)
  count=$((count + 1))
  got=$(tclsh <<TCL 2>&1
source $root/tests/eco/slew_split_standin.tcl
source $case
source $script
if {[catch {slew_split::run \$::block} message]} {
  puts "error: \$message"
} else {
  puts "split: \$message"
}
puts [result]
TCL
)
  if [ ! -f "$cases/$name.expected" ]; then
    echo "slew split: FAIL $name (no $name.expected)"
    failures=$((failures + 1))
  elif [ "$got" = "$(cat "$cases/$name.expected")" ]; then
    echo "slew split: PASS $name"
  else
    echo "slew split: FAIL $name"
    diff <(echo "$got") "$cases/$name.expected" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
done
[ "$count" -gt 0 ] || { echo "slew split: FAIL no cases"; exit 1; }
echo "slew split: $((count - failures)) of $count cases pass"
[ "$failures" -eq 0 ]
