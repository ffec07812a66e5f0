#!/bin/sh
# Hold slack of one level under each stage's parasitics: hold_margins.sh LEVEL MODE...
set -u

level=${1:?level: acl_slice or acl_top}
shift
modes=${*:-func shift}
build=${BUILD:-build}
out=${HOLD_OUT:-$build/hold_margins}
threads=${THREADS:-4}
sdc=${SDC:-constraints/$level.sdc}
timeout=${HOLD_TIMEOUT:-3600}
mkdir -p "$out"

# session CHECK MODE: one OpenROAD session, its report and log named after level, mode and check
session() {
  name=${level}_$2_$1
  rm -f "$out/$name.txt" "$out/$name.txt.partial"
  begin=$(date +%s)
  LEVEL=$level OUT=$build/$level BUILD=$build THREADS=$threads SDC=$sdc \
    MODE=$2 HOLD_CHECK=$1 HOLD_REPORT=$out/$name.txt timeout "$timeout" \
    openroad -no_init -no_splash -threads "$threads" -exit flow/checks/hold_margins.tcl \
    > "$out/$name.log" 2>&1
  status=$?
  echo "$name: exit status $status after $(($(date +%s) - begin)) s" >> "$out/$name.log"
}

# The scan split runs in shift only, and two sessions run at once.
sessions=
for mode in $modes; do
  sessions="$sessions margins:$mode"
  if [ "$mode" = shift ]; then
    sessions="$sessions scan:$mode"
  fi
done
running=0
for entry in $sessions; do
  session "${entry%%:*}" "${entry#*:}" &
  running=$((running + 1))
  if [ "$running" -eq 2 ]; then
    wait
    running=0
  fi
done
wait

# A session that stopped or left no complete report fails.
failed=0
for entry in $sessions; do
  name=${level}_${entry#*:}_${entry%%:*}
  if grep -q "^hold margins $level ${entry#*:} ${entry%%:*}: complete$" "$out/$name.txt" 2>/dev/null; then
    echo "PASS $name: $(tail -n 1 "$out/$name.log")"
  else
    echo "FAIL $name: no complete report, log $out/$name.log"
    tail -n 5 "$out/$name.log"
    failed=$((failed + 1))
  fi
done
echo "hold margins $level: $failed sessions failed"
[ "$failed" -eq 0 ]
