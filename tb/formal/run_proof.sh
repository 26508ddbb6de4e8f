#!/usr/bin/env bash
# Runs one miter proof against a copy of FILE changed by SED_SCRIPT; with --must-fail, the proof must find a counterexample.
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tb/formal/run_proof.sh [--must-fail] [--task NAME] PROOF FILE=SED_SCRIPT"
must_fail=0
task=""
while [ $# -gt 0 ] && [[ $1 == --* ]]; do
  case $1 in
    --must-fail) must_fail=1 ;;
    --task) task=${2:-}; shift ;;
    *) echo "$usage"; exit 1 ;;
  esac
  shift
done
if [ $# -ne 2 ] || [[ $2 != *=*.sed ]]; then
  echo "$usage"
  exit 1
fi
proof=$1
file=${2%%=*}
script=${2#*=}
config=tb/formal/$proof.sby
for input in "$config" "$file" "$script"; do
  if [ ! -f "$input" ]; then
    echo "formal: $input is missing"
    exit 1
  fi
done

# changed copy
# The copy is renamed, so that both modules stand in one miter.
name=$(basename "$script" .sed)
out=build/formal/$proof${task:+_$task}/$name
module=$(basename "$file" .sv)
copy=$out/${module}_mutant.sv
mkdir -p "$out"
sed -f "$script" "$file" > "$out/changed.sv" || exit 1
if cmp -s "$file" "$out/changed.sv"; then
  echo "formal: $script changes nothing in $file"
  exit 1
fi
sed "s/^module $module\$/module ${module}_mutant/" "$out/changed.sv" > "$copy" || exit 1
if ! grep -q "^module ${module}_mutant\$" "$copy"; then
  echo "formal: no line 'module $module' in $file"
  exit 1
fi
export FORMAL_MUTANT=$copy
export YOSYS_MAX_THREADS=2

# proof
# sby ends a slow engine at the timeout in the configuration, and the outer
# timeout a hung tool. Either way no PASS is written.
rm -f "$out/work/status"
start=$(date +%s)
timeout 300 sby -f -j 1 -d "$out/work" "$config" $task > "$out/sby.log" 2>&1
seconds=$(( $(date +%s) - start ))
status=$(head -n 1 "$out/work/status" 2>/dev/null | cut -d ' ' -f 1)
status=${status:-NONE}
grep -E 'summary: (engine|counter|  failed)' "$out/sby.log" | sed 's/^SBY [ 0-9:]*\[[^]]*\] summary: /  /'

label="$proof${task:+ ($task)} on $name"
if [ $must_fail -eq 0 ]; then
  if [ "$status" != PASS ]; then
    echo "formal: $label ended $status after $seconds s, see $out/sby.log"
    exit 1
  fi
  echo "formal: $label PASS in $seconds s"
else
  if [ "$status" != FAIL ]; then
    echo "formal: $label did not fail (status $status after $seconds s), see $out/sby.log"
    exit 1
  fi
  echo "formal: $label failed in $seconds s, as it must"
fi
exit 0
