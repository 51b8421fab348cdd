#!/bin/bash
# Input rate of a job over row, plane and base alignments (runs, Input rate over row alignments).
# Applies ssb_tb.patch to a copy of the bench outside the checkout, builds it with Verilator and runs
# 1,024 jobs: ROW_PITCH 2048 + 4r for every residue r of 16, PLANE_PITCH 64 ROW_PITCH + 4q for 16 q,
# BASE offsets of 4b bytes for 16 b, returns drawn from 20 to 280 cycles. Prints the lowest rate of
# a pipe over a job, as the interface note defines it, and the longest return seen. Outside make and CI.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-/tmp/ssb_rate_sweep}
rm -rf "$work"
mkdir -p "$work"
cp tb/ssb_tb.sv "$work/ssb_tb.sv"
patch -s "$work/ssb_tb.sv" runs/rate_sweep/ssb_tb.patch || { echo "rate_sweep: FAIL, the patch does not apply"; exit 1; }
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench="model/ssb_reference_pkg.sv tb/ssb_bench_pkg.sv tb/ssb_axil_master.sv tb/ssb_noc_model.sv"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ssb_tb -Mdir "$work/obj" -j 4 --build-jobs 4 \
    $rtl tb/macros/*.v $bench "$work/ssb_tb.sv" > "$work/build.log" 2>&1 \
    || { echo "rate_sweep: FAIL, see $work/build.log"; exit 1; }
for b in $(seq 0 15); do for g in 0 1 2 3; do for q in $(seq 0 15); do echo "$b $g $q"; done; done; done \
    | xargs -P 4 -L 1 bash -c '"$1"/obj/Vssb_tb +test=rate_sweep +group=$3 +plane_step=$4 +base_step=$2 +lat_max=280 \
        | grep -E "^SWEEP worst|^BENCH"' _ "$work" > "$work/sweep.txt"
runs=$(grep -c '^BENCH PASS' "$work/sweep.txt")
rates=$(grep -c '^SWEEP worst' "$work/sweep.txt")
if ((runs != 1024 || rates != 1024)); then
    echo "rate_sweep: FAIL, $runs of 1024 runs passed and $rates reported a rate (see $work/sweep.txt)"
    exit 1
fi
echo "rate_sweep: lowest $(sort -k3 -n "$work/sweep.txt" | grep -m 1 '^SWEEP worst')"
echo "rate_sweep: longest return $(awk '/^SWEEP worst/ {print $6}' "$work/sweep.txt" | sort -n | tail -n 1) cycles over 1024 runs"
