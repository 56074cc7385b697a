#!/usr/bin/env bash
# usage: scripts/check_latency.sh [LOG]
# with no log, the top bench is built in $OUT (default build/checks/latency)
# and run with +test=latency
set -uo pipefail

store_limit=14
signal_limit=13
threads=${NUM_THREADS:-2}

if [ $# -gt 1 ]; then
  echo "usage: $0 [LOG]" >&2
  exit 2
fi
if [ $# -eq 1 ]; then
  log=$(realpath -ms -- "$1")
fi
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -ms -- "${OUT:-$root/build/checks/latency}")
cd "$root"

fail() {
  echo "FAIL latency: $1"
  exit 1
}

# bench build as sign-off makes it, with Verilator, because Icarus cannot read
# the bench's unpacked structs
if [ $# -eq 0 ]; then
  for tool in verilator make; do
    command -v $tool >/dev/null || fail "$tool is not installed"
  done
  mkdir -p "$out"
  log=$out/latency.log
  rm -f "$log"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
    --prefix Vbench --top-module kohatu_psu_tb -o bench --x-initial unique --x-assign unique \
    -Irtl -Itb -Imodel tb/models/*.sv rtl/*.sv model/psu_model.sv tb/kohatu_psu_tb.sv \
    >"$out/build.log" 2>&1 || fail "verilator stopped, see $out/build.log"
  make -s -C "$out/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >>"$out/build.log" 2>&1 ||
    fail "the bench did not compile, see $out/build.log"
  timeout 600 "$out/obj/bench" +verilator+seed+1 +test=latency +period_ns=0.8889 >"$log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "the latency run timed out, see $log"
fi
[ -f "$log" ] || fail "$log does not exist"

verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
echo "bench ${verdict:-gave no verdict}"

failures=()
figure() {
  local name=$1
  local limit=$2
  local value
  value=$(awk -v name="$name" '$1 == "FIGURE" && $2 == name { print $3 }' "$log" | sort -n | tail -1)
  if [ -z "$value" ]; then
    echo "$name missing"
    failures+=("no FIGURE $name")
  elif ! [[ $value =~ ^[0-9]+$ ]]; then
    echo "$name $value"
    failures+=("FIGURE $name is not a count")
  else
    echo "$name $value (limit $limit)"
    [ "$value" -le "$limit" ] || failures+=("$name is $value, above $limit")
  fi
}
figure store_latency_cycles $store_limit
figure signal_latency_cycles $signal_limit

[ "$verdict" = "BENCH PASS" ] || failures+=("the latency run did not pass")
if [ ${#failures[@]} -gt 0 ]; then
  reasons=$(printf '%s, ' "${failures[@]}")
  fail "${reasons%, } (see $log)"
fi
echo "PASS latency"
