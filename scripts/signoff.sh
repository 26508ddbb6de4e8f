#!/usr/bin/env bash
# Sign-off of every level from a clean checkout: the layouts, the sign-off
# command at each level, then the project's own checks. Every step runs even
# after a failure, and each is judged by its exit code.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out"
threads=${THREADS:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
    tail -n 30 "$out/$name.log"
  fi
  grep -E "^SIGNOFF|^(PASS|FAIL|OPEN) " "$out/$name.log" | tail -n 40 || true
}

# partition, then the top on the partition's routed views
step tia_group_layout make THREADS="$threads" tia_group-gds tia_group-views
step tia_group_signoff signoff run signoff/tia_group.toml -j "$threads" --out build/tia_group/signoff
step roubaix_tia_layout make THREADS="$threads" roubaix_tia-gds roubaix_tia-views
step roubaix_tia_signoff signoff run signoff/roubaix_tia.toml -j "$threads" --out build/roubaix_tia/signoff

# floorplan targets
step tia_group_utilization make tia_group-utilization
step tia_group_floorplan make tia_group-check-floorplan
step roubaix_tia_channels make roubaix_tia-channels
step roubaix_tia_floorplan make roubaix_tia-check-floorplan

# flat chip
step flat_timing make check-flat-timing
step clock_tree make check-clock-tree
step tm2_spacing make check-tm2-spacing

# netlist simulations
step scan_shift make check-scan-shift
step four_state make check-four-state
step stop_restart make check-restart

echo
[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
