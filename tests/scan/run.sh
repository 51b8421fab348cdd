#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."
start=$SECONDS

fail() {
    echo "scan: FAIL: $*"
    exit 1
}

usage="usage: tests/scan/run.sh pipe|top [DATABASE] [--block PIPE_DATABASE] [--fault 'CHAIN STAGE'] [--out FOLDER]"
level=${1:-}
shift || true
case $level in
    pipe) design=ssb_pipe chains=2 define= ;;
    top) design=ssb_top chains=12 define=-DSCAN_TOP ;;
    *) fail "$usage" ;;
esac
database=build/$design/3_place.odb
if [[ ${1:-} == *.odb ]]; then
    database=$1
    shift
fi
block_database=build/ssb_pipe/$(basename "$database")
fault=
out=
while (($#)); do
    case $1 in
        --block) block_database=${2:?}; shift 2 ;;
        --fault) fault=${2:?}; shift 2 ;;
        --out) out=${2:?}; shift 2 ;;
        *) fail "$usage" ;;
    esac
done
threads=$(( ${THREADS:-4} < 4 ? ${THREADS:-4} : 4 ))

# TOOLS AND FILES
for tool in openroad yosys verilator; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[[ -f $database ]] || fail "$database is missing"
[[ $level == pipe || -f $block_database ]] || fail "$block_database is missing"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
for vt in LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        file=$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_* 2> /dev/null | head -n 1)
        [[ -n $file ]] || fail "no $group $vt Liberty in $lib_dir"
        liberty+=("$file")
    done
done
macros=(tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v tb/macros/fakeram7_256x256.v)
for file in "${macros[@]}" tests/scan/ssb_scan_tb.sv tests/scan/asap7_icg.v tests/scan/ssb_scan.vlt; do
    [[ -f $file ]] || fail "$file is missing"
done

out=${out:-build/scan/$design${fault:+_fault}}
rm -rf "$out"
mkdir -p "$out"
echo "scan: $level from $database, work in $out"

# CELL MODELS
# Functional models from the kit's Liberty. The clock gates come from asap7_icg.v instead.
script=
for file in "${liberty[@]}"; do
    script+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
    || fail "yosys could not write the cell models, see $out/cells.log"

# NETLISTS AND CHAIN TABLES
trace() {
    local name=$1
    shift
    env "$@" openroad -exit -no_init -threads $threads tests/scan/netlist.tcl > "$out/$name.trace.log" 2>&1
    local status=$?
    grep -E '^(scan|MISS):' "$out/$name.trace.log"
    ((status == 0)) || fail "the trace of $name failed (status $status), see $out/$name.trace.log"
}
netlists=("$out/$design.v")
block_chains=
if [[ $level == top ]]; then
    echo "scan: pipe from $block_database"
    trace ssb_pipe DATABASE="$block_database" EXPECTED_CHAINS=2 NETLIST="$out/ssb_pipe.v" \
        CHAINS="$out/ssb_pipe.chains.txt" ORDER="$out/ssb_pipe.order.txt"
    netlists+=("$out/ssb_pipe.v")
    block_chains="ssb_pipe $out/ssb_pipe.chains.txt"
fi
trace $design DATABASE="$database" EXPECTED_CHAINS=$chains NETLIST="$out/$design.v" \
    CHAINS="$out/$design.chains.txt" ORDER="$out/$design.order.txt" \
    BLOCK_CHAINS="$block_chains" ${fault:+FAULT="$fault"}
traced=$SECONDS

# BUILD
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $define \
    --top-module ssb_scan_tb -Mdir "$out/obj" -j $threads --build-jobs $threads \
    tests/scan/ssb_scan.vlt tests/scan/ssb_scan_tb.sv "${netlists[@]}" \
    "$out/cells.v" tests/scan/asap7_icg.v "${macros[@]}" > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; fail "verilator could not build the bench, see $out/build.log"; }
built=$SECONDS

# SHIFT
timeout 1200 "$out/obj/Vssb_scan_tb" +chains="$out/$design.chains.txt" > "$out/run.log" 2>&1
status=$?
grep -E '^(chain|scan|SCAN)' "$out/run.log"
echo "scan: wall time $((SECONDS - start)) s (trace $((traced - start)) s," \
    "build $((built - traced)) s, shift $((SECONDS - built)) s)"

# VERDICT
# With a fault, the bench must fail on the broken chain and on no other.
if [[ -n $fault ]]; then
    broken=${fault%% *}
    failed=$(grep -oE '^SCAN FAIL: chain [0-9]+ ' "$out/run.log" | awk '{print $4}' | sort -u | tr '\n' ' ')
    [[ $failed == "$broken " ]] || fail "the fault in chain $broken was not caught alone (chains failing: ${failed:-none})"
    echo "scan: fault in chain $broken caught"
    exit 0
fi
((status == 0)) || fail "the simulation ended with status $status, see $out/run.log"
[[ $(grep -E '^SCAN (PASS|FAIL)' "$out/run.log" | tail -n 1) == "SCAN PASS" ]] \
    || fail "a chain did not deliver its pattern"
echo "scan: $level PASS"
