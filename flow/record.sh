#!/bin/sh
# Appends one run to runs/runs.csv from a stage's metrics: record.sh RUN LEVEL STAGE NOTE
set -eu
run=$1
level=$2
stage=$3
note=$4
metrics=build/$level/reports/$stage.metrics
[ -f "$metrics" ] || { echo "record: no $metrics" >&2; exit 1; }
value() {
  awk -v name="$1" '$1 == name { print $2; found = 1 } END { if (!found) print "-" }' "$metrics"
}
table=runs/runs.csv
[ -f "$table" ] || echo "run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note" > "$table"
commit=$(git rev-parse --short HEAD 2>/dev/null || echo -)
printf '%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,"%s"\n' "$run" "$(date +%Y-%m-%d)" "$commit" "$level" "$stage" \
  "$(value wns_ps)" "$(value tns_ps)" "$(value hold_ps)" "$(value overflow)" "$(value drc)" \
  "$(value area_um2)" "$note" >> "$table"
tail -1 "$table"
