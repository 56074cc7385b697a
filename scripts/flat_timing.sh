#!/usr/bin/env bash
# usage: scripts/flat_timing.sh OUT TOP SLICE TRACKER [TOP_SPEF SLICE_SPEF TRACKER_SPEF]
# a SPEF path may hold {corner}, which becomes slow or fast
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 4 ] && [ $# -ne 7 ]; then
  echo "usage: $0 OUT TOP SLICE TRACKER [TOP_SPEF SLICE_SPEF TRACKER_SPEF]" >&2
  exit 2
fi
out=$1
export FLAT_TOP_NETLIST=$2 FLAT_SLICE_NETLIST=$3 FLAT_TRACKER_NETLIST=$4
spefs=("${@:5}")
threads=${NUM_THREADS:-2}
mkdir -p "$out"

for mode in func shift; do
  for corner in slow fast; do
    run=$out/${mode}_$corner
    rm -rf "$run"
    mkdir -p "$run"
    if [ ${#spefs[@]} -eq 3 ]; then
      export FLAT_TOP_SPEF=${spefs[0]//\{corner\}/$corner}
      export FLAT_SLICE_SPEF=${spefs[1]//\{corner\}/$corner}
      export FLAT_TRACKER_SPEF=${spefs[2]//\{corner\}/$corner}
    fi
    echo "== $mode $corner"
    SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$run \
      sta -no_splash -exit -threads "$threads" flow/flat_timing.tcl >"$run/sta.log" 2>&1
    grep -E '^(Error|left out)' "$run/sta.log"
  done
done

# sta can stop on an error and still exit 0, so every run must leave its summary line,
# and any failing endpoint fails the check
status=0
missed=0
ideal=0
format='%-6s %-5s %-6s %-11s %-20s %10s %12s %8s %13s\n'
printf "\n$format" mode corner check clocks parasitics "WNS (ps)" "TNS (ps)" failing "boundary WNS"
for mode in func shift; do
  for corner in slow fast; do
    summary=$out/${mode}_$corner/summary.txt
    pattern='^mode ([a-z]+) corner ([a-z]+) check ([a-z]+) clocks ([a-z]+) parasitics (\S+) wns (\S+) tns (\S+) violations ([0-9]+) boundary_wns (\S+)$'
    if [ ! -f "$summary" ] || [ "$(wc -l <"$summary")" -ne 1 ] || [[ ! "$(cat "$summary")" =~ $pattern ]]; then
      printf '%-6s %-5s no summary, see %s\n' $mode $corner "$out/${mode}_$corner/sta.log"
      status=1
      continue
    fi
    violations=${BASH_REMATCH[8]}
    printf "$format" $mode $corner "${BASH_REMATCH[3]}" "${BASH_REMATCH[4]}" "${BASH_REMATCH[5]}" \
      "${BASH_REMATCH[6]}" "${BASH_REMATCH[7]}" $violations "${BASH_REMATCH[9]}"
    if [ "${BASH_REMATCH[4]}" = ideal ]; then
      ideal=1
    fi
    if [ "$violations" -gt 0 ]; then
      missed=$((missed + 1))
    fi
  done
done

if [ $ideal -eq 1 ]; then
  echo "ideal clocks: no clock tree is timed, and skew between the levels is left out"
fi
if [ $status -ne 0 ]; then
  echo "FAIL flat timing: a run left no summary"
elif [ $missed -gt 0 ]; then
  echo "FAIL flat timing: $missed of 4 runs have failing endpoints"
  status=1
else
  echo "flat timing: complete, every run met"
fi
exit $status
