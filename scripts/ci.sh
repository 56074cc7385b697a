#!/usr/bin/env bash
# every step runs, so that one landing shows all its failures; the exit status
# is non-zero if any step failed or could not run
set -u
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-4}
levels="psu_slice psu_tracker kohatu_psu"
logs=build/ci
mkdir -p $logs

passed=0
failed=0
failures=""

record() {
  local name=$1
  local status=$2
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "== $name: passed"
  else
    failed=$((failed + 1))
    failures="$failures|$name"
    echo "== $name: FAILED"
  fi
}

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "== $name"
  "$@"
  local status=$?
  echo "== $name took $(( $(date +%s) - start )) s"
  record "$name" $status
}

# the floorplan check must refuse a layout with misplaced pins and unmirrored
# macros, and refuse it for those reasons rather than by stopping early
bad_floorplan_fails() {
  local log=$logs/floorplan_bad_slice.log
  if scripts/check_floorplan.sh psu_slice tests/cases/floorplan_bad_slice.def >$log 2>&1; then
    cat $log
    echo "the floorplan check passed tests/cases/floorplan_bad_slice.def"
    return 1
  fi
  cat $log
  grep -q '^FAIL pin_sides: ' $log &&
    grep -q '^FAIL macro_mirroring: ' $log &&
    grep -q '^floorplan targets psu_slice: ' $log
}

# each own check must refuse its bad input with a verdict of its own, rather
# than by stopping early
refuses() {
  local name=$1
  local verdict=$2
  shift 2
  local log=$logs/bad_$name.log
  if "$@" >$log 2>&1; then
    cat $log
    echo "$name passed its bad input"
    return 1
  fi
  if ! grep -q -- "$verdict" $log; then
    cat $log
    echo "$name stopped without the verdict '$verdict'"
    return 1
  fi
  echo "$name refused its bad input: $(grep -m1 -- "$verdict" $log)"
}

bad_inputs_fail() {
  local status=0
  refuses utilization "FAIL utilization/psu_slice: " \
    scripts/check_utilization.sh psu_slice tests/cases/util_crowded_slice.def || status=1
  refuses slvt "FAIL slvt/psu_tracker: " \
    scripts/check_slvt.py psu_tracker tests/cases/slvt_heavy_tracker.v || status=1
  refuses ir_split "FAIL ir_split: " \
    scripts/check_ir_split.py tests/cases/ir_split_kohatu_psu.json tests/cases/ir_split_psu_slice.json \
    tests/cases/ir_split_psu_tracker.json || status=1
  refuses ir_split_top_pins "FAIL ir_split: VSS drops 2.050 % at u_slice1" \
    scripts/check_ir_split.py --top-pins tests/cases/ir_split_top_pins.txt tests/cases/ir_split_kohatu_psu.json \
    tests/cases/ir_split_psu_slice.json tests/cases/ir_split_psu_tracker.json || status=1
  refuses latency "FAIL latency: " \
    scripts/check_latency.sh tests/cases/latency_slow_store.log || status=1
  refuses xprop "FAIL xprop" \
    env OUT=$logs/xprop_bad scripts/check_xprop.sh tests/cases/xprop_egress_credit_no_reset.sv || status=1
  refuses port_skew "port skew FAIL: " \
    env FLAT_SDC=tests/cases/skew_clock.sdc FLAT_TOP_MODULE=skew_top scripts/check_port_skew.sh \
    $logs/skew_bad tests/cases/skew_top_late.v tests/cases/skew_slice.v tests/cases/skew_tracker.v || status=1
  # din has no input delay in the case's constraints, so launch_reg misses hold at FF
  refuses flat_timing "FAIL flat timing: 2 of 4 runs have failing endpoints" \
    env FLAT_SDC=tests/cases/skew_clock.sdc FLAT_TOP_MODULE=skew_top NUM_THREADS=1 scripts/flat_timing.sh \
    $logs/flat_bad tests/cases/skew_top.v tests/cases/skew_slice.v tests/cases/skew_tracker.v || status=1
  # one VDD rail fed 17 um from its end and one that no via joins
  refuses rail_ends "FAIL rail_ends: VDD 2 rails, worst end 16.96 um" \
    env TARGETS=tests/cases/rails_targets.tsv scripts/check_floorplan.sh psu_tracker \
    tests/cases/rails_far_feed_tracker.def || status=1
  local cases=$logs/abut_cases
  mkdir -p $cases
  for case in abut_part abut_part_nand abut_top abut_top_shifted; do
    ABUT_CASE=$case ABUT_CASE_OUT=$cases openroad -no_splash -no_init -threads 1 -exit \
      tests/cases/abut_cases.tcl >$cases/$case.log 2>&1 || status=1
  done
  refuses abutted_pin "FAIL port in_a: top pin" \
    scripts/check_abutted_ports.sh $cases/abut_top_shifted.odb $cases/abut_part.odb || status=1
  refuses abutted_logic "FAIL port in_a: load" \
    scripts/check_abutted_ports.sh $cases/abut_top.odb $cases/abut_part_nand.odb || status=1
  return $status
}

# benches and mutants on the RTL, beside the flow
declare -A bench_jobs
for level in $levels; do
  signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j 3 >$logs/$level.bench.log 2>&1 &
  bench_jobs[$level]=$!
done

# the slice through global placement, the tracker and the top through synthesis
step "flow" make -k -j 3 NUM_THREADS=$threads psu_slice-place psu_tracker-synth kohatu_psu-synth

for level in $levels; do
  wait ${bench_jobs[$level]}
  status=$?
  echo "== $level bench"
  cat $logs/$level.bench.log
  record "$level bench" $status
done

# constraints and taps before routing
step "psu_slice early" signoff run signoff/psu_slice.toml --early build/psu_slice/4_place.odb
step "psu_tracker early" signoff run signoff/psu_tracker.toml --early build/psu_tracker/1_synth.v
step "kohatu_psu early" signoff run signoff/kohatu_psu.toml --early build/kohatu_psu/1_synth.v

# floorplan and scan targets
step "psu_slice floorplan" scripts/check_floorplan.sh psu_slice build/psu_slice/4_place.odb
step "floorplan check on a bad layout" bad_floorplan_fails

# own checks on what CI builds
step "psu_slice utilization" scripts/check_utilization.sh psu_slice build/psu_slice/4_place.odb
step "psu_slice SLVT share" scripts/check_slvt.py psu_slice build/psu_slice/4_place.odb
step "bench latencies" env OUT=$logs/latency scripts/check_latency.sh
step "unknowns after reset" env OUT=$logs/xprop scripts/check_xprop.sh

# and each of them on its bad input
step "own checks on bad inputs" bad_inputs_fail

if [ $failed -gt 0 ]; then
  echo "failed steps:${failures//|/$'\n  '}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
