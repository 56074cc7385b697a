#!/usr/bin/env bash
# usage: scripts/check_floorplan.sh LEVEL LAYOUT (a placed .odb, or a .def)
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 LEVEL LAYOUT" >&2
  exit 2
fi
export LEVEL=$1
export LAYOUT=$2
if [ ! -f "$LAYOUT" ]; then
  echo "FAIL $LEVEL: $LAYOUT does not exist"
  exit 1
fi

# openroad can stop on a Tcl error without a failing status, so the summary
# line is required as well
log=$(mktemp)
openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee "$log"
status=${PIPESTATUS[0]}
if ! grep -q "^floorplan targets $LEVEL: " "$log"; then
  echo "FAIL $LEVEL: the floorplan check stopped before its summary"
  status=1
fi
rm -f "$log"
exit "$status"
