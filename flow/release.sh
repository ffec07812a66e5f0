#!/usr/bin/env bash
# Release run: every level from the checkout to GDS and views, the sign-off command on each level,
# and the project's checks on the routed design. Steps that do not depend on each other run side
# by side; each writes its own log under BUILD/release/, and the run fails at the end if any step
# failed. Called by 'make signoff' with MAKE and BUILD set; SIGNOFF_ARGS, if set, goes to each
# sign-off run (--record after a change that moves the recorded figures).
#   slice views ─┬─ slice sign-off ───────────────────────────────┐
#                └─ top final ─┬─ top sign-off (after the slice's sign-off) ─ flat timing
#                              ├─ top views
#                              ├─ scan simulation of the routed netlists
#                              └─ floorplan, scan and SLVT targets, slice budgets
#   four-state simulation (RTL) and the gate-level reset race simulation of the APB side run beside
#   all of them. Nothing after the top's final stage
#   reads the top's hand-off views, so they are written beside the checks.
set -u
: "${MAKE:?}" "${BUILD:?}"
signoff_args=${SIGNOFF_ARGS:-}
logs=$BUILD/release
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.status

# step NAME COMMAND...: run one step, log it, record its status; later steps still run
step() {
  local name=$1; shift
  echo "release: $name started $(date -u +%H:%M:%S)"
  if "$@" >"$logs/$name.log" 2>&1; then
    echo 0 >"$logs/$name.status"; echo "release: $name passed $(date -u +%H:%M:%S)"
  else
    echo 1 >"$logs/$name.status"; echo "release: $name FAILED $(date -u +%H:%M:%S) (log $logs/$name.log)"
    tail -15 "$logs/$name.log" | sed "s/^/  $name: /"
  fi
}
ok() { [ "$(cat "$logs/$1.status" 2>/dev/null)" = 0 ]; }
mk() { $MAKE --no-print-directory "$@"; }

( step check-four-state mk check-four-state; step check-four-state-fails mk check-four-state-fails
  step check-reset-race mk check-reset-race; step check-reset-race-fails mk check-reset-race-fails ) &
four=$!

step slice-views mk slice-views
( step slice-signoff signoff run signoff/acl_slice.toml $signoff_args ) &
slice_so=$!
if ok slice-views; then
  step top-final mk top-final
else
  echo "release: top-final not started: the slice's views failed"; echo 1 >"$logs/top-final.status"
fi
( if ok top-final; then step top-views mk top-views
  else echo "release: top-views not started: the top's final stage failed"; echo 1 >"$logs/top-views.status"; fi ) &
top_views=$!
# The top's levels check reads the slice's sign-off report, which the slice's run empties when
# it starts, so the top's sign-off waits for it (run 072 failed levels when both ran at once).
( while [ ! -f "$logs/slice-signoff.status" ]; do sleep 20; done
  step top-signoff signoff run signoff/acl_top.toml $signoff_args
  step check-flat-timing mk -j3 check-flat-timing
  step check-flat-timing-fails mk check-flat-timing-fails ) &
top_so=$!
( step release-scan mk -j2 check-scan SCAN_STAGE=final SCAN_OUT="$BUILD/scan_final"
  step check-scan-fails mk check-scan-fails ) &
scan=$!
( step release-targets mk release-targets
  step check-floorplan-fails mk check-floorplan-fails
  step check-budgets mk check-budgets
  step check-budgets-fails mk check-budgets-fails ) &
targets=$!
wait "$slice_so" "$top_views" "$top_so" "$scan" "$targets" "$four"

# every step must have passed; a step without a status never ran, and fails the run
status=0
echo "release: summary"
for name in check-four-state check-four-state-fails check-reset-race check-reset-race-fails slice-views slice-signoff top-final top-views top-signoff \
  check-flat-timing check-flat-timing-fails release-scan check-scan-fails release-targets \
  check-floorplan-fails check-budgets check-budgets-fails; do
  if ok "$name"; then echo "  passed  $name"; else echo "  FAILED  $name"; status=1; fi
done
exit $status
