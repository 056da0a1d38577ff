#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of both levels, both modes, SS and FF
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/fct_top/results/6_final.v}
export FLAT_PORT_NETLIST=${FLAT_PORT_NETLIST:-build/fct_port/results/6_final.v}
export FLAT_PARASITICS=${FLAT_PARASITICS:-spef}
export FLAT_CLOCKS=${FLAT_CLOCKS:-propagated}

out=${FLAT_DIR:-build/flat-timing}
modes=${FLAT_MODES:-"func shift"}
corners=${FLAT_CORNERS:-"SS FF"}
jobs=${FLAT_JOBS:-2}
summary=$out/summary.txt

# ============================================================================
# Parasitics
# ============================================================================

# The sign-off extraction of a corner is preferred, unless it is older than the
# netlist that it must annotate
parasitics_for() {
    local level=$1 corner=$2 netlist=$3
    local signoff=build/signoff/$level/parasitics/$corner.spef
    if [[ -f $signoff && ! $signoff -ot $netlist ]]; then
        echo "$signoff"
    else
        echo "build/$level/results/6_final.spef"
    fi
}

# ============================================================================
# Sessions
# ============================================================================

run_session() {
    local mode=$1 corner=$2
    local dir=$out/$mode-$corner
    mkdir -p "$dir"
    rm -f "$dir/result.txt"
    local top_spef=${FLAT_TOP_SPEF:-$(parasitics_for fct_top "$corner" "$FLAT_TOP_NETLIST")}
    local port_spef=${FLAT_PORT_SPEF:-$(parasitics_for fct_port "$corner" "$FLAT_PORT_NETLIST")}
    local start=$SECONDS
    {
        echo "netlists: $FLAT_TOP_NETLIST $FLAT_PORT_NETLIST"
        echo "parasitics: $FLAT_PARASITICS ($top_spef $port_spef), clocks: $FLAT_CLOCKS"
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$dir FLAT_TOP_SPEF=$top_spef FLAT_PORT_SPEF=$port_spef \
            sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl 2>&1 | grep -v "^Warning 1212:"
        local status=${PIPESTATUS[0]}
        echo "session time: $((SECONDS - start)) s, status $status"
        exit "$status"
    } > "$dir/flat.log"
}

rm -f "$summary"
mkdir -p "$out"

declare -A status
runs=()
for mode in $modes; do
    for corner in $corners; do
        runs+=("$mode-$corner")
    done
done

# At most $jobs sessions side by side, one thread each
pending=()
for run in "${runs[@]}"; do
    run_session "${run%-*}" "${run#*-}" &
    pending+=("$!:$run")
    if (( ${#pending[@]} >= jobs )); then
        for entry in "${pending[@]}"; do
            wait "${entry%%:*}"
            status[${entry#*:}]=$?
        done
        pending=()
    fi
done
for entry in "${pending[@]}"; do
    wait "${entry%%:*}"
    status[${entry#*:}]=$?
done

# ============================================================================
# Summary
# ============================================================================

number='-?[0-9]+\.[0-9]{3}'
failed=0
flat_lines=()
other_lines=()
for run in "${runs[@]}"; do
    mode=${run%-*}
    corner=${run#*-}
    dir=$out/$run
    if (( status[$run] != 0 )); then
        echo "flat-timing: $mode $corner failed (status ${status[$run]}):" >&2
        grep -h "FLAT-ERROR\|^Error" "$dir/flat.log" >&2
        failed=1
        continue
    fi
    result=$dir/result.txt
    flat=$(grep -E "^FLAT $mode $corner( $number){4}\$" "$result" 2>/dev/null)
    violating=$(grep -E "^VIOLATING $mode $corner [0-9]+ [0-9]+\$" "$result" 2>/dev/null)
    crossings=$(grep -cE "^CROSS $mode $corner \S+ (into|from)( $number){2}\$" "$result" 2>/dev/null)
    lines=$(grep -c . "$result" 2>/dev/null)
    notes=$(grep -c "^NOTE $mode $corner " "$result" 2>/dev/null)
    if [[ -z $flat || -z $violating || $crossings -eq 0 || $lines -ne $((2 + crossings + notes)) ]]; then
        echo "flat-timing: $mode $corner: result cannot be read: $result" >&2
        failed=1
        continue
    fi
    flat_lines+=("$flat")
    other_lines+=("$violating")
    while read -r line; do
        other_lines+=("$line")
    done < <(grep -E "^(CROSS|NOTE) " "$result")
done

if (( failed )); then
    echo "flat-timing: FAIL, no summary written" >&2
    exit 1
fi

printf '%s\n' "${flat_lines[@]}" "${other_lines[@]}" > "$summary"
cat "$summary"
echo "flat-timing: $summary"
