#!/usr/bin/env bash
# Hold buffers, threshold-voltage mix and power of both levels, ahead of power and area recovery
set -u -o pipefail

# the build folder, the sign-off reports, the output and the run's name
build=${BUILD:-build}
slice_json=${RECOVERY_SLICE_REPORT:-build/signoff/acl_slice/report.json}
top_json=${RECOVERY_TOP_REPORT:-build/signoff/acl_top/report.json}
report=${RECOVERY_OUT:-build/recovery/recovery_figures.txt}
run=${RECOVERY_RUN:-unnamed}
timeout=${RECOVERY_TIMEOUT:-1800}
threads=4
slices=4
stem=${report%.txt}
mkdir -p "$(dirname "$report")"
rm -f "$report" "$stem".acl_*.txt "$stem".acl_*.txt.partial "$stem".acl_*.log

# one level at a time, so that the run never takes more than its four threads
declare -A status
for level in acl_slice acl_top; do
  LEVEL=$level OUT=$build/$level BUILD=$build THREADS=$threads RECOVERY_REPORT=$stem.$level.txt \
    timeout "$timeout" openroad -no_init -no_splash -threads $threads -exit flow/checks/recovery_figures.tcl \
    > "$stem.$level.log" 2>&1
  status[$level]=$?
done

# power figure NAME of a sign-off report in mW, or nothing
figure() {
  jq -e ".checks.power.figures.$2.value | numbers" "$1" 2>/dev/null
}

failed=0
declare -A cells
{
  echo "recovery figures, run $run"
  echo "databases in $build, sign-off reports $slice_json and $top_json"
  echo

  # A session that stopped or left no complete section fails the report.
  for level in acl_slice acl_top; do
    section=$stem.$level.txt
    if [ "${status[$level]}" -eq 0 ] && [ -s "$section" ] && grep -q "^recovery $level: complete$" "$section"; then
      cat "$section"
    else
      echo "== $level"
      echo "FAIL session: exit status ${status[$level]}, no complete section, log $stem.$level.log"
      tail -n 5 "$stem.$level.log" 2>/dev/null
      echo
      failed=$((failed + 1))
    fi
  done

  echo "== power"
  echo "sign-off's power in mW, and cells = power_mw - macro_power_mw"
  for level in acl_slice acl_top; do
    json=$slice_json
    [ "$level" = acl_top ] && json=$top_json
    echo "$level: $(jq -r '.checks.power.items[]? | select(.name == "total") | .text' "$json" 2>/dev/null)"
  done
  printf "%-9s  %8s  %16s  %14s  %8s\n" level power_mw leakage_power_mw macro_power_mw cells
  for level in acl_slice acl_top; do
    json=$slice_json
    [ "$level" = acl_top ] && json=$top_json
    values=()
    if [ ! -s "$json" ]; then
      echo "FAIL $level: no sign-off report $json"
      failed=$((failed + 1))
      continue
    fi
    for name in power_mw leakage_power_mw macro_power_mw; do
      if value=$(figure "$json" "$name"); then
        values+=("$value")
      else
        echo "FAIL $level: no $name in $json"
        failed=$((failed + 1))
      fi
    done
    if [ "${#values[@]}" -eq 3 ]; then
      cells[$level]=$(awk -v power="${values[0]}" -v macros="${values[2]}" 'BEGIN { printf "%.3f", power - macros }')
      printf "%-9s  %8.3f  %16.3f  %14.3f  %8s\n" "$level" "${values[@]}" "${cells[$level]}"
    fi
  done
  echo
  echo "The top's macro_power_mw holds each of the $slices slices at its own run's power and the eight search"
  echo "macros, so its cells figure is the top's own standard cells alone. Its leakage_power_mw leaves the"
  echo "slices out. Every leakage figure includes the SRAM macros' own Liberty leakage."
  if [ -n "${cells[acl_slice]:-}" ] && [ -n "${cells[acl_top]:-}" ]; then
    awk -v slice="${cells[acl_slice]}" -v top="${cells[acl_top]}" -v slices="$slices" \
      'BEGIN { printf "standard cells of the whole design: %.3f + %d x %.3f = %.3f mW\n", top, slices, slice, top + slices * slice }'
  fi
  echo
  echo "recovery: $failed failures"
} > "$report"

echo "recovery: report in $report, $failed failures"
[ "$failed" -eq 0 ]
