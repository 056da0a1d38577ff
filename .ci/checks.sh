#!/usr/bin/env bash
# ============================================================================
# checks.sh : the CI checks, run side by side with one summary
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

rm -rf build/ci
LOGS=build/ci/logs
mkdir -p "$LOGS"
export TMPDIR=/tmp

MAKE_CI="make --no-print-directory"

# Sign-off groups that need no layout. The top's run has more mutants to
# simulate, so it gets the larger share of the cores.
FUNCTION_CHECKS=lock,design,bench,mutants,coverage
TOP_FUNCTION_CORES=6
PORT_FUNCTION_CORES=4

declare -A STATUS PIDS
ORDER=()

# start NAME COMMAND...: a check in the background, its log under build/ci/logs
start() {
  local name=$1
  shift
  echo "$SECONDS" > "$LOGS/$name.start"
  ( "$@" > "$LOGS/$name.log" 2>&1
    echo "$? $SECONDS" > "$LOGS/$name.rc" ) &
  PIDS[$name]=$!
}

# finish NAME: the result of a check once it has ended, with its start and end
# in seconds from the start of CI
finish() {
  local name=$1
  wait "${PIDS[$name]}"
  ORDER+=("$name")
  local code end began
  read -r code end < "$LOGS/$name.rc" || code=missing
  began=$(cat "$LOGS/$name.start")
  if [ "$code" = 0 ]; then
    STATUS[$name]=pass
  else
    STATUS[$name]=fail
  fi
  echo "${STATUS[$name]} $name ($began to ${end:-?} s)"
  tail -n 5 "$LOGS/$name.log" | sed 's/^/    /'
}

run() {
  start "$@"
  finish "$1"
}

# ============================================================================
# From the start: partition placement, function checks and unit tests
# ============================================================================

start fct_port_place     $MAKE_CI ci-fct_port-place

start function-fct_top   $MAKE_CI function-fct_top FUNCTION_CHECKS=$FUNCTION_CHECKS SIGNOFF_CORES=$TOP_FUNCTION_CORES
start function-fct_port  $MAKE_CI function-fct_port FUNCTION_CHECKS=$FUNCTION_CHECKS SIGNOFF_CORES=$PORT_FUNCTION_CORES
start unit-test          $MAKE_CI unit-test

run model-test           $MAKE_CI model-test
run reset-sim            $MAKE_CI reset-sim

# The top's early run is on its synthesized netlist, as CI does not place it
run fct_top_synth        $MAKE_CI ci-fct_top-synth
start early-fct_top      $MAKE_CI ci-early-fct_top

# ============================================================================
# Partition at global placement
# ============================================================================

finish fct_port_place

start flow-checks        $MAKE_CI ci-fct_port-checks
start early-fct_port     $MAKE_CI ci-early-fct_port
start scan-sim-fct_port  $MAKE_CI ci-scan-sim-fct_port
start check-floorplan    $MAKE_CI ci-fct_port-floorplan

# ============================================================================
# Top floorplan on views of the placed partition
# ============================================================================

# The floorplan target copies the synthesized netlist again, so the early run
# that reads it must have ended
finish early-fct_top

run fct_top_floorplan    $MAKE_CI ci-fct_top-floorplan
start top-flow-checks    $MAKE_CI ci-fct_top-checks
start check-top-floorplan $MAKE_CI ci-fct_top-check-floorplan
start power-sources      $MAKE_CI ci-power-sources

# The project's own target checks, each seen to fail on a bad input
start targets-selftest   $MAKE_CI ci-targets-selftest

for name in flow-checks early-fct_port scan-sim-fct_port check-floorplan top-flow-checks check-top-floorplan \
            power-sources targets-selftest unit-test function-fct_port function-fct_top; do
  finish "$name"
done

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
