#!/bin/bash
# ============================================================================
# build.sh : compile the lane front testbench with Verilator
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_BUILD:-$root/build}/front
mkdir -p "$out"
cd "$root"
verilator --binary --timing --assert -j 4 -Wall -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module tb_lane_front -Mdir "$out/obj" -o tb_lane_front \
  rtl/fct_pkg.sv rtl/fct_clock_gate.sv rtl/fct_checks_arm.sv rtl/fct_sram_tp_128x64.sv views/sram/fakeregfile_128x64.v \
  tests/unit/front/ICGx1_ASAP7_75t_R.sv \
  rtl/fct_lane_lock.sv rtl/fct_deskew.sv rtl/fct_reinterleave.sv rtl/fct_lane_front.sv \
  tests/unit/front/tb_lane_front.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
grep -E "%(Warning|Error)" "$out/build.log" | grep -v -e tb_lane_front.sv -e fct_pkg.sv -e ICGx1_ASAP7_75t_R.sv || true
