#!/bin/bash
# The ECO's buffers for clock pins over the slew limit (flow/rufiji_rtu/clock_slew.tcl), on
# the cases of tests/cases/clock_slew/ (described in its README.rst), against the stand-ins of
# tests/eco/standin.tcl. CLOCK_SLEW names another copy of the script to test.
root=$(cd "$(dirname "$0")/../.." && pwd)
exec "$root/tests/eco/standin_cases.sh" "clock slew" "$root/tests/cases/clock_slew" clock_slew::run \
  "$root/flow/rufiji_rtu/eco_slew_split.tcl" "${CLOCK_SLEW:-$root/flow/rufiji_rtu/clock_slew.tcl}"
