#!/usr/bin/env bash
# usage: scripts/check_abutted_ports.sh TOP_ODB PARTITION_ODB...
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
  echo "usage: $0 TOP_ODB PARTITION_ODB..." >&2
  exit 2
fi
for input in "$@"; do
  if [ ! -r "$input" ] || [ ! -s "$input" ]; then
    echo "FAIL input $input: cannot read"
    exit 1
  fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
top=$1
shift

export ABUT_PARTITIONS=""
index=0
for partition in "$@"; do
  index=$((index + 1))
  summary=$work/partition$index.txt
  ABUT_MODE=partition ABUT_DB=$partition ABUT_OUT=$summary \
    openroad -no_init -no_splash -threads 1 -exit scripts/check_abutted_ports.tcl >"$summary.log" 2>&1
  if [ "$(tail -n 1 "$summary" 2>/dev/null)" != end ]; then
    grep -v '^\[INFO' "$summary.log"
    echo "FAIL input $partition: the partition pass stopped before its end"
    exit 1
  fi
  ABUT_PARTITIONS="$ABUT_PARTITIONS $summary"
done

# openroad can stop on a Tcl error without a failing status, so the summary
# line decides
ABUT_MODE=top ABUT_DB=$top openroad -no_init -no_splash -threads 1 -exit scripts/check_abutted_ports.tcl 2>&1 \
  | grep -v '^\[INFO' | tee "$work/top.log"
line=$(grep '^abutted ports ' "$work/top.log")
case $line in
  "") echo "FAIL input $top: the top pass stopped before its summary" ;;
  *": 0 checked"*) echo "FAIL input $top: no port meets a partition pin alone" ;;
  *" checked, 0 failed "*) exit 0 ;;
esac
exit 1
