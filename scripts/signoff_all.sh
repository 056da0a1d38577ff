#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : release 1.0 and its ECO, sign-off and project checks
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
  [fct_port_eco_final]="fct_port_final fct_port_eco_synth"
  [signoff-fct_port]="fct_port_final"
  [signoff-fct_port_eco]="fct_port_eco_final"
  [fct_top_eco_final]="fct_top_final fct_port_final fct_port_eco_layout fct_port_eco_final"
  [fct_top_eco_views]="fct_top_eco_final"
  [fct_top_views]="fct_top_final"
  [signoff-fct_top]="fct_top_final"
  [signoff-fct_top_eco]="fct_top_eco_final"
  [scan-sim-fct_port_eco]="fct_port_eco_final"
  [scan-sim-fct_top_eco]="fct_top_eco_final"
  [targets-fct_port_eco]="fct_port_eco_final"
  [flat-timing-eco]="fct_top_eco_final"
  [clock-report-eco]="fct_top_eco_final"
  [targets-fct_top_eco]="fct_top_eco_final"
  [handoff-eco]="fct_top_eco_views"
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
# Release 1.0 partition, with the patched RTL beside it
# ============================================================================

beside source fct_port_eco_synth reset-sim-eco
step fct_port_final
collect source

# ============================================================================
# Top flow, with the ECO partition and both partition sign-offs beside it
# ============================================================================

# The ECO's detailed routing (about 22 GB) overlaps the top's flow and never
# a top sign-off. Both flows keep their eight threads, about 16 on 15 cores
# until the ECO is routed, then 14 with a partition sign-off.
beside partition fct_port_eco_final signoff-fct_port signoff-fct_port_eco
step fct_top_final
collect partition

# ============================================================================
# Release 1.0 top sign-off, with the ECO top and both levels' views beside it
# ============================================================================

beside views fct_top_eco_final fct_top_eco_views fct_top_views
step signoff-fct_top
collect views

# ============================================================================
# ECO top sign-off, with the checks that need only the final databases
# ============================================================================

beside databases scan-sim-fct_port_eco scan-sim-fct_top_eco targets-fct_port_eco
step signoff-fct_top_eco
collect databases

# ============================================================================
# Checks on the ECO sign-off extraction, then the hand-off folder
# ============================================================================

beside clocks clock-report-eco targets-fct_top_eco
step flat-timing-eco
collect clocks
step handoff-eco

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
