#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : both levels to GDS, sign-off and project checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff-all
mkdir -p "$LOGS"
export TMPDIR=/tmp

declare -A STATUS
ORDER=()

# step NAME TARGET [MAKE ARGS]: one make target, its log under build/signoff-all
step() {
  local name=$1
  ORDER+=("$name")
  local start=$SECONDS
  if make --no-print-directory "${@:2}" > "$LOGS/$name.log" 2>&1; then
    STATUS[$name]=pass
  else
    STATUS[$name]=fail
  fi
  echo "${STATUS[$name]} $name ($((SECONDS - start)) s)"
  tail -n 3 "$LOGS/$name.log" | sed 's/^/    /'
}

# ============================================================================
# Partition, then the top on its routed views
# ============================================================================

step fct_port_final   fct_port_final

# The partition's sign-off runs beside the top's flow, which reads only the
# partition's final files; the partition, just built, is not made again
step signoff-fct_port signoff-fct_port -o fct_port_final > "$LOGS/signoff-fct_port.summary" &
PORT_SIGNOFF_PID=$!
step fct_top_final    fct_top_final
wait $PORT_SIGNOFF_PID
cat "$LOGS/signoff-fct_port.summary"
STATUS[signoff-fct_port]=$(awk 'NR == 1 { print $1 }' "$LOGS/signoff-fct_port.summary")
ORDER+=(signoff-fct_port)

step signoff-fct_top  signoff-fct_top

# ============================================================================
# Checks that sign-off does not make
# ============================================================================

step scan-sim-fct_port scan-sim-fct_port
step scan-sim-fct_top  scan-sim-fct_top
step reset-sim         reset-sim
step flat-timing       flat-timing
step clock-report      clock-report
step targets-fct_port  targets-fct_port
step targets-fct_top   targets-fct_top

# ============================================================================
# Hand-off views
# ============================================================================

step fct_top_views     fct_top_views
step handoff           handoff

# ============================================================================
# Summary
# ============================================================================

failed=0
for name in "${ORDER[@]}"; do
  if [ "${STATUS[$name]}" != pass ]; then
    failed=$((failed + 1))
    echo "FAILED: $name (log: $LOGS/$name.log)"
  fi
done
echo "$(( ${#ORDER[@]} - failed )) passed, $failed failed"
[ "$failed" = 0 ]
