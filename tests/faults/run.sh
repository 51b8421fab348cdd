#!/usr/bin/env bash
# Bench faults: each patch in tests/faults plants one fault in a copy of the RTL, and the bench
# must catch it. The patch's header names the bench runs ('run:') and the lines that each of them
# must print ('expect:'). The sign-off command's bench check runs on the copy, and this script
# passes only when that check fails and every expected line is in the runs' logs. The bench on the
# unchanged RTL is the bench check of 'make bench'.
# Usage: bash tests/faults/run.sh [PATCH ...]   (all patches in tests/faults when none is named)
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
out=build/faults
mkdir -p "$out"

command -v signoff >/dev/null || { echo "FAIL: signoff not found"; exit 1; }
command -v patch >/dev/null || { echo "FAIL: patch not found"; exit 1; }

if (($#)); then patches=("$@"); else patches=(tests/faults/*.patch); fi
((${#patches[@]})) && [ -f "${patches[0]}" ] || { echo "FAIL: no fault patches"; exit 1; }

# One fault: copy, patch, bench check, expected lines. Prints its verdict as its last line.
run_fault() {
    local patch=$1
    local name
    name=$(basename "$patch" .patch)
    local dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir/src"
    cp -r rtl tb model "$dir/src/"
    if ! patch -d "$dir/src" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$root/$patch" >"$dir/patch.log" 2>&1 \
        || grep -q 'offset' "$dir/patch.log"; then
        cat "$dir/patch.log"
        echo "FAIL $name: the patch does not apply exactly"
        return 1
    fi
    mapfile -t runs < <(sed -n 's/^run: //p' "$patch")
    mapfile -t expects < <(sed -n 's/^expect: //p' "$patch")
    if ((${#runs[@]} == 0 || ${#expects[@]} == 0)); then
        echo "FAIL $name: the header names no run or no expected line"
        return 1
    fi
    if ! python3 - "$dir" "${runs[@]}" <<'EOF'
import json, sys, tomllib
folder, runs = sys.argv[1], sys.argv[2:]
design = json.load(open("design.json"))
src = folder + "/src/"
design["files"] = [src + name for name in design["files"]]
design["bench"]["files"] = [src + name for name in design["bench"]["files"]]
design["bench"]["plusargs"] = runs
design["model"] = src + design["model"]
json.dump(design, open(folder + "/design.json", "w"), indent=2)
with open(folder + "/bench.toml", "w") as toml:
    toml.write('# Written by tests/faults/run.sh for one planted fault.\n')
    toml.write('include = ["signoff/ssb_top.limits.toml"]\n')
    toml.write('design = "%s/design.json"\n' % folder)
    # The macros' simulation models, as the top's configuration names them.
    for macro in tomllib.load(open("signoff/ssb_top.toml", "rb"))["macro"]:
        if "model" in macro:
            toml.write('\n[[macro]]\nname = "%s"\nmodel = %s\n' % (macro["name"], json.dumps(macro["model"])))
EOF
    then
        echo "FAIL $name: design file not written"
        return 1
    fi
    signoff run "$dir/bench.toml" --only bench --out "$dir/signoff" >"$dir/signoff.log" 2>&1
    if ! grep -q '^FAIL  *bench' "$dir/signoff.log"; then
        cat "$dir/signoff.log"
        echo "FAIL $name: the bench check did not fail on the fault"
        return 1
    fi
    local status=0
    local text
    for text in "${expects[@]}"; do
        if ! cat "$dir"/signoff/bench/run.*.log 2>/dev/null | grep -qF -- "$text"; then
            echo "FAIL $name: no line '$text' in the runs' logs"
            status=1
        fi
    done
    ((status == 0)) && echo "PASS $name: the bench check failed, with each expected line"
    return $status
}

pids=()
for patch in "${patches[@]}"; do
    run_fault "$patch" >"$out/$(basename "$patch" .patch).log" 2>&1 &
    pids+=($!)
done
failed=0
for i in "${!patches[@]}"; do
    wait "${pids[$i]}" || failed=$((failed + 1))
    tail -n 20 "$out/$(basename "${patches[$i]}" .patch).log"
done
echo "$((${#patches[@]} - failed)) of ${#patches[@]} faults caught as expected"
((failed == 0))
