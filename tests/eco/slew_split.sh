#!/bin/bash
# The top ECO's repeaters on nets over the slew limit (flow/rufiji_rtu/eco_slew_split.tcl), on the
# cases of tests/cases/slew_split/ (described in its README.rst), against the stand-ins of
# tests/eco/standin.tcl. SLEW_SPLIT names another copy of the script to test.
root=$(cd "$(dirname "$0")/../.." && pwd)
exec "$root/tests/eco/standin_cases.sh" "slew split" "$root/tests/cases/slew_split" slew_split::run \
  "${SLEW_SPLIT:-$root/flow/rufiji_rtu/eco_slew_split.tcl}"
