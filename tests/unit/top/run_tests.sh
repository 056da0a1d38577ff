#!/bin/bash
# ============================================================================
# run_tests.sh : spine unit tests in Verilator and Icarus
# ============================================================================
#
# Usage: run_tests.sh [verilator|icarus|all]

set -u
SIMULATOR=${1:-all}
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${UNIT_BUILD:-$ROOT/build}/top/unit
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$BUILD"

KIT="$CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v $CELLS/asap7sc7p5t_AO_RVT_TT_201020.v $CELLS/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

RTL="$ROOT/rtl/fct_pkg.sv
     $ROOT/rtl/fct_sync.sv
     $ROOT/rtl/fct_reset_sync.sv
     $ROOT/rtl/fct_clock_mux.sv
     $ROOT/rtl/fct_clock_gate.sv
     $ROOT/rtl/fct_clock_reset.sv
     $ROOT/rtl/fct_pll_ctrl.sv
     $ROOT/rtl/fct_apb_regs.sv
     $ROOT/rtl/fct_core_config.sv
     $ROOT/rtl/fct_stream_pipe.sv
     $ROOT/rtl/fct_ts_mapper.sv
     $ROOT/rtl/fct_scan_lockup.sv
     $ROOT/rtl/fct_top.sv
     $ROOT/views/pll/fct_pll_model.sv
     $ROOT/tests/unit/top/fct_port_stub.sv"

status=0

# ----------------------------------------------------------------------------
# One test in one simulator
# ----------------------------------------------------------------------------

run_one() {
  local simulator=$1 top=$2
  shift 2
  local files="$*"
  local dir=$BUILD/$simulator/$top
  local log=$dir/run.log
  rm -rf "$dir"
  mkdir -p "$dir"
  if [ "$simulator" = verilator ]; then
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module "$top" -Mdir "$dir/obj" $files -v ${KIT// / -v } > "$dir/build.log" 2>&1 \
      && "$dir/obj/V$top" > "$log" 2>&1
  else
    iverilog -g2012 -o "$dir/sim.vvp" -s "$top" $files $KIT > "$dir/build.log" 2>&1 \
      && vvp -n "$dir/sim.vvp" > "$log" 2>&1
  fi
  if grep -q "^PASS $top" "$log" 2>/dev/null && ! grep -q "^FAIL" "$log"; then
    echo "PASS $simulator $top"
  else
    echo "FAIL $simulator $top (see $log, $dir/build.log)"
    status=1
  fi
}

for simulator in verilator icarus; do
  if [ "$SIMULATOR" != all ] && [ "$SIMULATOR" != "$simulator" ]; then
    continue
  fi
  run_one "$simulator" tb_pll_model "$ROOT/views/pll/fct_pll_model.sv $ROOT/tests/unit/top/tb_pll_model.sv"
  run_one "$simulator" tb_top "$RTL $ROOT/tests/unit/top/tb_top.sv"
done

exit $status
