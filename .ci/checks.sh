#!/usr/bin/env bash
# ============================================================================
# checks.sh : the CI checks, run side by side with one summary
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"
export TMPDIR=/tmp

# Sign-off groups that need no layout
FUNCTION_CHECKS_PORT=lock,design,bench,mutants,coverage
FUNCTION_CHECKS_TOP=lock,design,bench,mutants,coverage

declare -A STATUS
ORDER=()

# run NAME COMMAND...: one check, its log under build/ci
run() {
  local name=$1
  shift
  ORDER+=("$name")
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    STATUS[$name]=pass
  else
    STATUS[$name]=fail
  fi
  echo "${STATUS[$name]} $name ($((SECONDS - start)) s)"
  tail -n 5 "$LOGS/$name.log" | sed 's/^/    /'
}

# collect NAME: the result of a check that ran in the background
collect() {
  local name=$1
  ORDER+=("$name")
  if [ "$(cat "$LOGS/$name.rc" 2>/dev/null)" = 0 ]; then
    STATUS[$name]=pass
  else
    STATUS[$name]=fail
  fi
  echo "${STATUS[$name]} $name"
  tail -n 5 "$LOGS/$name.log" | sed 's/^/    /'
}

# ============================================================================
# Placement of the main partition, in the background
# ============================================================================

( make --no-print-directory fct_port_place > "$LOGS/fct_port_place.log" 2>&1
  echo $? > "$LOGS/fct_port_place.rc" ) &
PLACE_PID=$!

# ============================================================================
# Model, function and constraints
# ============================================================================

run model-test          make --no-print-directory model-test
run reset-sim           make --no-print-directory reset-sim

# Both levels' function checks side by side; each builds the whole bench
( make --no-print-directory function-fct_port FUNCTION_CHECKS=$FUNCTION_CHECKS_PORT SIGNOFF_CORES=3 \
    > "$LOGS/function-fct_port.log" 2>&1
  echo $? > "$LOGS/function-fct_port.rc" ) &
PORT_FUNCTION_PID=$!
run function-fct_top    make --no-print-directory function-fct_top  FUNCTION_CHECKS=$FUNCTION_CHECKS_TOP SIGNOFF_CORES=3
wait $PORT_FUNCTION_PID
collect function-fct_port

# Unit benches of the partition's and the spine's units
( make --no-print-directory unit-test > "$LOGS/unit-test.log" 2>&1
  echo $? > "$LOGS/unit-test.rc" ) &
UNIT_PID=$!

run early-fct_top       make --no-print-directory early-fct_top

# ============================================================================
# Placed partition
# ============================================================================

wait $PLACE_PID
collect fct_port_place

# Scan flush of the placed partition's chains, beside the checks below
( make --no-print-directory scan-sim-fct_port > "$LOGS/scan-sim-fct_port.log" 2>&1
  echo $? > "$LOGS/scan-sim-fct_port.rc" ) &
SCAN_PID=$!

( make --no-print-directory early-fct_port > "$LOGS/early-fct_port.log" 2>&1
  echo $? > "$LOGS/early-fct_port.rc" ) &
EARLY_PID=$!

run check-floorplan     make --no-print-directory fct_port_check

# The top's floorplan on views of the placed partition, and its targets
run fct_top_floorplan   make --no-print-directory fct_top_floorplan
run check-top-floorplan make --no-print-directory fct_top_check_floorplan
run power-sources       make --no-print-directory check-power-sources

# The project's own target checks, each seen to fail on a bad input
run targets-selftest    make --no-print-directory targets-selftest

wait $EARLY_PID
collect early-fct_port
wait $SCAN_PID
collect scan-sim-fct_port
wait $UNIT_PID
collect unit-test

# ============================================================================
# Summary
# ============================================================================

passed=0
failed=0
for name in "${ORDER[@]}"; do
  if [ "${STATUS[$name]}" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: $name (log: $LOGS/$name.log)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
