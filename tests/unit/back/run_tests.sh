#!/bin/bash
# ============================================================================
# run_tests.sh : back end unit tests of the port partition
# ============================================================================
#
# Usage: run_tests.sh [quick]   (quick: one seed per testbench)
# Builds under build/back/unit; exits non-zero when any test fails or cannot run.

set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${UNIT_BUILD:-$ROOT/build}/back/unit
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
TESTS=$ROOT/tests/unit/back
mkdir -p "$BUILD"
cd "$ROOT"

SEEDS="1 2 3 4 5"
if [ "${1:-}" = quick ]; then
  SEEDS="1"
fi

KIT="-v $CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v"

FRONT="rtl/fct_gf_pkg.sv rtl/fct_sram_tp_128x64.sv views/sram/fakeregfile_128x64.v
       rtl/fct_lane_lock.sv rtl/fct_deskew.sv rtl/fct_reinterleave.sv rtl/fct_lane_front.sv
       rtl/fct_symbol_gearbox.sv rtl/fct_rs_syndrome.sv rtl/fct_rs_keyeq.sv rtl/fct_rs_chien.sv
       rtl/fct_rs_correct.sv rtl/fct_rs_decoder.sv"

BACK="rtl/fct_pkg.sv rtl/fct_clock_gate.sv rtl/fct_checks_arm.sv rtl/fct_sram_tp_64x64.sv views/sram/fakeregfile_64x64.v
      rtl/fct_block_decode.sv rtl/fct_gmp_mapper.sv rtl/fct_port_regs.sv"

status=0

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

build() {
  local top=$1
  shift
  local dir=$BUILD/$top
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module "$top" -Mdir "$dir/obj" "$@" $KIT > "$dir/build.log" 2>&1; then
    echo "FAIL $top: build (see $dir/build.log)"
    status=1
    return 1
  fi
}

# Passes when the testbench prints PASS, or FAIL when a failure is expected
run() {
  local top=$1 want=$2 name=$3
  shift 3
  local log=$BUILD/$top/$name.log
  "$BUILD/$top/obj/V$top" "$@" > "$log" 2>&1
  if grep -q "^$want $top" "$log" && ! grep -q "Assertion failed" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $log)"
    status=1
  fi
}

if build tb_block_decode $BACK $TESTS/tb_block_decode.sv; then
  for seed in $SEEDS; do
    run tb_block_decode PASS "block_decode_seed$seed" +seed=$seed
  done
  run tb_block_decode PASS block_decode_high40 +seed=6 +store_low=16 +store_high=40
  run tb_block_decode PASS block_decode_high36 +seed=7 +store_low=20 +store_high=36
  run tb_block_decode PASS block_decode_high56 +seed=8 +store_low=16 +store_high=56
  run tb_block_decode PASS block_decode_low35 +seed=9 +store_low=35 +store_high=37 +codewords=1500
  run tb_block_decode PASS block_decode_low24 +seed=10 +store_low=24 +store_high=30
  run tb_block_decode PASS block_decode_long +seed=11 +codewords=3000
  run tb_block_decode FAIL block_decode_corrupt_beat +seed=1 +corrupt
fi

if build tb_gmp_mapper $BACK $TESTS/tb_gmp_mapper.sv; then
  for seed in $SEEDS; do
    run tb_gmp_mapper PASS "gmp_mapper_seed$seed" +seed=$seed
  done
  run tb_gmp_mapper PASS gmp_mapper_restart_block +seed=1 +restart_block
fi

if build tb_port_regs $BACK $TESTS/tb_port_regs.sv; then
  run tb_port_regs PASS port_regs
fi

if build tb_port_case $BACK $FRONT rtl/fct_port.sv $TESTS/tb_port_case.sv; then
  run tb_port_case PASS port_case_lanes_skew_errors +case=tests/cases/lanes_skew_errors.hex
fi

# ----------------------------------------------------------------------------
# Four-state runs in Icarus
# ----------------------------------------------------------------------------

# Icarus rejects array parameters, so it reads a copy of the package without
# the lane markers, which the back end does not use
ICARUS=$BUILD/icarus
mkdir -p "$ICARUS"
sed "/LANE_MARKER \[LANES\]/,/};/d" rtl/fct_pkg.sv > "$ICARUS/fct_pkg.sv"
ICARUS_BACK="$ICARUS/fct_pkg.sv ${BACK#rtl/fct_pkg.sv}"

icarus() {
  local top=$1 name=$2 args=$3
  local log=$ICARUS/$name.log
  if iverilog -g2012 -gno-assertions -o "$ICARUS/$top.vvp" -s "$top" $ICARUS_BACK \
       "$TESTS/$top.sv" $CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$ICARUS/$top.build.log" 2>&1 \
     && vvp -n "$ICARUS/$top.vvp" $args > "$log" 2>&1 && grep -q "^PASS $top" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $log, $ICARUS/$top.build.log)"
    status=1
  fi
}

icarus tb_block_decode icarus_block_decode +seed=1
icarus tb_gmp_mapper icarus_gmp_mapper +seed=1
icarus tb_port_regs icarus_port_regs +events=20000

# ----------------------------------------------------------------------------
# Lint of the partition
# ----------------------------------------------------------------------------

LINT=$BUILD/lint.log
verilator --lint-only -Wall --top-module fct_port $BACK $FRONT rtl/fct_port.sv $KIT \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD > "$LINT" 2>&1
# Warnings in the other units' files are theirs; errors fail the check
if grep -E "^%(Warning|Error)" "$LINT" \
    | grep -E "fct_(block_decode|gmp_mapper|port_regs|port)\.sv" > /dev/null \
   || grep "^%Error" "$LINT" | grep -v "Exiting due to" > /dev/null; then
  echo "FAIL lint_fct_port (see $LINT)"
  status=1
else
  echo "PASS lint_fct_port"
fi

exit $status
