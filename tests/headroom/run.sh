#!/bin/bash
# ============================================================================
# run.sh : store headroom over repeated start-ups at line rate
# ============================================================================
#
# Usage: run.sh. HEADROOM_SEEDS and HEADROOM_FEW_SEEDS set the seeds,
# HEADROOM_DESIGN the design file, HEADROOM_SOURCE the RTL folder (a copy
# of rtl/), HEADROOM_BUILD the folder and HEADROOM_JOBS the parallel runs.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=${HEADROOM_DESIGN:-designs/fct_top.json}
source=${HEADROOM_SOURCE:-rtl}
out=${HEADROOM_BUILD:-build/headroom}
case $out in /*) ;; *) out=$root/$out ;; esac
jobs=${HEADROOM_JOBS:-4}
seconds=${HEADROOM_SECONDS:-600}
seeds=${HEADROOM_SEEDS:-1 2 3 4 5 6 7 8}
few_seeds=${HEADROOM_FEW_SEEDS:-1 2 3 4}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cd "$root"

if [ ! -d "$source" ]; then
  echo "FAIL store-headroom: no RTL folder $source"
  exit 1
fi

# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
rtl=${rtl/rtl\/fct_pll.sv/views/pll/fct_pll_model.sv}
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") || exit 1
models="views/sram/fakeregfile_128x64.v views/sram/fakeregfile_64x64.v"
kit="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

# A copy of the RTL replaces the files of rtl/
files=""
for file in $rtl; do
  case $file in
    rtl/*) files="$files $source/${file#rtl/}" ;;
    *)     files="$files $file" ;;
  esac
done

rm -rf "$out"
mkdir -p "$out/logs"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique \
     --top-module fct_tb -Mdir "$out/obj" -o bench -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
     $models $files $bench -v ${kit// / -v } > "$out/build.log" 2>&1; then
  echo "FAIL store-headroom: the bench does not build (see $out/build.log)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run_one() {
  local name=$1 seed=$2; shift 2
  timeout "$seconds" "$out/obj/bench" +verilator+seed+"$seed" +seed="$seed" +test=store_headroom \
    +watchdog_us=400 "$@" > "$out/logs/$name.log" 2>&1
}
export -f run_one
export out seconds

# Name, seed and plusargs of each run. With 20 slots, deletion holds the
# store at the high mark, where each start-up stays for 24 frames. The marks
# 34 and 38, and 35 and 37, put the low mark next to the highest legal mid
# point, at K = 13 and at K = 40 and 64, where a marker codeword falls in some
# frames and not in others. The marks 23 and 25 keep the store near the low
# mark, below the insertion floor, so that fill is inserted often.
{
  for seed in $seeds; do
    echo "k13-marks-16-48-$seed $seed +marker=13 +store_low=16 +store_high=48"
    echo "k13-marks-8-40-$seed $seed +marker=13 +store_low=8 +store_high=40"
    echo "k64-marks-9-63-$seed $seed +marker=64 +store_low=9 +store_high=63"
    echo "k13-slots-20-$seed $seed +marker=13 +slots=20 +gap_min=8 +gap_max=60 +carried_frames=24"
    echo "k64-marks-35-37-$seed $seed +marker=64 +store_low=35 +store_high=37"
    echo "k40-marks-35-37-$seed $seed +marker=40 +store_low=35 +store_high=37"
  done
  for seed in $few_seeds; do
    echo "k13-uncorrectable-$seed $seed +marker=13 +uncorrectable=1"
    echo "k13-marks-34-38-$seed $seed +marker=13 +store_low=34 +store_high=38"
    echo "k13-marks-23-25-$seed $seed +marker=13 +store_low=23 +store_high=25"
  done
} > "$out/runs.txt"
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$out/runs.txt"

python3 "$here/check.py" "$out/runs.txt" "$out/logs" | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
