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

# step NAME TARGET [MAKE ARGS]: one make target, its log under build/signoff-all.
# Once the top's flow has failed, a step that needs its final files fails
# unrun, so that no two steps rebuild the top at once.
TOP_NEEDED=" fct_top_views signoff-fct_top flat-timing clock-report targets-fct_top handoff "
step() {
  local name=$1
  ORDER+=("$name")
  if [ "${STATUS[fct_top_final]:-}" = fail ] && [[ $TOP_NEEDED == *" $name "* ]]; then
    STATUS[$name]=fail
    echo "fail $name (not run: fct_top_final failed)"
    return
  fi
  local start=$SECONDS
  if make --no-print-directory "${@:2}" > "$LOGS/$name.log" 2>&1; then
    STATUS[$name]=pass
  else
    STATUS[$name]=fail
  fi
  echo "${STATUS[$name]} $name ($((SECONDS - start)) s)"
  tail -n 3 "$LOGS/$name.log" | sed 's/^/    /'
}

# beside GROUP NAME...: the targets one after another in the background, each
# target named as its step; 'collect GROUP' waits and takes their verdicts
declare -A GROUP_PID
beside() {
  local group=$1
  rm -f "$LOGS/$group.status"
  ( for name in "${@:2}"; do
      step "$name" "$name"
      echo "${STATUS[$name]} $name" >> "$LOGS/$group.status"
    done ) > "$LOGS/$group.summary" 2>&1 &
  GROUP_PID[$group]=$!
}

collect() {
  local group=$1
  wait "${GROUP_PID[$group]}"
  cat "$LOGS/$group.summary"
  local verdict name
  while read -r verdict name; do
    STATUS[$name]=$verdict
    ORDER+=("$name")
  done < "$LOGS/$group.status"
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

# ============================================================================
# Top sign-off, with the checks that need only the final databases beside it
# ============================================================================

beside databases scan-sim-fct_port scan-sim-fct_top reset-sim targets-fct_port fct_top_views
step signoff-fct_top  signoff-fct_top
collect databases

# ============================================================================
# Checks on sign-off's extraction, then the hand-off folder
# ============================================================================

beside clocks clock-report
step flat-timing       flat-timing
collect clocks
step targets-fct_top   targets-fct_top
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
