#!/usr/bin/env bash
# Steps of the CI run; each is judged by its exit code and counted.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAIL"
    tail -n 40 "$out/$name.log"
  fi
  grep -E "^SIGNOFF|FIGURE" "$out/$name.log" | tail -n 5 || true
}

# The mutant run takes about a quarter of an hour, so it runs beside the
# flow steps and is judged at the end.
echo "=== top_mutants: in the background"
signoff run signoff/roubaix_tia.toml -j 3 --only lock,design,bench,mutants --out "$out/top_mutants" >"$out/top_mutants.log" 2>&1 &
mutants_pid=$!

# function and coverage at both levels
step top_function signoff run signoff/roubaix_tia.toml -j 4 --only lock,design,bench,coverage --out "$out/top_function"
step group_function signoff run signoff/tia_group.toml -j 4 --only lock,design,bench,coverage --out "$out/group_function"

# unit benches for states out of the top-level bench's reach, and their bad inputs
step unit make -j4 --output-sync=target unit
step unit_bad_input make -j4 --output-sync=target unit-bad-ci

# chip reset from a synchronizer that starts low, and its bad input
step four_state_start make check-four-state-start
step four_state_start_bad_input make check-four-state-start-bad

# module proofs of mutants that the bench leaves, and their bad inputs
step proofs make proofs
step proofs_bad_input make proofs-bad

# partition flow through placement, with its own checks
step group_flow make tia_group-place tia_group-ci-checks
step group_flow_bad_input make tia_group-ci-checks-bad
step group_floorplan make tia_group-check-floorplan
step group_floorplan_bad_input make tia_group-check-floorplan-bad
step group_utilization make tia_group-utilization

# constraints of both levels before routing
step group_early make tia_group-early
step top_synth make roubaix_tia-synth GROUP_VIEWS=build/tia_group/views_placed
step top_channels make roubaix_tia-channels GROUP_VIEWS=build/tia_group/views_placed
step top_channels_bad_input make roubaix_tia-channels-bad GROUP_VIEWS=build/tia_group/views_placed
step top_floorplan make roubaix_tia-check-floorplan-early GROUP_VIEWS=build/tia_group/views_placed
step top_floorplan_bad_input make roubaix_tia-check-floorplan-early-bad GROUP_VIEWS=build/tia_group/views_placed
step top_early signoff run signoff/roubaix_tia.toml -j 4 --early build/roubaix_tia/synth.v --out "$out/top_early"

# mutants
echo "=== top_mutants: waiting"
if wait "$mutants_pid"; then
  passed=$((passed + 1))
  echo "--- top_mutants: pass"
else
  failed=$((failed + 1))
  failures="$failures top_mutants"
  echo "--- top_mutants: FAIL"
  tail -n 40 "$out/top_mutants.log"
fi
grep -E "^SIGNOFF|^(PASS|FAIL|OPEN) " "$out/top_mutants.log" || true

echo
[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
