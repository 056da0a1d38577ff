#!/usr/bin/env bash
# ============================================================================
# clock_report.sh : port register clock arrival, both levels, SS and FF
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${CLOCK_DIR:-build/clock-report}
modes=${CLOCK_MODES:-func}
corners=${CLOCK_CORNERS:-"SS FF"}
jobs=${CLOCK_JOBS:-2}
instances=${FLAT_INSTANCES:-"u_port0 u_port1 u_port2 u_port3"}
summary=$out/summary.txt
table=$out/table.md

# ============================================================================
# Sessions
# ============================================================================

script=scripts/clock_report.tcl
log=clock.log
# shellcheck source=flat_sessions.sh
source scripts/flat_sessions.sh

rm -f "$summary" "$table"
mkdir -p "$out"
flat_sessions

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
