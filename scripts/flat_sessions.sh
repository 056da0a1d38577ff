# ============================================================================
# flat_sessions.sh : sessions of the flat timing scripts, one per mode and
# corner, sourced by flat_timing.sh and clock_report.sh
# ============================================================================
#
# The sourcing script sets, before calling flat_sessions:
#   out      the folder that gets one subfolder per mode and corner
#   modes    the modes, corners the corners, jobs the sessions side by side
#   script   the sta script that each session runs
#   log      the name of each session's log in its subfolder
# and reads the exit status of each session from status[MODE-CORNER], in the
# order of runs[].

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/fct_top/results/6_final.v}
export FLAT_PORT_NETLIST=${FLAT_PORT_NETLIST:-build/fct_port/results/6_final.v}
export FLAT_PARASITICS=${FLAT_PARASITICS:-spef}
export FLAT_CLOCKS=${FLAT_CLOCKS:-propagated}
FLAT_TOP_SIGNOFF=${FLAT_TOP_SIGNOFF:-build/signoff/fct_top}
FLAT_PORT_SIGNOFF=${FLAT_PORT_SIGNOFF:-build/signoff/fct_port}
FLAT_EXTRACTION=${FLAT_EXTRACTION:-preferred}

# The sign-off extraction of a corner is preferred, unless it is older than the
# netlist that it must annotate; the flow's own, beside the netlist, then
# stands in. With FLAT_EXTRACTION=required nothing stands in.
parasitics_for() {
    local signoff=$1 corner=$2 netlist=$3
    local extraction=$signoff/parasitics/$corner.spef
    if [[ -f $extraction && ! $extraction -ot $netlist ]]; then
        echo "$extraction"
    elif [[ $FLAT_EXTRACTION == required ]]; then
        echo "FLAT-ERROR: $extraction is missing or older than $netlist" >&2
        return 1
    else
        echo "${netlist%/*}/6_final.spef"
    fi
}

# run_session MODE CORNER: one single-thread sta session, its log in the
# mode's and corner's subfolder
run_session() {
    local mode=$1 corner=$2
    local dir=$out/$mode-$corner
    mkdir -p "$dir"
    rm -f "$dir/result.txt"
    local start=$SECONDS
    {
        local top_spef port_spef
        top_spef=${FLAT_TOP_SPEF:-$(parasitics_for "$FLAT_TOP_SIGNOFF" "$corner" "$FLAT_TOP_NETLIST")} || exit 1
        port_spef=${FLAT_PORT_SPEF:-$(parasitics_for "$FLAT_PORT_SIGNOFF" "$corner" "$FLAT_PORT_NETLIST")} || exit 1
        echo "netlists: $FLAT_TOP_NETLIST $FLAT_PORT_NETLIST"
        echo "parasitics: $FLAT_PARASITICS ($top_spef $port_spef), clocks: $FLAT_CLOCKS"
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$dir FLAT_TOP_SPEF=$top_spef FLAT_PORT_SPEF=$port_spef \
            sta -no_init -no_splash -threads 1 -exit "$script" 2>&1 | grep -v "^Warning 1212:"
        local status=${PIPESTATUS[0]}
        echo "session time: $((SECONDS - start)) s, status $status"
        exit "$status"
    } > "$dir/$log" 2>&1
}

# flat_sessions: every mode at every corner, at most $jobs side by side
declare -A status
runs=()
flat_sessions() {
    local mode corner run entry
    for mode in $modes; do
        for corner in $corners; do
            runs+=("$mode-$corner")
        done
    done
    local pending=()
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
}
