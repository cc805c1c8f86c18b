#!/bin/bash
# usage: standin_cases.sh LABEL CASES CALL SCRIPT...
# Runs a script of the top's ECO in tclsh against stand-ins for the timer and the database
# (standin.tcl). Each case in CASES/NAME.tcl builds a block and a slew report; the SCRIPTs are
# sourced after it, CALL is run on the block, and the block's connections and the new cells'
# locations afterwards, or the error, are compared with CASES/NAME.expected.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
label=$1
cases=$2
call=$3
shift 3
command -v tclsh > /dev/null || { echo "$label: FAIL no tclsh"; exit 1; }
[ "$#" -gt 0 ] || { echo "$label: FAIL no script"; exit 1; }
sources=""
for script in "$@"; do
  [ -f "$script" ] || { echo "$label: FAIL no $script"; exit 1; }
  sources+="source $script"$'\n'
done
failures=0
count=0
for case in "$cases"/*.tcl; do
  [ -e "$case" ] || break
  name=$(basename "$case" .tcl)
  count=$((count + 1))
  got=$(tclsh <<TCL 2>&1
source $root/tests/eco/standin.tcl
source $case
$sources
if {[catch {$call \$::block} message]} {
  puts "error: \$message"
} else {
  puts "result: \$message"
}
puts [result]
TCL
)
  if [ ! -f "$cases/$name.expected" ]; then
    echo "$label: FAIL $name (no $name.expected)"
    failures=$((failures + 1))
  elif [ "$got" = "$(cat "$cases/$name.expected")" ]; then
    echo "$label: PASS $name"
  else
    echo "$label: FAIL $name"
    diff <(echo "$got") "$cases/$name.expected" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
done
[ "$count" -gt 0 ] || { echo "$label: FAIL no cases in $cases"; exit 1; }
echo "$label: $((count - failures)) of $count cases pass"
[ "$failures" -eq 0 ]
