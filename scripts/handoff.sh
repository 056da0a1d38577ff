#!/usr/bin/env bash
# ============================================================================
# handoff.sh : subsystem views for chip integration, one folder
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${HANDOFF_DIR:-build/handoff}
top=${HANDOFF_TOP:-build/fct_top}
port=${HANDOFF_PORT:-build/fct_port}
signoff=${HANDOFF_SIGNOFF:-build/signoff}
top_signoff=${HANDOFF_TOP_SIGNOFF:-$signoff/fct_top}
port_signoff=${HANDOFF_PORT_SIGNOFF:-$signoff/fct_port}
logs=$out/logs
threads=4
start=$SECONDS

declare -A signoff_corner=([slow]=SS [typical]=TT [fast]=FF)
declare -A pll_corner=([slow]=ss [typical]=tt [fast]=ff)
corners="slow typical fast"

fail() {
    echo "handoff: FAIL: $*" >&2
    exit 1
}

# ============================================================================
# Inputs
# ============================================================================

unusable=()

# require FILE [SOURCE]: present and not empty, and when a SOURCE is given,
# written after it
require() {
    local file=$1 source=${2:-}
    if [[ ! -s $file ]]; then
        unusable+=("missing or empty: $file")
    elif [[ -n $source && $file -ot $source ]]; then
        unusable+=("older than $source: $file")
    fi
}

for tool in openroad sta klayout sha256sum; do
    command -v "$tool" > /dev/null || unusable+=("tool not found: $tool")
done

top_odb=$top/results/6_final.odb
port_odb=$port/results/6_final.odb
require "$top_odb"
require "$port_odb"
require "$top/results/6_final.gds"
require "$top/results/6_final.v"
require "$port/results/6_final.v"
require "$top/views/fct_top.lef" "$top_odb"
require "$top/partition/fct_port.lef" "$port_odb"
for corner in $corners; do
    require "$top/views/fct_top_$corner.lib" "$top_odb"
    require "$top/views/fct_top_$corner.sdc" "$top_odb"
    require "$top/partition/fct_port_$corner.lib" "$port_odb"
    require "$top/partition/fct_port_$corner.sdc" "$port_odb"
    require "$top_signoff/parasitics/${signoff_corner[$corner]}.spef" "$top_odb"
    require "$port_signoff/parasitics/${signoff_corner[$corner]}.spef" "$port_odb"
    require "views/pll/fct_pll_${pll_corner[$corner]}.lib"
done
require views/pll/fct_pll.lef
require views/pll/fct_pll_model.sv
require rtl/fct_pll.sv
for level in fct_top fct_port; do
    for mode in func shift; do
        require "constraints/$level.$mode.sdc"
    done
done

