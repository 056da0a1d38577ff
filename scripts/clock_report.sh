#!/usr/bin/env bash
# ============================================================================
# clock_report.sh : port register clock arrival, both levels, SS and FF
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/fct_top/results/6_final.v}
export FLAT_PORT_NETLIST=${FLAT_PORT_NETLIST:-build/fct_port/results/6_final.v}
export FLAT_PARASITICS=${FLAT_PARASITICS:-spef}
export FLAT_CLOCKS=${FLAT_CLOCKS:-propagated}

out=${CLOCK_DIR:-build/clock-report}
modes=${CLOCK_MODES:-func}
corners=${CLOCK_CORNERS:-"SS FF"}
jobs=${CLOCK_JOBS:-2}
instances=${FLAT_INSTANCES:-"u_port0 u_port1 u_port2 u_port3"}
summary=$out/summary.txt
table=$out/table.md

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
            sta -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl 2>&1 | grep -v "^Warning 1212:"
        local status=${PIPESTATUS[0]}
        echo "session time: $((SECONDS - start)) s, status $status"
        exit "$status"
    } > "$dir/clock.log"
}

rm -f "$summary" "$table"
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

number='-?[0-9]+\.[0-9]'
groups=($instances spine)
failed=0
lines=()
for run in "${runs[@]}"; do
    mode=${run%-*}
    corner=${run#*-}
    dir=$out/$run
    if (( status[$run] != 0 )); then
        echo "clock-report: $mode $corner failed (status ${status[$run]}):" >&2
        grep -h "FLAT-ERROR\|^Error" "$dir/clock.log" >&2
        failed=1
        continue
    fi
    result=$dir/result.txt
    if [[ ! -s $result ]]; then
        echo "clock-report: $mode $corner: no result in $result" >&2
        failed=1
        continue
    fi

    # A CLOCK and an OTHER line for every group, an OFFSET line for every
    # partition, the forwarded clock's line and the session's notes
    expected=$(( 3 * ${#groups[@]} ))
    found=$(grep -cE "^FORWARD $mode $corner \S+( $number){2}\$" "$result" 2>/dev/null)
    for group in "${groups[@]}"; do
        found=$(( found + $(grep -cE "^CLOCK $mode $corner $group [1-9][0-9]*( $number){4}\$" "$result" 2>/dev/null) ))
        found=$(( found + $(grep -cE "^OTHER $mode $corner $group [0-9]+\$" "$result" 2>/dev/null) ))
        if [[ $group != spine ]]; then
            found=$(( found + $(grep -cE "^OFFSET $mode $corner $group $number\$" "$result" 2>/dev/null) ))
        fi
    done
    notes=$(grep -c "^NOTE $mode $corner " "$result" 2>/dev/null)
    if (( found != expected )) || (( $(grep -c . "$result" 2>/dev/null) != expected + notes )); then
        echo "clock-report: $mode $corner: result cannot be read: $result" >&2
        failed=1
        continue
    fi
    while read -r line; do
        lines+=("$line")
    done < <(grep -E "^(CLOCK|OFFSET|FORWARD|NOTE) " "$result")
done

if (( failed )); then
    echo "clock-report: FAIL, no summary written" >&2
    exit 1
fi

{
    echo "# CLOCK mode corner group registers min max mean skew (ps)"
    echo "# OFFSET mode corner partition mean-minus-spine-mean (ps)"
    echo "# FORWARD mode corner driver-of-core_clk_out early late (ps), rising edge"
    printf '%s\n' "${lines[@]}"
} > "$summary"

# ============================================================================
# Table
# ============================================================================

# One row per group and mode, one column block per corner
{
    header="| Group | Mode | Registers |"
    rule="|---|---|---:|"
    for corner in $corners; do
        header+=" $corner min | $corner max | $corner mean | $corner skew | $corner minus spine |"
        rule+="---:|---:|---:|---:|---:|"
    done
    echo "$header"
    echo "$rule"
    for mode in $modes; do
        for group in "${groups[@]}"; do
            count=$(awk -v m="$mode" -v g="$group" '$1 == "CLOCK" && $2 == m && $4 == g {print $5; exit}' "$summary")
            row="| $group | $mode | $count |"
            for corner in $corners; do
                row+=$(awk -v m="$mode" -v c="$corner" -v g="$group" '
                    $1 == "CLOCK"  && $2 == m && $3 == c && $4 == g {clock = sprintf(" %s | %s | %s | %s |", $6, $7, $8, $9)}
                    $1 == "OFFSET" && $2 == m && $3 == c && $4 == g {offset = $5}
                    END {printf "%s %s |", clock, (offset == "" ? "" : offset)}' "$summary")
            done
            echo "$row"
        done
    done
} > "$table"

cat "$summary"
echo
cat "$table"
echo "clock-report: $summary, $table"
