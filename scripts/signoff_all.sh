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

# Each step reads what the targets listed against it have built. Make is told
# not to build them again (-o), since another step may be reading them at the
# time: in release 1.0 two steps rebuilt the top at once in one swap folder.
# A step also fails unrun once one of them has failed.
declare -A BUILT=(
  [fct_top_final]="fct_port_final"
  [signoff-fct_port]="fct_port_final"
  [fct_top_views]="fct_top_final"
  [signoff-fct_top]="fct_top_final"
  [scan-sim-fct_port]="fct_port_final"
  [scan-sim-fct_top]="fct_top_final"
  [targets-fct_port]="fct_port_final"
  [flat-timing]="fct_top_final"
  [clock-report]="fct_top_final"
  [targets-fct_top]="fct_top_final"
  [handoff]="fct_top_views"
)

# step TARGET: one make target, its log under build/signoff-all
step() {
  local name=$1 built
  local arguments=()
  ORDER+=("$name")
  for built in ${BUILT[$name]:-}; do
    if [ "${STATUS[$built]:-}" = fail ]; then
      STATUS[$name]=fail
      echo "not run: $built failed" > "$LOGS/$name.log"
      echo "fail $name (not run: $built failed)"
      return
    fi
    arguments+=(-o "$built")
  done
  local start=$SECONDS
  if make --no-print-directory "$name" "${arguments[@]}" > "$LOGS/$name.log" 2>&1; then
    STATUS[$name]=pass
  else
    STATUS[$name]=fail
  fi
  echo "${STATUS[$name]} $name ($((SECONDS - start)) s)"
  tail -n 3 "$LOGS/$name.log" | sed 's/^/    /'
}

# beside GROUP TARGET...: the steps one after another in the background;
# 'collect GROUP' waits and takes their verdicts
declare -A GROUP_PID
beside() {
  local group=$1
  rm -f "$LOGS/$group.status"
  ( for name in "${@:2}"; do
      step "$name"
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
# Partition, with the reset simulation beside it
# ============================================================================

beside source reset-sim
step fct_port_final
collect source

# ============================================================================
# Top flow, with the partition's sign-off beside it
# ============================================================================

beside partition signoff-fct_port
step fct_top_final
collect partition

# ============================================================================
# Top sign-off, with the checks that need only the final databases
# ============================================================================

beside databases fct_top_views scan-sim-fct_port scan-sim-fct_top targets-fct_port
step signoff-fct_top
collect databases

# ============================================================================
# Checks on sign-off's extraction, then the hand-off folder
# ============================================================================

beside clocks clock-report targets-fct_top
step flat-timing
collect clocks
step handoff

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
