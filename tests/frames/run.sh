#!/bin/bash
# ============================================================================
# run.sh : start-up at every rise phase, and store headroom at K = 13
# ============================================================================
#
# Usage: run.sh [phase ...]; FRAME_PHASES, FRAME_LONG and FRAME_HEADROOM set
# the runs, FRAME_DESIGN the design file, FRAME_BUILD the folder and
# FRAME_JOBS the parallel runs.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=${FRAME_DESIGN:-designs/fct_top.json}
out=${FRAME_BUILD:-build/frame-sweep}
case $out in /*) ;; *) out=$root/$out ;; esac
jobs=${FRAME_JOBS:-4}
seconds=${FRAME_SECONDS:-300}
phases=${FRAME_PHASES-$(seq -s ' ' 0 200)}
longs=${FRAME_LONG-0 1 2}
headroom=${FRAME_HEADROOM-0 112 224 337 449 561 674 786 898 1011 1123}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ $# -gt 0 ] && phases="$*"
cd "$root"

# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
rtl=${rtl/rtl\/fct_pll.sv/views/pll/fct_pll_model.sv}
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") || exit 1
models="views/sram/fakeregfile_128x64.v views/sram/fakeregfile_64x64.v"
kit="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

rm -rf "$out"
mkdir -p "$out/logs"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique \
     --top-module fct_tb -Mdir "$out/obj" -o bench -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
     $models $rtl $bench -v ${kit// / -v } > "$out/build.log" 2>&1; then
  echo "FAIL frame-sweep: the bench does not build (see $out/build.log)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run_one() {
  local name=$1; shift
  timeout "$seconds" "$out/obj/bench" +verilator+seed+1 "$@" +period_ns=6.4 > "$out/logs/$name.log" 2>&1
}
export -f run_one
export out seconds

{
  for phase in $phases; do
    for long in $longs; do
      echo "startup-$phase-$long +test=startup +phase=$phase +long_frame=$long"
    done
  done
  for phase in $headroom; do
    echo "headroom-$phase +test=headroom +phase=$phase"
  done
} > "$out/runs.txt"
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$out/runs.txt"

python3 "$here/check.py" "$out/runs.txt" "$out/logs" | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
