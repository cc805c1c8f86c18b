#!/usr/bin/env bash
# usage: eco_stage.sh RESULTS_DIR COMMAND...
# The top's ECO stage after its check (flow/rufiji_rtu/eco_check.tcl): where the check found the
# routed top clean, the stage's results are the route's database and extraction as they are;
# else COMMAND runs the ECO round (flow/scripts/eco_run.tcl). Any other content of the check's
# file stops the stage.
set -euo pipefail
results=$1
shift
check=$results/5_4_eco_check.txt
[ -f "$check" ] || { echo "eco stage: no $check" >&2; exit 1; }
verdict=$(head -n 1 "$check")
case "$verdict" in
  clean)
    echo "eco stage: the routed top is clean, no ECO round"
    rm -f "$results/5_4_eco_state.txt"
    cp "$results/5_3_fillcell.odb" "$results/5_4_eco.odb"
    cp "$results/5_3_fillcell.spef" "$results/5_4_eco.spef"
    cp "$results/5_3_fillcell.odb" "$results/5_route.odb" ;;
  repair)
    sed -n '2,$s/^/eco stage: /p' "$check"
    exec "$@" ;;
  *)
    echo "eco stage: unreadable verdict '$verdict' in $check" >&2
    exit 1 ;;
esac
