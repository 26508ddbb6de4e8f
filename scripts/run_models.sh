#!/usr/bin/env bash
# Builds and runs the Murphi models; any error, missing tool, compile failure or time-out fails.
#
#   scripts/run_models.sh            the standard runs below
#   scripts/run_models.sh LIST       the runs listed in LIST, one per line:
#                                    MODEL.m [CONSTANT=VALUE ...]
set -uo pipefail
cd "$(dirname "$0")/.."

threads=2
limit=300
work=build/murphi
mkdir -p "$work"

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "run_models: $tool is not installed (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done

if [ $# -gt 0 ]; then
  if [ ! -f "$1" ]; then
    echo "run_models: no run list $1"
    exit 1
  fi
  runs=$(grep -v -e '^#' -e '^[[:space:]]*$' "$1")
else
  runs="edge_order.m
edge_order.m GROUP0_PINS=2 LAST_TIME=1
edge_order.m LAST_OFFSET=3 LAST_COUNT=4 LAST_TIME=0
edge_order.m LAST_COUNT=6 LAST_TIME=0
edge_order.m GROUP0_PINS=2 SECOND_RESTART=true SHORT_RUNS=true STARTS=3 OTHER_STARTS=1 LAST_TIME=1"
fi

passed=0
failed=0
while read -r model settings; do
  name="${model%.m}"
  source_file="model/murphi/$model"
  if [ ! -f "$source_file" ]; then
    echo "FAIL $model: no such model"
    failed=$((failed + 1))
    continue
  fi

  # constants of this run
  for setting in $settings; do
    name="${name}_${setting//=/_}"
  done
  copy="$work/$name.m"
  cp "$source_file" "$copy"
  ok=1
  for setting in $settings; do
    constant="${setting%%=*}"
    value="${setting#*=}"
    if ! grep -q "^  $constant: " "$copy"; then
      echo "FAIL $name: $model has no constant $constant"
      ok=0
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$copy"
  done
  if [ $ok = 0 ]; then
    failed=$((failed + 1))
    continue
  fi

  # generate and compile
  if ! rumur --threads "$threads" --deadlock-detection stuck --output "$work/$name.c" "$copy" \
       > "$work/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur rejected the model"
    cat "$work/$name.rumur.log"
    failed=$((failed + 1))
    continue
  fi
  if ! gcc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c" > "$work/$name.gcc.log" 2>&1; then
    echo "FAIL $name: the verifier does not compile"
    grep -m 20 error "$work/$name.gcc.log"
    failed=$((failed + 1))
    continue
  fi

  # check
  start=$(date +%s)
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/$name.log" | tail -1)
  if [ $status = 124 ]; then
    echo "FAIL $name: stopped after ${limit} s, cut the model down"
    failed=$((failed + 1))
  elif [ $status != 0 ] || ! grep -q "No error found" "$work/$name.log"; then
    echo "FAIL $name: $states in $seconds s"
    grep 'cover ".*" not hit' "$work/$name.log"
    sed -n '/error trace for the error/,/End of the error trace/p' "$work/$name.log" \
      | grep -v -e 'Undefined' -e '^$'
    failed=$((failed + 1))
  else
    echo "PASS $name: $states in $seconds s"
    passed=$((passed + 1))
  fi
done <<< "$runs"

echo "$passed passed, $failed failed"
[ $failed = 0 ]
