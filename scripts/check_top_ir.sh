#!/usr/bin/env bash
# usage: [IR_WORK=folder] scripts/check_top_ir.sh TOP_ODB TOP_POWER_TABLE PARTITION_REPORT...
# where the power table is the top's sign-off power/instances.tsv and each
# partition report is that partition's sign-off report.json
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "$1"
  echo "top drop kohatu_psu: FAIL"
  exit 1
}

[ $# -ge 3 ] || fail "usage: scripts/check_top_ir.sh TOP_ODB TOP_POWER_TABLE PARTITION_REPORT..."
odb=$1
power=$2
shift 2
for file in "$odb" "$power" "$@"; do
  [ -f "$file" ] || fail "no file $file"
done
command -v openroad >/dev/null || fail "openroad is not installed"

limit=$(awk -F= '$1 ~ /^ir_drop_pct *$/ { gsub(/ /, "", $2); print $2 }' signoff/kohatu_psu.limits.toml)
[ -n "$limit" ] || fail "signoff/kohatu_psu.limits.toml gives no ir_drop_pct"

partitions=""
for report in "$@"; do
  entry=$(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
power = report.get("figures", {}).get("power_mw")
if not isinstance(power, (int, float)) or power <= 0:
    sys.exit("no power_mw figure in " + sys.argv[1])
print("%s=%r" % (report["name"], power))
' "$report") || fail "cannot read the partition power in $report"
  partitions="$partitions $entry"
done

work=${IR_WORK:-build/kohatu_psu/ir_spread}
mkdir -p "$work"
log=$work/check_top_ir.log
export TOP_ODB=$odb TOP_POWER=$power PARTITION_POWER="${partitions# }" LIMIT_PCT=$limit OUT=$work
STEP=spread openroad -no_splash -no_init -threads 4 -exit scripts/check_top_ir.tcl >"$log" 2>&1 &&
  STEP=solve openroad -no_splash -no_init -threads 4 -exit scripts/check_top_ir.tcl >>"$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |sinks|takes|^top drop|with power|^pins of' "$log"
if [ $status -ne 0 ] || ! grep -q '^top drop kohatu_psu: 2 passed, 0 failed' "$log"; then
  grep -E 'Error|ERROR' "$log" | head -5
  echo "top drop kohatu_psu: FAIL"
  exit 1
fi
