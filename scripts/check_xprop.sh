#!/usr/bin/env bash
# usage: scripts/check_xprop.sh [MODULE_FILE...]
# a module file stands in for the rtl/ file of the module that it defines;
# outputs go to $OUT (default build/checks/xprop)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
replacements=()
for file in "$@"; do
  replacements+=("$(realpath -ms -- "$file")")
done
out=$(realpath -ms -- "${OUT:-$root/build/checks/xprop}")
cd "$root"

fail() {
  echo "FAIL xprop: $1"
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

sources=(rtl/*.sv)
for file in "${replacements[@]}"; do
  [ -f "$file" ] || fail "$file does not exist"
  modules=$(sed -n 's/^module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$file")
  [ -n "$modules" ] || fail "$file defines no module"
  for module in $modules; do
    [ -f "rtl/$module.sv" ] || fail "$file defines $module, which has no file in rtl/"
    sources=("${sources[@]/#rtl\/$module.sv/$file}")
    echo "rtl/$module.sv replaced by $file"
  done
done
mkdir -p "$out"

# Icarus cannot elaborate the RTL's whole-array copies, so Yosys turns the RTL
# into plain Verilog first. Only proc runs, which keeps every register without
# an initial value, but an if on an unknown condition becomes a multiplexer and
# is more pessimistic than in the RTL.
models="--blackboxed-module fakeram7_64x256 --blackboxed-module fakeram_256x128 --blackboxed-module fakeregfile_128x64"
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "read_slang --top kohatu_psu $models tb/models/*.sv ${sources[*]}; \
  hierarchy -check -top kohatu_psu; proc; opt_clean; write_verilog -noattr $out/kohatu_psu_rtl.v" \
  >/dev/null 2>&1 || fail "yosys stopped, see $out/yosys.log"

iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb "$out/kohatu_psu_rtl.v" tb/models/*.sv tb/xprop_tb.sv \
  >"$out/iverilog.log" 2>&1 || fail "iverilog stopped, see $out/iverilog.log"
timeout 1800 vvp -n "$out/xprop.vvp" >"$out/xprop.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation timed out, see $out/xprop.log"

grep -E ' known$| X or Z in |^checked |^rtl/' "$out/xprop.log"
verdict=$(grep -E '^XPROP (PASS|FAIL)' "$out/xprop.log" | tail -1)
case $verdict in
  "XPROP PASS") echo "PASS xprop" ;;
  "XPROP FAIL"*) fail "${verdict#XPROP FAIL } (see $out/xprop.log)" ;;
  *) fail "the simulation ended with no verdict, status $status (see $out/xprop.log)" ;;
esac
