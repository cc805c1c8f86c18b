#!/bin/bash
# Stand-in for openroad in the ECO stage's resume test (run.sh): called as
# "openroad_standin.sh -no_splash SCRIPT", it writes the files that SCRIPT writes in the real
# stage, with the call's number as content. Files in $WORK: kill_at N ends the calling session
# at call N, stop_at N makes the route of call N stop on a pin without access point.
script=$(basename "$2")
results=$RESULTS_DIR
n=$(( $(cat "$WORK/calls" 2>/dev/null || echo 0) + 1 ))
echo "$n" > "$WORK/calls"
echo "$script" >> "$WORK/sequence"
if [ "$(cat "$WORK/kill_at" 2>/dev/null)" = "$n" ]; then
  kill -9 "$PPID"
  exit 9
fi
case $script in
  repair*.tcl)
    echo "groute $n" > "$results/5_4_eco_groute.odb" ;;
  eco_route.tcl)
    if [ -e "$results/5_4_eco_droute.odb" ]; then
      if [ "$(cat "$WORK/stop_at" 2>/dev/null)" = "$n" ]; then
        echo "u_cell/A" > "$results/5_4_eco_access.txt"
        exit 1
      fi
      echo "eco $n" > "$results/5_4_eco.odb"
      cp "$results/5_4_eco.odb" "$results/5_route.odb"
    else
      echo "checkpoint $n" > "$results/5_4_eco_droute.odb"
    fi ;;
  eco_access.tcl)
    echo "moved $n" >> "$results/5_4_eco_droute.odb" ;;
  eco_report.tcl)
    echo "spef $n" > "$results/5_4_eco.spef" ;;
  *)
    echo "stand-in: unknown script $script" >&2
    exit 2 ;;
esac
