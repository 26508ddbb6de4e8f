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

functional_checks=${CI_FUNCTIONAL_CHECKS:-lock,design,bench,mutants}

# function at both levels
step top_function signoff run signoff/roubaix_tia.toml -j 4 --only "$functional_checks" --out "$out/top_function"
step group_function signoff run signoff/tia_group.toml -j 4 --only "$functional_checks" --out "$out/group_function"

# partition flow through global placement
step group_flow make tia_group-ci-flow
step group_floorplan openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl -- tia_group build/tia_group/place.odb
step group_floorplan_bad_input scripts/expect_failure.sh openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl -- tests/cases/bad_targets build/tia_group/place.odb

# constraints of both levels before routing
step group_early signoff run signoff/tia_group.toml -j 4 --early build/tia_group/place.odb --out "$out/group_early"
step top_synth make roubaix_tia-synth
step top_early signoff run signoff/roubaix_tia.toml -j 4 --early build/roubaix_tia/synth.v --out "$out/top_early"

echo
[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
