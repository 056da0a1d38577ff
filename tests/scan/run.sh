#!/bin/bash
# ============================================================================
# run.sh : gate-level scan shift simulation of one level
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

level=${1:-}
shift || true
port_db=""
port_netlist=""
port_report=""
top_db=""
top_netlist=""
top_report=""
out=""
break_chain=""
seed=${SCAN_SEED:-1}
jobs=${JOBS:-4}

while [ $# -gt 0 ]; do
  case $1 in
    --port-db)      port_db=$2 ;;
    --port-netlist) port_netlist=$2 ;;
    --port-report)  port_report=$2 ;;
    --top-db)       top_db=$2 ;;
    --top-netlist)  top_netlist=$2 ;;
    --top-report)   top_report=$2 ;;
    --out)          out=$2 ;;
    --break)        break_chain=$2 ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done

case $level in
  fct_port|fct_top) ;;
  *) echo "usage: run.sh fct_port|fct_top [--port-db F | --port-netlist F] --port-report F" \
          "[--top-db F | --top-netlist F] [--top-report F] [--out DIR] [--break CHAIN]" >&2
     exit 2 ;;
esac

out=${out:-$root/build/scan-sim/$level}
if [ -n "$break_chain" ]; then
  out=$out/broken$break_chain
fi
mkdir -p "$out"
chains=8

fail() {
  echo "SCAN SHIFT FAIL: $*" >&2
  exit 1
}

# ============================================================================
# Chain lengths from the flow's reports
# ============================================================================

# Rows of chain, elements, lockups, first, last, for chains 0 to 7 in order
report_elements() {
  local report=$1
  [ -s "$report" ] || fail "no scan chain report $report"
  awk -v chains=$chains '
    NR == 1 { next }
    NF == 5 && $1 == count && $2 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $2; count++; next }
    { bad = 1 }
    END { if (bad || count != chains) exit 1 }
  ' "$report" || fail "malformed scan chain report $report"
}

port_lengths=($(report_elements "$port_report")) || exit 1
lengths=("${port_lengths[@]}")
if [ $level = fct_top ]; then
  top_lengths=($(report_elements "$top_report")) || exit 1
  partitions=4
  for chain in $(seq 0 $((chains - 1))); do
    lengths[$chain]=$((partitions * port_lengths[chain] + top_lengths[chain]))
  done
fi

# ============================================================================
# Netlists
# ============================================================================

# Written from a database unless a netlist is given
netlist_of() {
  local database=$1 netlist=$2 name=$3
  if [ -n "$netlist" ]; then
    [ -s "$netlist" ] || fail "no netlist $netlist"
    echo "$netlist"
    return
  fi
  [ -s "$database" ] || fail "no database $database"
  local written=$out/$name.v
  rm -f "$written"
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$written" > "$out/write_$name.tcl"
  openroad -no_init -no_splash -exit "$out/write_$name.tcl" > "$out/write_$name.log" 2>&1 \
    || fail "netlist of $database not written, see $out/write_$name.log"
  [ -s "$written" ] || fail "netlist of $database not written, see $out/write_$name.log"
  echo "$written"
}

# The flow writes the report at global placement, so a report newer than the
# database comes from a run that has not reached that database yet
current() {
  local database=$1 report=$2
  if [ -n "$database" ] && [ "$report" -nt "$database" ]; then
    fail "$report is newer than $database"
  fi
}

current "$port_db" "$port_report"
netlists=($(netlist_of "$port_db" "$port_netlist" fct_port)) || exit 1
if [ $level = fct_top ]; then
  current "$top_db" "$top_report"
  netlists+=($(netlist_of "$top_db" "$top_netlist" fct_top)) || exit 1
fi

# A copy of the level's own netlist with one scan input tied low
if [ -n "$break_chain" ]; then
  own=${netlists[-1]}
  own_report=$port_report
  if [ $level = fct_top ]; then
    own_report=$top_report
  fi
  python3 "$here/break_chain.py" --netlist "$own" --report "$own_report" --chain "$break_chain" \
    --out "$out/$level.broken.v" || fail "chain $break_chain not broken"
  netlists[-1]=$out/$level.broken.v
fi

# ============================================================================
# Cell models
# ============================================================================

macros=("$root/views/sram/fakeregfile_128x64.v" "$root/views/sram/fakeregfile_64x64.v")
model_args=()
for netlist in "${netlists[@]}"; do
  model_args+=(--netlist "$netlist")
done
for macro in "${macros[@]}"; do
  model_args+=(--other "$macro")
done

# The PLL is held idle, since shift mode clocks every domain from test_clk
python3 "$here/cell_models.py" "${model_args[@]}" --idle-macro "$root/views/pll/fct_pll_tt.lib" \
  --out "$out/cells.v" || fail "cell models not written"

# ============================================================================
# Build
# ============================================================================

# Unoptimized C++ builds four times faster, and the run takes a second anyway
rm -rf "$out/obj"
if ! verilator --binary --timing -j "$jobs" --build-jobs "$jobs" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
      -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
      --top-module tb_scan_shift -GLEVEL="\"$level\"" -GCHAINS=$chains -Mdir "$out/obj" \
      "$out/cells.v" "${macros[@]}" "${netlists[@]}" "$here/tb_scan_shift.sv" \
      > "$out/verilate.log" 2>&1; then
  tail -20 "$out/verilate.log" >&2
  fail "build of $level failed, see $out/verilate.log"
fi

# ============================================================================
# Flush
# ============================================================================

# Flip-flops and latches start from random values, so an output that still
# depends on its initial state after the flush shows as a mismatch
plusargs=(+verilator+seed+$seed +verilator+rand+reset+2 +seed=$seed)
for chain in $(seq 0 $((chains - 1))); do
  plusargs+=(+length$chain=${lengths[chain]})
done

echo "$level: ${netlists[*]}"
status=0
"$out/obj/Vtb_scan_shift" "${plusargs[@]}" 2>&1 | tee "$out/sim.log" || status=$?
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$out/sim.log"; then
  fail "$level, see $out/sim.log"
fi
