#!/usr/bin/env bash
# usage: flow/stage.sh LEVEL STAGE "INPUTS" "OUTPUTS" COMMAND [ARGS...]

# a stage is keyed on the content of its inputs, not on file dates, because
# the checkout is laid anew, and runs again only when the key has changed or an
# output is missing
set -euo pipefail

level=$1
stage=$2
inputs=$3
outputs=$4
shift 4

dir=build/$level
mkdir -p "$dir/logs" "$dir/reports"
key_file=$dir/$stage.key
log_file=$dir/logs/$stage.log

for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "$level $stage: input $file is missing" >&2
    exit 1
  fi
done

key=$(
  {
    # the thread count stays out of the key
    echo "$stage $1"
    case $1 in
      yosys) yosys -V ;;
      openroad) openroad -version 2>/dev/null | head -1 ;;
    esac
    for file in $inputs; do
      sha256sum "$file"
    done
    # settings that a first pass may give the routing stage from the
    # environment
    if [ "$stage" = route ]; then
      for knob in ROUTE_REPAIR ROUTE_ITERATIONS; do
        if [ -n "${!knob:-}" ]; then
          echo "$knob=${!knob}"
        fi
      done
    fi
  } | sha256sum | cut -d' ' -f1
)

complete=1
for file in $outputs; do
  [ -f "$file" ] || complete=0
done

if [ $complete = 1 ] && [ -f "$key_file" ] && [ "$(cat "$key_file")" = "$key" ]; then
  echo "$level $stage: up to date"
  exit 0
fi

rm -f "$key_file"
echo "$level $stage: running, log in $log_file"
start=$(date +%s)
if ! "$@" >"$log_file" 2>&1; then
  tail -30 "$log_file" >&2
  echo "$level $stage: failed after $(( $(date +%s) - start )) s" >&2
  exit 1
fi

for file in $outputs; do
  if [ ! -f "$file" ]; then
    echo "$level $stage: $file was not written" >&2
    exit 1
  fi
done

echo "$key" >"$key_file"
echo "$level $stage: done in $(( $(date +%s) - start )) s"