if (( ${#unusable[@]} )); then
    printf 'handoff: %s\n' "${unusable[@]}" >&2
    fail "${#unusable[@]} inputs cannot be used, no views written"
fi

# ============================================================================
# Copied views
# ============================================================================

rm -rf "$out"
mkdir -p "$logs"

copy() {
    cp "$1" "$out/$2" || fail "cannot copy $1 to $out/$2"
}

copy "$top/results/6_final.gds"     fct_top.gds
copy "$top/results/6_final.v"       fct_top.v
copy "$port/results/6_final.v"      fct_port.v
copy "$top/views/fct_top.lef"       fct_top.lef
copy "$top/partition/fct_port.lef"  fct_port.lef
copy views/pll/fct_pll.lef          fct_pll.lef
copy views/pll/fct_pll_model.sv     fct_pll_model.sv
copy rtl/fct_pll.sv                 fct_pll.sv

# Sign-off's extraction is the same at every corner, since ASAP7 has one rule
# file, but each corner still gets a file of its own
for corner in $corners; do
    sign=${signoff_corner[$corner]}
    pll=${pll_corner[$corner]}
    copy "$top/views/fct_top_$corner.lib"         "fct_top_$corner.lib"
    copy "$top/partition/fct_port_$corner.lib"    "fct_port_$corner.lib"
    copy "$top_signoff/parasitics/$sign.spef"     "fct_top_$corner.spef"
    copy "$port_signoff/parasitics/$sign.spef"    "fct_port_$corner.spef"
    copy "views/pll/fct_pll_$pll.lib"             "fct_pll_$pll.lib"
done

# ============================================================================
# Resolved SDC and GDS cell list, side by side
# ============================================================================

# resolve LEVEL MODE: the mode's SDC written out resolved, then read back
# into a session without the project's Tcl, which must time alike
resolve() {
    local level=$1 mode=$2
    local odb=$top_odb
    [[ $level == fct_port ]] && odb=$port_odb
    local figures=$logs/$level.$mode.figures
    HANDOFF_LEVEL=$level HANDOFF_ODB=$odb HANDOFF_SDC=constraints/$level.$mode.sdc \
        HANDOFF_OUTPUT=$out/$level.$mode.sdc HANDOFF_FIGURES=$figures \
        HANDOFF_PORT_LIB_DIR=$out \
        HANDOFF_SPEF_SS=$out/${level}_slow.spef HANDOFF_SPEF_TT=$out/${level}_typical.spef \
        HANDOFF_SPEF_FF=$out/${level}_fast.spef \
        openroad -exit -no_init -no_splash -threads 1 scripts/handoff_sdc.tcl \
        > "$logs/$level.$mode.resolve.log" 2>&1 || return 1
    HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_DIR=$out HANDOFF_FIGURES=$figures \
        sta -no_init -no_splash -threads 1 -exit scripts/handoff_readback.tcl \
        > "$logs/$level.$mode.readback.log" 2>&1
}

list_empty_cells() {
    klayout -b -r scripts/handoff_gds.py -rd gds="$out/fct_top.gds" -rd top=fct_top -rd merged=fct_port \
        -rd 'empty=fct_pll|fakeregfile_.*' -rd out="$out/fct_top_empty_cells.txt" \
        > "$logs/gds.log" 2>&1
}

# run NAME COMMAND...: one task in the background, at most $threads at a time
tasks=()
run() {
    local name=$1
    shift
    while (( $(jobs -rp | wc -l) >= threads )); do
        wait -n
    done
    ( "$@"; echo $? > "$logs/$name.status" ) &
    tasks+=("$name")
}

run gds            list_empty_cells
run fct_top.func   resolve fct_top func
run fct_top.shift  resolve fct_top shift
run fct_port.func  resolve fct_port func
run fct_port.shift resolve fct_port shift
wait

failed=0
for name in "${tasks[@]}"; do
    if [[ $(cat "$logs/$name.status" 2>/dev/null) != 0 ]]; then
        echo "handoff: $name failed:" >&2
        grep -h "HANDOFF-ERROR\|HANDOFF-DIFF\|^Error\|ERROR" "$logs/$name".*log "$logs/$name.log" 2>/dev/null | head -20 >&2
        failed=1
    fi
done
(( failed )) && fail "a view could not be written or checked, logs in $logs"

grep -h "every loaded driver\|figures agree\|reference" "$logs"/*.log | sed 's/^/    /'

# ============================================================================
# Views against flat timing
# ============================================================================

# Every setup, hold and clock-to-output arc of both levels' views against flat
# timing of the same databases with sign-off's extraction
spef_arguments=()
for corner in $corners; do
    spef_arguments+=(--spef "fct_port:$corner=$out/fct_port_$corner.spef" --spef "fct_top:$corner=$out/fct_top_$corner.spef")
done
python3 scripts/view_compare.py --level fct_port --view-dir "$top/partition" --level fct_top --view-dir "$top/views" \
    --port-netlist "$out/fct_port.v" --top-netlist "$out/fct_top.v" "${spef_arguments[@]}" \
    --work "$logs/view-compare" --jobs "$threads" > "$logs/view_compare.log" 2>&1
compare_status=$?
grep -h "arc pins\|view-compare" "$logs/view_compare.log" | sed 's/^/    /'
(( compare_status == 0 )) || fail "a view is optimistic against flat timing or could not be compared, log $logs/view_compare.log"
copy "$logs/view-compare/view_compare.rst" view_compare.rst
grep -h "placed\|empty cells" "$logs/gds.log" | sed 's/^/    /'

# ============================================================================
# Every view present, then the manifest
# ============================================================================

views=(fct_top.gds fct_top_empty_cells.txt view_compare.rst fct_top.lef fct_top.v fct_port.v fct_port.lef
       fct_pll.lef fct_pll.sv fct_pll_model.sv
       fct_top.func.sdc fct_top.shift.sdc fct_port.func.sdc fct_port.shift.sdc)
for corner in $corners; do
    views+=("fct_top_$corner.lib" "fct_port_$corner.lib" "fct_top_$corner.spef" "fct_port_$corner.spef"
            "fct_pll_${pll_corner[$corner]}.lib")
done
for view in "${views[@]}"; do
    [[ -s $out/$view ]] || fail "view missing or empty: $out/$view"
done

manifest=$out/manifest.txt
{
    printf '# %-64s  %12s  %s\n' sha256 bytes file
    (cd "$out" && find . -type f ! -name manifest.txt -printf '%P\n' | sort) | while read -r file; do
        printf '%s  %12d  %s\n' "$(sha256sum "$out/$file" | cut -d' ' -f1)" "$(stat -c %s "$out/$file")" "$file"
    done
} > "$manifest" || fail "cannot write $manifest"
[[ $(grep -vc '^#' "$manifest") -gt ${#views[@]} ]] || fail "manifest incomplete: $manifest"

echo "handoff: ${#views[@]} views and their manifest in $out ($((SECONDS - start)) s)"
