#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of both levels, both modes, SS and FF
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${FLAT_DIR:-build/flat-timing}
modes=${FLAT_MODES:-"func shift"}
corners=${FLAT_CORNERS:-"SS FF"}
jobs=${FLAT_JOBS:-2}
summary=$out/summary.txt

# ============================================================================
# Sessions
# ============================================================================

script=scripts/flat_timing.tcl
log=flat.log
# shellcheck source=flat_sessions.sh
source scripts/flat_sessions.sh

rm -f "$summary"
mkdir -p "$out"
flat_sessions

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
