#!/usr/bin/env bash
# usage: run_stage.sh STAMP OUTPUT "INPUT..." -- COMMAND...
# reruns COMMAND only when the content of the inputs differs from the last successful run
set -euo pipefail

stamp=$1
output=$2
inputs=$3
shift 3
[ "$1" = "--" ] && shift

# The command names the checkout's own path (DESIGN_CONFIG, WORK_HOME), which is taken out, so
# that a build folder made in one checkout serves another checkout of the same content.
command="$*"
command=${command//$(pwd)/.}
digest=$( { for path in $inputs; do
              if [ -d "$path" ]; then
                find "$path" -type f -print0 | sort -z | xargs -0 sha256sum
              elif [ -e "$path" ]; then
                sha256sum "$path"
              else
                echo "missing $path"
              fi
            done; echo "$command"; } | sha256sum | cut -d' ' -f1 )

if [ -e "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "up to date: $output"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
# a stage that keeps its own state between runs (flow/scripts/eco_run.tcl) resumes only under
# the same digest
STAGE_DIGEST=$digest "$@"
[ -e "$output" ] || { echo "stage did not produce $output" >&2; exit 1; }
echo "$digest" > "$stamp"
