#!/bin/bash
# ============================================================================
# run.sh : hand-written mutants of lane loss, start-up and fill spacing
# ============================================================================
#
# Usage: run.sh [mutant ...], for example run.sh timeout_ticks.patch

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MUTANT_BUILD:-$root/build/mutants}
jobs=${MUTANT_JOBS:-3}
seconds=${MUTANT_SECONDS:-300}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Runs are separated by semicolons. The start-up at phase 23 with a long
# second frame and the store headroom at marks 23 and 25, where fill is
# inserted often, catch the insertion spacing mutants. The store headroom at
# K = 64 and marks 35 and 37 catches insertion above the floor.
design=${MUTANT_DESIGN:-designs/fct_top.json}
source=${MUTANT_SOURCE:-rtl}
runs=${MUTANT_RUNS:-+test=lane_stop;+test=startup;+test=startup +phase=23 +long_frame=2;+test=store_headroom +seed=1 +marker=13 +store_low=34 +store_high=38 +watchdog_us=400;+test=store_headroom +seed=1 +marker=13 +store_low=23 +store_high=25 +watchdog_us=400;+test=store_headroom +seed=1 +marker=64 +store_low=35 +store_high=37 +watchdog_us=400}
cd "$root"

if [ $# -gt 0 ]; then
  mutants="$*"
else
  mutants=$(cd "$here" && ls *.patch)
fi

if [ ! -d "$source" ]; then
  echo "FAIL mutants: no RTL folder $source"
  exit 1
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Design files in their elaboration order, with the PLL model for its stub
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
rtl=${rtl/rtl\/fct_pll.sv/views/pll/fct_pll_model.sv}
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") || exit 1

models="views/sram/fakeregfile_128x64.v views/sram/fakeregfile_64x64.v"
kit="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

# ----------------------------------------------------------------------------
# Build and run one copy of the RTL
# ----------------------------------------------------------------------------

# A copy is CAUGHT when one of the runs fails or hangs, and PASSED when all
# pass. A patch that does not apply or a copy that does not build is an ERROR.
judge() {
  local name=$1 patch=$2
  local dir=$out/$name
  local files="" status="PASSED" run label log
  local -a run_list

  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$source" "$dir/rtl"
  if [ -n "$patch" ] && ! patch -s -p1 -d "$dir" < "$here/$patch" > "$dir/patch.log" 2>&1; then
    echo "ERROR $name: patch does not apply (see $dir/patch.log)" > "$dir/result"
    return
  fi
  for file in $rtl; do
    case $file in
      "$source"/*) files="$files $dir/rtl/${file#"$source"/}" ;;
      rtl/*)       files="$files $dir/$file" ;;
      *)           files="$files $root/$file" ;;
    esac
  done

  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique \
       --top-module fct_tb -Mdir "$dir/obj" -o bench -j 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
       $models $files $bench -v ${kit// / -v } \
       > "$dir/build.log" 2>&1; then
    echo "ERROR $name: build failed (see $dir/build.log)" > "$dir/result"
    return
  fi

  IFS=';' read -r -a run_list <<< "$runs"
  for run in "${run_list[@]}"; do
    label=${run//+/}
    label=${label// /,}
    log=$dir/${label#test=}.log
    timeout "$seconds" "$dir/obj/bench" +verilator+seed+1 $run +period_ns=6.4 > "$log" 2>&1

    # Verilator's own report lines follow the bench's last line
    last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
    if [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
      status="CAUGHT by ${label#test=}"
      break
    fi
  done
  echo "$status $name" > "$dir/result"
}

export -f judge
export out here root source rtl bench models kit runs seconds

# ----------------------------------------------------------------------------
# Reference, then every mutant
# ----------------------------------------------------------------------------

mkdir -p "$out"
judge reference ""
cat "$out/reference/result"
if ! grep -q "^PASSED" "$out/reference/result"; then
  echo "FAIL mutants: the bench does not pass on the unmutated RTL"
  exit 1
fi

printf '%s\n' $mutants | xargs -P "$jobs" -I {} bash -c 'judge "$(basename {} .patch)" {}'

missed=0
for mutant in $mutants; do
  result=$out/$(basename "$mutant" .patch)/result
  if [ ! -f "$result" ]; then
    echo "ERROR $(basename "$mutant" .patch): no result"
    missed=$((missed + 1))
    continue
  fi
  cat "$result"
  grep -q "^CAUGHT" "$result" || missed=$((missed + 1))
done

total=$(echo $mutants | wc -w)
if [ "$missed" -eq 0 ]; then
  echo "PASS mutants: $total of $total caught"
  exit 0
fi
echo "FAIL mutants: $((total - missed)) of $total caught"
exit 1
