#!/bin/bash
# ============================================================================
# run.sh : four-state reset simulation of fct_top in Icarus
# ============================================================================
#
# Usage: run.sh [plusargs], for example run.sh +no_reset or run.sh +x_input=psel

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cd "$root"
out=${RESET_DIR:-$root/build/reset-sim}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Design files in their elaboration order, with the PLL model for its stub
design=${RESET_DESIGN:-designs/fct_top.json}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
rtl=${rtl/rtl\/fct_pll.sv/views/pll/fct_pll_model.sv}
for file in $rtl; do
  if [ ! -s "$file" ]; then
    echo "FAIL reset-sim: $file from $design is missing or empty"
    exit 1
  fi
done

models="views/sram/fakeregfile_128x64.v
        views/sram/fakeregfile_64x64.v
        tests/unit/front/ICGx1_ASAP7_75t_R.sv
        $cells/asap7sc7p5t_AO_RVT_TT_201020.v
        $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

# Concurrent assertions are left to Verilator, which Icarus cannot run
name=run
if [ $# -gt 0 ]; then
  name=run_$(echo "$*" | tr -c 'A-Za-z0-9=\n' '_' | tr '=' '-')
fi
image=$out/tb_reset_xcheck.vvp
log=$out/$name.log

if ! iverilog -g2012 -gno-assertions -o "$image" -s tb_reset_xcheck \
     $rtl $models tests/reset/tb_reset_xcheck.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects in always_\* processes" "$out/compile.log" | head -40
  echo "FAIL reset-sim: compile error (see $out/compile.log)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Run and judge
# ----------------------------------------------------------------------------

start=$(date +%s)
vvp -n "$image" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E "^(NOTE|ERROR|UNKNOWN|RESULT)" "$log" | head -60

# A run without its result line, or with any error line, fails
if [ $status -eq 0 ] && grep -q "^RESULT unknown=0 failures=0 " "$log" \
   && grep -q "^PASS tb_reset_xcheck" "$log" && ! grep -q -E "^(ERROR|FAIL)" "$log"; then
  echo "PASS reset-sim ($seconds s, log $log)"
  exit 0
fi
echo "FAIL reset-sim ($seconds s, log $log)"
exit 1
