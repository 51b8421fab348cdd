#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

source=${1:-final}
out=${FLAT_OUT:-build/flat}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS TT FF}
views=${FLAT_VIEWS:-flat abstract}
jobs=${FLAT_JOBS:-2}
limit=${FLAT_TIMEOUT:-1800}
mkdir -p "$out"

# INPUTS
case $source in
final)
    export PARASITICS=extracted CLOCKS=propagated
    export TOP_NETLIST=${TOP_NETLIST:-build/ssb_top/6_final.v} TOP_SPEF=${TOP_SPEF:-build/ssb_top/6_final.spef}
    export PIPE_NETLIST=${PIPE_NETLIST:-build/ssb_pipe/6_final.v} PIPE_SPEF=${PIPE_SPEF:-build/ssb_pipe/6_final.spef}
    ;;
standin)
    # Netlists and placement estimates written from the newest database of each level before routing.
    standin=build/targets/standin
    mkdir -p "$standin"
    for level in ssb_pipe ssb_top; do
        variable=${level#ssb_}
        variable=${variable^^}_DB
        database=${!variable:-}
        for stage in 5_1_grt 4_cts 3_place; do
            if [[ -z $database && -f build/$level/$stage.odb ]]; then
                database=build/$level/$stage.odb
            fi
        done
        if [[ ! -f $database ]]; then
            echo "flat_timing: FAIL, no database for $level"
            exit 1
        fi
        if [[ $database -nt $standin/$level.spef || $database != "$(cat "$standin/$level.source" 2> /dev/null)" ]]; then
            rm -f "$standin/$level.source"
            if ! DATABASE=$database OUTPUT=$standin/$level timeout "$limit" \
                openroad -exit -no_init -threads 4 tests/flat/standin.tcl > "$standin/$level.log" 2>&1; then
                echo "flat_timing: FAIL, no stand-in for $level (see $standin/$level.log)"
                exit 1
            fi
            echo "$database" > "$standin/$level.source"
        fi
        echo "stand-in $level: $database"
    done
    export PARASITICS=estimated CLOCKS=${FLAT_CLOCKS:-propagated}
    export TOP_NETLIST=${TOP_NETLIST:-$standin/ssb_top.v} TOP_SPEF=${TOP_SPEF:-$standin/ssb_top.spef}
    export PIPE_NETLIST=${PIPE_NETLIST:-$standin/ssb_pipe.v} PIPE_SPEF=${PIPE_SPEF:-$standin/ssb_pipe.spef}
    ;;
*)
    echo "usage: tests/flat/run.sh [final|standin]"
    exit 2
    ;;
esac

# SESSIONS
# One session for each view, mode and corner, two at a time unless FLAT_JOBS says otherwise.
sessions=()
for mode in $modes; do
    for corner in $corners; do
        for view in $views; do
            sessions+=("$view $mode $corner")
        done
    done
done
rm -f "$out"/*.log "$out"/*.paths.rpt
printf '%s\n' "${sessions[@]}" | xargs -P "$jobs" -L 1 bash -c '
    view=$0 mode=$1 corner=$2
    stem='"$out"'/${view}_${mode}_${corner}
    VIEW=$view MODE=$mode CORNER=$corner OUT=$stem timeout '"$limit"' \
        sta -no_init -no_splash -exit -threads 4 tests/flat/flat_timing.tcl > $stem.log 2>&1
    echo "exit=$?" >> $stem.log'

# RESULTS
field() {
    grep -o " $2=[^ ]*" <<< "$1" | cut -d = -f 2
}
failed=0
echo "inputs: $TOP_NETLIST, $PIPE_NETLIST, parasitics $PARASITICS, clocks $CLOCKS"
printf '%-6s %-6s %12s %12s %14s %12s %12s %12s\n' mode corner "setup flat" "setup top" "setup TNS flat" "hold flat" "hold top" "tap skew"
for mode in $modes; do
    for corner in $corners; do
        flat=$out/flat_${mode}_${corner}.log
        top=$out/abstract_${mode}_${corner}.log
        flat_slack=$(grep -h ' setup_wns_ps=' "$flat" 2> /dev/null)
        top_slack=$(grep -h ' setup_wns_ps=' "$top" 2> /dev/null)
        skew=$(grep -h ' skew clock=clk ' "$flat" 2> /dev/null)
        printf '%-6s %-6s %12s %12s %14s %12s %12s %12s\n' $mode $corner \
            "$(field "$flat_slack" setup_wns_ps)" "$(field "$top_slack" setup_wns_ps)" "$(field "$flat_slack" setup_tns_ps)" \
            "$(field "$flat_slack" hold_wns_ps)" "$(field "$top_slack" hold_wns_ps)" \
            "$(field "$skew" worst_ps)/$(field "$skew" bar_ps)"
        if ! grep -q 'verdict=PASS$' "$flat" 2> /dev/null; then
            echo "  flat $mode $corner: $(grep -h -m 1 -o 'verdict=FAIL.*' "$flat" 2> /dev/null || echo "no verdict, see $flat")"
            failed=$((failed + 1))
        fi
        if [[ " $views " == *" abstract "* ]] && { ! grep -q 'verdict=DONE$' "$top" 2> /dev/null || [[ -z $top_slack ]]; }; then
            echo "  top $mode $corner: $(grep -h -m 1 -o 'verdict=FAIL.*' "$top" 2> /dev/null || echo "no verdict, see $top")"
            failed=$((failed + 1))
        fi
    done
done
grep -h ' worst_max \| worst_min ' "$out"/flat_*.log 2> /dev/null | sed 's/^flat: /  /'
if [[ " $views " != *" abstract "* ]]; then
    echo "note: the top alone on the pipe's timing views was not run (views: $views)"
fi
if [[ $PARASITICS != extracted ]]; then
    echo "note: stand-in netlists with $PARASITICS parasitics and $CLOCKS clocks, not the final layout"
fi
if ((failed)); then
    echo "flat_timing: FAIL, $failed of ${#sessions[@]} sessions"
    exit 1
fi
echo "flat_timing: PASS, ${#sessions[@]} sessions"
