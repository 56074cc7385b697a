#!/usr/bin/env bash
# usage: scripts/check_port_skew.sh OUT TOP SLICE TRACKER [TOP_SPEF SLICE_SPEF TRACKER_SPEF]
# a SPEF path may hold {corner}, which becomes FLAT_CORNER (slow unless set)
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 4 ] && [ $# -ne 7 ]; then
  echo "usage: $0 OUT TOP SLICE TRACKER [TOP_SPEF SLICE_SPEF TRACKER_SPEF]" >&2
  exit 2
fi
out=$1
export FLAT_TOP_NETLIST=$2 FLAT_SLICE_NETLIST=$3 FLAT_TRACKER_NETLIST=$4
export FLAT_CORNER=${FLAT_CORNER:-slow}
export FLAT_CLOCKS=propagated
export FLAT_REPORTS=$out
if [ $# -eq 7 ]; then
  export FLAT_TOP_SPEF=${5//\{corner\}/$FLAT_CORNER}
  export FLAT_SLICE_SPEF=${6//\{corner\}/$FLAT_CORNER}
  export FLAT_TRACKER_SPEF=${7//\{corner\}/$FLAT_CORNER}
fi
rm -rf "$out"
mkdir -p "$out"

sta -no_splash -exit -threads "${NUM_THREADS:-2}" scripts/check_port_skew.tcl >"$out/sta.log" 2>&1
grep -E '^(Error|left out)' "$out/sta.log"

# sta can stop on an error and still exit 0, so the summary line decides
summary=$(grep '^port skew ' "$out/port_skew.txt" 2>/dev/null)
if [ -z "$summary" ]; then
  echo "port skew FAIL: the check stopped before its summary, see $out/sta.log"
  exit 1
fi
grep -E ' (FAIL|no register)$' "$out/port_skew.txt"
echo "$summary"
[[ $summary == "port skew PASS:"* ]]
