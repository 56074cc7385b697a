#!/usr/bin/env bash
# usage: [IR_TOP_PINS=log] scripts/check_implementation.sh [LEVEL...] (default: every level)
# layouts are read from $BUILD/LEVEL/$STAGE.odb (default build/LEVEL/6_final.odb)
# and sign-off's results from build/signoff/LEVEL/report.json
set -u
cd "$(dirname "$0")/.."

top=kohatu_psu
partitions="psu_slice psu_tracker"
build=${BUILD:-build}
stage=${STAGE:-6_final}
out_base=${OUT_BASE:-build/checks}
levels=${*:-"$partitions $top"}

passed=0
failed=0
failures=""

check() {
  local name=$1
  shift
  echo "== $name"
  "$@"
  if [ $? -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

for level in $levels; do
  case " $partitions $top " in
    *" $level "*) ;;
    *)
      echo "== $level"
      echo "FAIL $level: not a level of $top"
      failed=$((failed + 1))
      failures="$failures $level"
      continue
      ;;
  esac
  check "utilization/$level" scripts/check_utilization.sh "$level" "$build/$level/$stage.odb"
  check "slvt/$level" scripts/check_slvt.py "$level" "$build/$level/$stage.odb"
done

# the IR split, the latency and the unknowns after reset concern the whole
# block, so they run with the top
case " $levels " in
  *" $top "*)
    # IR_TOP_PINS names the own drop check's output, which gives the top's
    # drop at each partition's pins in place of sign-off's lumped figure
    check ir_split scripts/check_ir_split.py ${IR_TOP_PINS:+--top-pins "$IR_TOP_PINS"} build/signoff/$top/report.json \
      $(for partition in $partitions; do echo build/signoff/$partition/report.json; done)
    check latency env OUT="$out_base/latency" scripts/check_latency.sh
    check xprop env OUT="$out_base/xprop" scripts/check_xprop.sh
    ;;
  *)
    echo "== ir_split, latency and xprop are not run, because they need $top among the levels"
    ;;
esac

if [ $failed -gt 0 ]; then
  echo "failed:$failures"
fi
echo "implementation checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
