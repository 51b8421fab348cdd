#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

action=${1:-all}
pipe_db=${PIPE_FINAL:-build/ssb_pipe/6_final.odb}
top_db=${TOP_FINAL:-build/ssb_top/6_final.odb}
flat_source=${FLAT_SOURCE:-final}
logs=build/targets
mkdir -p "$logs"
passed=0
failed=0

openroad_script() {
    DATABASE=$1 timeout 1800 openroad -exit -no_init -threads 4 "$2"
}

# Runs one script, keeps its log and prints its last line.
judge() {
    local name=$1
    shift
    if "$@" > "$logs/$name.log" 2>&1; then
        printf 'PASS %-16s %s\n' "$name" "$(tail -n 1 "$logs/$name.log")"
        passed=$((passed + 1))
    else
        printf 'FAIL %-16s %s\n' "$name" "$(tail -n 1 "$logs/$name.log")"
        failed=$((failed + 1))
    fi
}

# A fault passes when the script fails on it and its log names the expected miss.
expect_fail() {
    local name=$1 pattern=$2
    shift 2
    if "$@" > "$logs/faults/$name.log" 2>&1; then
        echo "FAIL $name: the script passed on the bad input"
        failed=$((failed + 1))
    elif ! grep -q -- "$pattern" "$logs/faults/$name.log"; then
        echo "FAIL $name: the script failed without '$pattern' (see $logs/faults/$name.log)"
        failed=$((failed + 1))
    else
        echo "PASS $name: caught, $(grep -m 1 -- "$pattern" "$logs/faults/$name.log")"
        passed=$((passed + 1))
    fi
}

plant() {
    local fault=$1 database=$2
    DATABASE=$database FAULT=$fault OUTPUT=$logs/faults/$fault.odb timeout 1800 \
        openroad -exit -no_init -threads 4 tests/targets/faults.tcl > "$logs/faults/$fault.plant.log" 2>&1
}

case $action in
all)
    judge flat_timing bash tests/flat/run.sh "$flat_source"
    # The summed IR drop reads the top's sign-off report. make signoff runs the top's sign-off
    # beside these scripts and the sum after it (make ir-sum), so it sets IR_SUM=later here.
    if [[ ${IR_SUM:-now} == later ]]; then
        echo "SKIP ir_sum           run after the top's sign-off run by make ir-sum"
    else
        judge ir_sum python3 tests/targets/ir_sum.py
    fi
    judge outline openroad_script "$top_db" tests/targets/outline.tcl
    judge floorplan_pipe openroad_script "$pipe_db" tests/floorplan/check.tcl
    judge floorplan_top openroad_script "$top_db" tests/floorplan/check.tcl
    judge vt_share_pipe openroad_script "$pipe_db" tests/targets/vt_share.tcl
    judge vt_share_top openroad_script "$top_db" tests/targets/vt_share.tcl
    ;;
faults)
    mkdir -p "$logs/faults"

    # FLAT TIMING
    # The pipe's SPEF with its capacitance unit read 100 times too large must miss setup. Shift
    # mode at SS is used because its 10 ns period leaves setup slack on any sound layout.
    if [[ $flat_source == final ]]; then
        spef=build/ssb_pipe/6_final.spef
    else
        spef=build/targets/standin/ssb_pipe.spef
    fi
    if grep -q -m 1 '^\*C_UNIT [0-9.]* [A-Z]*' "$spef" 2> /dev/null; then
        awk 'done || !/^\*C_UNIT / { print; next } { $2 = $2 * 100; print; done = 1 }' "$spef" > "$logs/faults/ssb_pipe.spef"
        expect_fail flat_timing 'verdict=FAIL setup' \
            env PIPE_SPEF=$logs/faults/ssb_pipe.spef FLAT_OUT=build/flat/faults FLAT_MODES=shift FLAT_CORNERS=SS \
            bash tests/flat/run.sh "$flat_source"
    else
        echo "FAIL flat_timing: no SPEF with a capacitance unit at $spef"
        failed=$((failed + 1))
    fi

    # IR DROP
    # The pair within the limit must pass, or the failing pair would prove nothing.
    if python3 tests/targets/ir_sum.py tests/cases/ir_ssb_pipe.json tests/cases/ir_ssb_top.json > "$logs/faults/ir_sum_within.log" 2>&1; then
        expect_fail ir_sum 'FAIL, VDD over' python3 tests/targets/ir_sum.py tests/cases/ir_ssb_pipe.json tests/cases/ir_ssb_top_over.json
        # The late change's sum must not take the frozen levels' reports.
        expect_fail ir_sum_eco 'not ssb_pipe_eco' python3 tests/targets/ir_sum.py --eco tests/cases/ir_ssb_pipe.json tests/cases/ir_ssb_top.json
    else
        echo "FAIL ir_sum: the cases within the limit did not pass (see $logs/faults/ir_sum_within.log)"
        failed=$((failed + 1))
    fi

    # OUTLINE AND FLOORPLAN
    if plant tall_die "$top_db"; then
        expect_fail outline 'outline: FAIL' openroad_script "$logs/faults/tall_die.odb" tests/targets/outline.tcl
        # The ECO top's stand-in frozen check against the same changed database.
        expect_fail eco_frozen 'eco_frozen: FAIL' python3 tests/targets/eco_frozen.py "$top_db" "$logs/faults/tall_die.odb"
    else
        echo "FAIL outline: fault not planted (see $logs/faults/tall_die.plant.log)"
        failed=$((failed + 1))
    fi
    if plant wide_channel "$top_db"; then
        expect_fail floorplan_top 'MISS: channel of' openroad_script "$logs/faults/wide_channel.odb" tests/floorplan/check.tcl
    else
        echo "FAIL floorplan_top: fault not planted (see $logs/faults/wide_channel.plant.log)"
        failed=$((failed + 1))
    fi

    # SLVT SHARE
    if plant slvt_half "$pipe_db"; then
        expect_fail vt_share 'vt_share: FAIL' openroad_script "$logs/faults/slvt_half.odb" tests/targets/vt_share.tcl
    else
        echo "FAIL vt_share: fault not planted (see $logs/faults/slvt_half.plant.log)"
        failed=$((failed + 1))
    fi
    ;;
*)
    echo "usage: tests/targets/run.sh [all|faults]"
    exit 2
    ;;
esac

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
