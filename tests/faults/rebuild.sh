#!/bin/sh
# usage: tests/faults/rebuild.sh LEVEL STAGE...   (for example rtu_slice do-floorplan)
set -e
level=$1
shift
root=$(pwd)
make -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$root/build/$level" NUM_CORES=4 "$@"
