#!/bin/bash
# ============================================================================
# run.sh : lane front unit regression
# ============================================================================

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${UNIT_BUILD:-$root/build}/front
jobs=${JOBS:-4}

"$here/build.sh" || exit 1
mkdir -p "$out/log"
rm -f "$out"/log/*.log
cases=$out/cases.txt
: > "$cases"

# one line per case: name, expected outcome, plusargs
add() {
  echo "$*" >> "$cases"
}

# ----------------------------------------------------------------------------
# Marker spacing, gap patterns, offsets and skew up to 285 ns
# ----------------------------------------------------------------------------
for spacing in 13 14 15 16; do
  for pattern in burst line; do
    for seed in 1 2; do
      lag=$(( (spacing * 997 + seed * 1231) % 8000 ))
      add "basic_${spacing}_${pattern}_${seed} pass +spacing=$spacing +pattern=$pattern +seed=$seed" \
          "+cycles=20000 +lag_bits=$lag +lag_lane=$seed"
    done
  done
done

# ----------------------------------------------------------------------------
# 290 ns (8135 bits) at every gap phase: aligned, nothing lost
# ----------------------------------------------------------------------------
for phase in $(seq 0 39); do
  for lane in 1 2 3; do
    add "skew290_${phase}_${lane} pass +spacing=$((12 + lane)) +seed=$((phase * 7 + lane))" \
        "+cycles=9000 +lag_bits=8135 +lag_phase=$phase +lag_lane=$lane"
  done
  add "skew290_line_${phase} pass +pattern=line +spacing=$((13 + phase % 4)) +seed=$((phase * 11 + 5))" \
      "+cycles=9000 +lag_bits=8135 +lag_phase=$phase +lag_lane=$((phase % 4))"
done

# ----------------------------------------------------------------------------
# 295 ns (8275 bits): a fault where the gap phase is worst, never bad data
# ----------------------------------------------------------------------------
for phase in $(seq 0 39); do
  for lane in 1 2 3; do
    add "skew295_${phase}_${lane} pass +spacing=$((12 + lane)) +seed=$((phase * 7 + lane))" \
        "+cycles=9000 +lag_bits=8275 +lag_phase=$phase +lag_lane=$lane +allow_fault=1 +min_codewords=0"
  done
done
for phase in 16 20 24; do
  for lane in 1 2 3; do
    add "fault295_${phase}_${lane} pass +spacing=$((12 + lane)) +seed=$((phase * 7 + lane))" \
        "+cycles=9000 +lag_bits=8275 +lag_phase=$phase +lag_lane=$lane +expect_fault=1 +min_codewords=0"
  done
done

# ----------------------------------------------------------------------------
# Up to three bit errors in markers with lock lost after one bad marker
# ----------------------------------------------------------------------------
for spacing in 13 14 15 16; do
  for seed in 1 2; do
    add "markers3_${spacing}_${seed} pass +spacing=$spacing +seed=$((spacing * 100 + seed))" \
        "+cycles=20000 +marker_errors=3 +lock_bad=1 +lag_bits=$((seed * 3000))"
  done
done

# ----------------------------------------------------------------------------
# Lock loss on one lane (four bad bits per marker), relock, resume
# ----------------------------------------------------------------------------
for lane in 0 1 2 3; do
  add "loss_${lane} pass +spacing=$((13 + lane)) +seed=$((40 + lane)) +cycles=20000" \
      "+loss_lane=$lane +loss_marker=10 +lock_bad=2 +expect_loss=1 +lag_bits=$((lane * 2500)) +lag_lane=$(( (lane + 1) % 4 ))"
done
for lane in 1 2 3; do
  add "loss_period_${lane} pass +spacing=$((12 + lane)) +seed=$((70 + lane)) +cycles=20000" \
      "+loss_lane=$lane +loss_marker=10 +lock_good=1 +lock_bad=1 +expect_loss=1 +lag_bits=$((lane * 2000)) +lag_lane=$lane"
done

# ----------------------------------------------------------------------------
# Every marker of one lane bad from the tenth on, at the reset lock_bad of 4
# ----------------------------------------------------------------------------
for lane in 0 3; do
  add "bad_markers_${lane} pass +spacing=$((13 + lane)) +seed=$((60 + lane)) +cycles=20000" \
      "+loss_lane=$lane +loss_marker=10 +loss_forever=1 +expect_loss=1 +lag_bits=2000 +lag_lane=$(( (lane + 1) % 4 ))"
done

# ----------------------------------------------------------------------------
# Lane timeout: a signal loss on each lane, and pauses at the bounds of the
# timeout (192 cycles never, 256 always) at many phases of the shared tick
# ----------------------------------------------------------------------------
for lane in 0 1 2 3; do
  for pattern in burst line; do
    add "timeout_${lane}_${pattern} pass +spacing=$((13 + lane)) +seed=$((110 + lane)) +cycles=16000 +pattern=$pattern" \
        "+stop_lane=$lane +stop_at=$((6000 + lane * 37)) +stop_for=400 +expect_timeout=1 +expect_loss=1 +lag_bits=$((lane * 1100 + 200)) +lag_lane=$(( (lane + 2) % 4 ))"
  done
done
for phase in $(seq 0 7 63); do
  add "pause192_${phase} pass +spacing=13 +seed=$((120 + phase)) +cycles=12000 +pattern=burst" \
      "+stop_lane=$((phase % 4)) +stop_at=$((6000 + phase)) +stop_for=192 +stop_lose=0 +lag_bits=1000 +lag_lane=$(( (phase + 1) % 4 ))"
  add "pause256_${phase} pass +spacing=13 +seed=$((130 + phase)) +cycles=14000 +pattern=line" \
      "+stop_lane=$((phase % 4)) +stop_at=$((6000 + phase)) +stop_for=256 +stop_lose=0 +expect_timeout=1 +expect_loss=1 +lag_bits=1000 +lag_lane=$(( (phase + 1) % 4 ))"
done

# ----------------------------------------------------------------------------
# cw_ready low for stretches
# ----------------------------------------------------------------------------
for seed in 1 2 3 4; do
  add "stall_${seed} pass +spacing=$((12 + seed)) +seed=$((80 + seed)) +cycles=30000" \
      "+stall=30 +lag_bits=$((seed * 1500)) +pattern=line"
done
for seed in 1 2; do
  add "stall_fault_${seed} pass +spacing=$((13 + seed)) +seed=$((90 + seed)) +cycles=30000" \
      "+stall=300 +lag_bits=$((seed * 3000)) +expect_fault=1 +min_codewords=0"
done

# ----------------------------------------------------------------------------
# Port disabled in mid-traffic
# ----------------------------------------------------------------------------
for seed in 1 2; do
  add "disable_${seed} pass +spacing=$((13 + seed)) +seed=$((95 + seed)) +cycles=16000" \
      "+disable_at=$((4000 + seed * 777)) +disable_for=$((seed * 150)) +lag_bits=$((seed * 3500))"
done

# ----------------------------------------------------------------------------
# Marker spacing changed in mid-traffic: a missing marker realigns
# ----------------------------------------------------------------------------
for spacing in 12 14; do
  add "spacing_change_${spacing} pass +spacing=13 +seed=77 +cycles=16000 +cfg_change_at=4000" \
      "+cfg_spacing=$spacing +lag_bits=3000"
done

# ----------------------------------------------------------------------------
# A bit flipped on the line without the checker's knowledge must fail
# ----------------------------------------------------------------------------
add "wrong_input fail +spacing=13 +seed=5 +cycles=8000 +wrong=1"

# ----------------------------------------------------------------------------
# Run and compare with the expected outcome
# ----------------------------------------------------------------------------
run_case() {
  local name=$1
  local expect=$2
  shift 2
  local log=$out/log/$name.log
  "$out/obj/tb_lane_front" "$@" > "$log" 2>&1
  local got=fail
  if grep -q "^PASS" "$log"; then
    got=pass
  fi
  if [ "$got" = "$expect" ]; then
    echo "ok      $name ($got)"
  else
    echo "WRONG   $name (expected $expect, got $got)"
  fi
}
export -f run_case
export out

xargs -P "$jobs" -L 1 bash -c 'run_case "$@"' _ < "$cases" | sort > "$out/summary.txt"

# four-state reset check under Icarus
mkdir -p "$out/icarus"
if iverilog -g2012 -gno-assertions -o "$out/icarus/reset.vvp" -s tb_front_reset \
     "$root"/rtl/fct_pkg.sv "$root"/rtl/fct_clock_gate.sv "$root"/rtl/fct_checks_arm.sv "$root"/rtl/fct_sram_tp_128x64.sv \
     "$root"/views/sram/fakeregfile_128x64.v "$here"/ICGx1_ASAP7_75t_R.sv \
     "$root"/rtl/fct_lane_lock.sv "$root"/rtl/fct_deskew.sv "$root"/rtl/fct_reinterleave.sv \
     "$root"/rtl/fct_lane_front.sv "$here"/tb_front_reset.sv > "$out/log/reset_four_state.log" 2>&1 \
   && vvp -n "$out/icarus/reset.vvp" >> "$out/log/reset_four_state.log" 2>&1 \
   && grep -q "^PASS" "$out/log/reset_four_state.log"; then
  echo "ok      reset_four_state (pass)" >> "$out/summary.txt"
else
  echo "WRONG   reset_four_state (expected pass, got fail)" >> "$out/summary.txt"
fi

total=$(wc -l < "$out/summary.txt")
wrong=$(grep -c "^WRONG" "$out/summary.txt")
grep "^WRONG" "$out/summary.txt"
echo "cases: $total, as expected: $((total - wrong)), not as expected: $wrong"
for group in skew290 skew290_line skew295; do
  grep -h "^result" "$out"/log/${group}_[0-9]*.log \
    | awk -v group="$group" '{ for (i = 1; i <= NF; i++) { if ($i == "unread") { u = $(i + 1) + 0 } if ($i == "faults") { f = $(i + 1) + 0 } }
                               if (u > max) max = u; if (f > 0) faulted++ ; runs++ }
                             END { printf "%-13s runs %3d, max unread %3d, runs with a fault %3d\n", group, runs, max, faulted }'
done
[ "$wrong" -eq 0 ]
