#!/bin/sh
# Slice boundary budgets of the routed top, one session for each mode and corner. It fails where
# a session fails or a slice pin lies outside its budget.
set -u

# the top's folder, the folder that holds acl_slice/views, the output and the run's name
top=${BUDGET_TOP:-build/acl_top}
build=${BUILD:-build}
out=${BUDGET_OUT:-build/budgets}
run=${BUDGET_RUN:-unnamed}
timeout=${BUDGET_TIMEOUT:-1800}
modes=${BUDGET_MODES:-func shift mbist}
slice_sdc=${BUDGET_SLICE_SDC:-constraints/acl_slice.sdc}
report=$out/budgets.txt
mkdir -p "$out"
rm -f "$report"

# SS and FF of one mode at once, two threads each
session() {
  rm -f "$out/$1_$2.txt"
  LEVEL=acl_top OUT=$top BUILD=$build THREADS=2 SDC=constraints/acl_top.sdc MODE=$1 CORNER=$2 \
    BUDGET_REPORT=$out/$1_$2.txt BUDGET_SLICE_SDC=$slice_sdc timeout "$timeout" \
    openroad -no_init -no_splash -threads 2 -exit flow/checks/boundary_budgets.tcl > "$out/$1_$2.log" 2>&1
}
for mode in $modes; do
  session "$mode" SS &
  session "$mode" FF &
  wait
done

# A session that stopped or left no complete section fails the report.
failed=0
{
  echo "boundary budgets of acl_top, run $run"
  echo "none: no timed path or no value, as at a constant pin, a cut path or a pin without a check in the view"
  echo
  for mode in $modes; do
    for corner in SS FF; do
      section=$out/${mode}_$corner.txt
      if [ -s "$section" ] && grep -q "^budgets $mode $corner: complete$" "$section"; then
        cat "$section"
      else
        echo "== $mode $corner"
        echo "FAIL session: no complete report, log $out/${mode}_$corner.log"
        tail -n 5 "$out/${mode}_$corner.log" 2>/dev/null
        failed=$((failed + 1))
      fi
      echo
    done
  done
  echo "budgets: $failed sessions failed"
} > "$report"
outside=$(awk '/^slice pins outside their budgets:/ { n += $NF } END { print n + 0 }' "$report")
echo "budgets: $outside slice pins outside their budgets" >> "$report"
echo "budgets: report in $report, $failed sessions failed, $outside slice pins outside their budgets"
[ "$failed" -eq 0 ] && [ "$outside" -eq 0 ]
