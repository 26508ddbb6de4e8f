#!/usr/bin/env bash
# Sign-off of every level from a clean checkout: the layouts, the sign-off
# command at each level, then the project's own checks. Every step runs even
# after a failure, and each is judged by its exit code. A step that leaves no verdict fails.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out"
rm -f "$out"/*.verdict "$out"/steps
threads=${THREADS:?the thread count comes from the Makefile (SIGNOFF_THREADS)}
echo "threads $threads" >"$out/threads"

# After a change that moves the main figures, RECORD=1 renews runs/signoff.csv from this run.
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)

step() {
  local name=$1
  shift
  echo "$name" >>"$out/steps"
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo pass >"$out/$name.verdict"
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    echo FAIL >"$out/$name.verdict"
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
    tail -n 30 "$out/$name.log"
  fi
  grep -E "^SIGNOFF|^(PASS|FAIL|OPEN) " "$out/$name.log" | tail -n 40 || true
}

# Every bad case of the unit benches, of which CI runs a part. They read only the RTL, so they run
# beside the partition's layout, two at a time on two threads each.
step unit_bad make -j2 --output-sync=target unit-bad &

# partition
step tia_group_layout make THREADS="$threads" tia_group-gds tia_group-views

# The partition's sign-off and its antenna check on the GDS run beside the top's layout, which
# reads only the partition's views.
{
  step tia_group_signoff signoff run signoff/tia_group.toml "${record[@]}" -j 4 --out build/tia_group/signoff
  step tia_group_antenna_gds make check-antenna-gds-partition
} &
step roubaix_tia_layout make THREADS="$threads" roubaix_tia-gds roubaix_tia-views
wait

# The top's sign-off reads the partition's report. The project's own checks read only the
# layouts, so they run beside it, one at a time.
step roubaix_tia_signoff signoff run signoff/roubaix_tia.toml "${record[@]}" -j "$threads" --out build/roubaix_tia/signoff &
step tia_group_utilization make tia_group-utilization
step tia_group_floorplan make tia_group-check-floorplan
step roubaix_tia_channels make roubaix_tia-channels
step roubaix_tia_floorplan make roubaix_tia-check-floorplan
step flat_timing make check-flat-timing
step clock_tree make check-clock-tree
step tm2_spacing make check-tm2-spacing
step scan_shift make check-scan-shift
step four_state make check-four-state
step stop_restart make check-restart
step roubaix_tia_antenna_gds make check-antenna-gds
wait

# hand-off views of the signed-off layout, and their read-back as integration would
step handoff make THREADS="$threads" handoff
step handoff_check make THREADS="$threads" handoff-check

# verdicts
expected=19
passed=0
failures=""
for name in $(cat "$out/steps"); do
  if [ "$(cat "$out/$name.verdict" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failures="$failures $name"
  fi
done
echo
[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed of $expected steps passed"
[ "$passed" -eq "$expected" ]
