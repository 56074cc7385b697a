#!/usr/bin/env bash
# usage: scripts/bus_plan.sh DATABASE [BOUNDARY_PIN_REPORT [RUN]]
# the report is boundary_pins.txt of a flat timing run, and RUN names the run
# that wrote the database
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 3 ]; then
  echo "usage: $0 DATABASE [BOUNDARY_PIN_REPORT [RUN]]" >&2
  exit 2
fi
export BUS_PLAN_DB=$1
export BUS_PLAN_SLACK=${2:-}
export BUS_PLAN_RUN=${3:+ (run $3)}
export BUS_PLAN_OUT=${BUS_PLAN_OUT:-doc/bus_plan.rst}
for input in "$BUS_PLAN_DB" $BUS_PLAN_SLACK; do
  if [ ! -r "$input" ]; then
    echo "bus plan: cannot read $input"
    exit 1
  fi
done

# the table is written to a scratch file first, so a failed run leaves the old one
final=$BUS_PLAN_OUT
export BUS_PLAN_OUT=$(mktemp)
log=$(mktemp)
openroad -no_init -no_splash -threads 1 -exit scripts/bus_plan.tcl >"$log" 2>&1
status=$?
grep -v '^\[INFO' "$log"
if [ $status -ne 0 ] || ! grep -q '^bus plan: [0-9]* segments written' "$log"; then
  echo "bus plan: the generator stopped before its table"
  rm -f "$BUS_PLAN_OUT" "$log"
  exit 1
fi
mv "$BUS_PLAN_OUT" "$final"
chmod 644 "$final"
rm -f "$log"
echo "bus plan: $final"
