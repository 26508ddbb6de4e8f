#!/usr/bin/env bash
# Builds and runs one unit bench; given FILE=SED_SCRIPT, on a copy of FILE changed by the script, where every run must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

bench=$1
shift
mutation=""
if [ $# -gt 0 ] && [[ $1 == *=*.sed ]]; then
  mutation=$1
  shift
fi
threads=${UNIT_THREADS:-2}

# sources and runs of each bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
flags="--binary --timing --assert --timescale 1ns/1ps -j $threads"
case $bench in
  pulse_width_checker)
    sources="rtl/tia_pkg.sv rtl/pulse_width_checker.sv"
    runs="+run=all"
    ;;
  group_sequencer)
    sources="rtl/tia_pkg.sv rtl/sync_bit.sv rtl/group_sequencer.sv"
    runs="+run=stops +run=starts +run=busy +run=align +run=drain +run=short +run=meet +run=queue_full_decision +run=full +run=reenable +run=late +run=late_marker_lag +run=late_toggle_lag +run=enable +run=orphan +run=discard"
    ;;
  ddr_event_rx)
    sources="rtl/tia_pkg.sv rtl/sync_bit.sv rtl/ddr_event_rx.sv"
    runs="+run=count +run=disable"
    ;;
  time_normalizer)
    sources="rtl/tia_pkg.sv rtl/time_normalizer.sv"
    runs="+run=all"

    # The normalizer's 48-bit product tree took about five minutes of C++
    # optimization for a run of seconds.
    flags="$flags -MAKEFLAGS OPT_FAST=-O0"
    ;;
  period_trim)
    sources="rtl/tia_pkg.sv rtl/sync_bit.sv rtl/group_regs.sv rtl/time_normalizer.sv"
    runs="+run=all"
    flags="$flags -MAKEFLAGS OPT_FAST=-O0"
    ;;
  tia_group)
    partition=$(python3 -c 'import json; print(" ".join(json.load(open("designs/tia_group.json"))["files"]))') || exit 1
    sources="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    sources="$sources $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    sources="$sources tb/unit/kit_cells.sv $partition"
    runs="+run=all"

    # The kit's SRAM models warn, and the short run needs no C++ optimization.
    flags="$flags -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= -MAKEFLAGS OPT_FAST=-O0"
    ;;
  *)
    echo "unit: no bench named $bench"
    exit 1
    ;;
esac
if [ $# -gt 0 ]; then
  runs="$*"
fi

# changed copy of one module
out=build/unit/$bench
if [ -n "$mutation" ]; then
  file=${mutation%%=*}
  script=${mutation#*=}
  out=build/unit/bad/$(basename "$script" .sed)
  copy=$out/$(basename "$file")
  mkdir -p "$out"
  if [[ " $sources " != *" $file "* ]]; then
    echo "unit: $file is not a source of $bench"
    exit 1
  fi
  sed -f "$script" "$file" > "$copy" || exit 1
  if cmp -s "$file" "$copy"; then
    echo "unit: $script changes nothing in $file"
    exit 1
  fi
  sources=${sources/$file/$copy}
fi

# build
mkdir -p "$out"
echo "unit: building $bench in $out"
if ! verilator $flags --top-module "${bench}_tb" -Mdir "$out/obj" -o "${bench}_tb" \
     $sources "tb/unit/${bench}_tb.sv" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "unit: $bench does not build, see $out/build.log"
  exit 1
fi

# runs
status=0
for run in $runs; do
  name=${run#+run=}
  log=$out/$name.log
  timeout 300 "$out/obj/${bench}_tb" "$run" > "$log" 2>&1
  code=$?
  grep -v '^- ' "$log" | head -n 40
  if [ -z "$mutation" ]; then
    if [ $code -ne 0 ] || ! grep -q '^UNIT PASS' "$log"; then
      echo "unit: $bench $name FAILED (exit $code), see $log"
      status=1
    fi
  else
    if [ $code -eq 0 ] || ! grep -q 'UNIT FAIL' "$log"; then
      echo "unit: $bench $name did not fail on $script"
      status=1
    else
      echo "unit: $bench $name failed on $script, as it must"
    fi
  fi
done
exit $status
