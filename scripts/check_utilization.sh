#!/usr/bin/env bash
# usage: scripts/check_utilization.sh LEVEL LAYOUT (a final .odb, or a .def)
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 LEVEL LAYOUT" >&2
  exit 2
fi
export LEVEL=$1
export LAYOUT=$(realpath -ms -- "$2")
cd "$(dirname "$0")/.."
if [ ! -f "$LAYOUT" ]; then
  echo "FAIL utilization/$LEVEL: $LAYOUT does not exist"
  exit 1
fi
if [ ! -f "flow/$LEVEL/settings.tcl" ]; then
  echo "FAIL utilization/$LEVEL: no such level"
  exit 1
fi

# openroad can stop on a Tcl error with a zero status, so the verdict line is
# required as well
log=$(mktemp)
openroad -no_init -no_splash -threads 1 -exit scripts/check_utilization.tcl 2>&1 | grep -v '^\[INFO' | tee "$log"
if grep -q "^PASS utilization/$LEVEL\$" "$log"; then
  status=0
elif grep -q "^FAIL utilization/$LEVEL: " "$log"; then
  status=1
else
  echo "FAIL utilization/$LEVEL: the check stopped before its verdict"
  status=1
fi
rm -f "$log"
exit "$status"
