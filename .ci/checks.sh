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
FUNCTION_CHECKS_PORT=lock,design,bench
FUNCTION_CHECKS_TOP=lock,design,bench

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
run function-fct_port   make --no-print-directory function-fct_port FUNCTION_CHECKS=$FUNCTION_CHECKS_PORT
run function-fct_top    make --no-print-directory function-fct_top  FUNCTION_CHECKS=$FUNCTION_CHECKS_TOP
run early-fct_top       make --no-print-directory early-fct_top

# ============================================================================
# Placed partition
# ============================================================================

wait $PLACE_PID
ORDER+=(fct_port_place)
if [ "$(cat "$LOGS/fct_port_place.rc")" = 0 ]; then
  STATUS[fct_port_place]=pass
else
  STATUS[fct_port_place]=fail
fi
echo "${STATUS[fct_port_place]} fct_port_place"
tail -n 5 "$LOGS/fct_port_place.log" | sed 's/^/    /'

run early-fct_port      make --no-print-directory early-fct_port
run check-floorplan     make --no-print-directory fct_port_check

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
