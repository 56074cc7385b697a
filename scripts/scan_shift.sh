#!/usr/bin/env bash
# usage: [SCAN_REPORT=file] [SCAN_WORK=folder] [SCAN_JOBS=n] scripts/scan_shift.sh LEVEL NETLIST...
# where the level's own netlist comes first and the partitions' follow it
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/scan_shift.sh LEVEL NETLIST..."
level=$1
shift
report=${SCAN_REPORT:-build/$level/reports/scan_chains.txt}
work=${SCAN_WORK:-build/$level/scan_shift}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

command -v iverilog >/dev/null || fail "iverilog is not installed"
[ -f "$report" ] || fail "no scan report $report"
for netlist in "$@"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
models=$(ls $kit/asap7sc7p5t_*_RVT_*.v $kit/empty.v 2>/dev/null) || fail "no cell models in $kit"
mkdir -p $work/cells

# chain table of the report
awk '$1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ {
  if (NF != 8 || $3 !~ /^[0-9]+$/ || ($4 != "odd" && $4 != "even")) { print "unparsed line: " $0 > "/dev/stderr"; exit 1 }
  print $1, $2, ($4 == "odd")
}' "$report" > $work/chains.txt || fail "$report does not parse"
chains=$(wc -l < $work/chains.txt)
[ "$chains" -gt 0 ] || fail "$report lists no chains"
own=$(awk '$1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ { total += $3 } END { print total }' "$report")

# the level's own netlist against the report
awk -v level="$level" '$1 == "module" && $2 == level { found = 1 } END { exit !found }' "$1" ||
  fail "$1 does not define $level"
width=$(awk -v level="$level" '
  $1 == "module" { inside = ($2 == level) }
  inside && $1 == "input" && $NF == "scan_in;" { if ($2 ~ /^\[/) { split($2, range, /[\[:]/); print range[2] + 1 } else print 1; exit }
' "$1")
[ "$width" = "$chains" ] || fail "$level has ${width:-no} scan inputs, the report lists $chains chains"
flops=$(awk -v level="$level" '$1 == "module" { inside = ($2 == level) } inside && $1 ~ /^SDFH/' "$1" | wc -l)
[ "$own" = "$flops" ] || fail "$level holds $flops scan flops, the report stitches $own"
hclk=""
if awk -v level="$level" '$1 == "module" { inside = ($2 == level) } inside && $0 ~ /^ *input hclk;/ { found = 1 } END { exit !found }' "$1"; then
  hclk=-DSCAN_HCLK
fi

# the kit models come in RVT only, so each flavour gets a renamed copy, and
# the flop outputs are delayed by one time step, because in zero-delay
# simulation a flop behind a clock gate or buffer could otherwise sample its
# neighbour's new value
awk '/^primitive/ { keep = 1 } keep { print } /^endprimitive/ { keep = 0 }' \
  $kit/asap7sc7p5t_INVBUF_RVT_*.v > $work/cells/primitives.v
for model in $models; do
  for flavour in L R SL; do
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $model |
      sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/buf \((QN?), (int_fwire_IQN?)\)/buf #0.01 (\1, \2)/' \
      > $work/cells/$(basename $model .v)_$flavour.v
  done
done

iverilog -g2012 -s scan_shift_tb -DSCAN_DUT=$level -DSCAN_CHAINS=$chains $hclk \
  -o $work/scan_shift.vvp tb/scan_shift_tb.sv $work/cells/*.v tb/models/*.sv "$@" \
  > $work/build.log 2>&1 || { grep -v "sorry: ifnone" $work/build.log | head -20 || true; fail "the netlists do not compile"; }
status=0
jobs=${SCAN_JOBS:-1}
if [ "$jobs" -le 1 ]; then
  vvp -n $work/scan_shift.vvp +chains=$work/chains.txt > $work/scan_shift.log 2>&1 || status=$?
  grep -E '^chain |^SCAN |^no |^cannot ' $work/scan_shift.log || true
  if [ $status -ne 0 ] || [ "$(grep '^SCAN ' $work/scan_shift.log | tail -n 1)" != "SCAN PASS" ]; then
    grep -q '^SCAN FAIL' $work/scan_shift.log || echo "SCAN FAIL"
    exit 1
  fi
else
  # one process a chain, SCAN_JOBS at a time: each shifts its own chain and
  # holds the others' inputs low, and every one of them must pass
  rm -f $work/scan_shift_*.log
  seq 0 $((chains - 1)) | xargs -P "$jobs" -I{} sh -c \
    "vvp -n $work/scan_shift.vvp +chains=$work/chains.txt +only={} > $work/scan_shift_{}.log 2>&1" || status=1
  for k in $(seq 0 $((chains - 1))); do
    log=$work/scan_shift_$k.log
    grep -E '^chain |^no |^cannot ' $log || echo "chain $k: no result"
    [ "$(grep '^SCAN ' $log | tail -n 1)" = "SCAN PASS" ] || status=1
  done
  if [ $status -ne 0 ]; then
    echo "SCAN FAIL"
    exit 1
  fi
  echo "SCAN PASS"
fi
