#!/usr/bin/env python3
import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def drops(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise SystemExit(f"ir_sum: FAIL, cannot read {path}: {error}")
    if report.get("name") != level:
        raise SystemExit(f"ir_sum: FAIL, {path} is the report of {report.get('name')!r}, not {level}")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for rail in RAILS:
        texts = [item.get("text", "") for item in items if item.get("name") == f"drop/{rail}"]
        # The item reads like "0.81 % (at most 1), 5.1 mV at u_x (12, 40)".
        match = re.match(r"([0-9.eE+-]+) %", texts[0]) if len(texts) == 1 else None
        if not match:
            raise SystemExit(f"ir_sum: FAIL, {path} has no drop figure for {rail} (items: {[item.get('name') for item in items]})")
        found[rail] = float(match.group(1))
    return found


# --eco sums the late change's two runs, ssb_pipe_eco and ssb_top_eco, instead of the frozen ones.
arguments = sys.argv[1:]
suffix = ""
if arguments[:1] == ["--eco"]:
    arguments = arguments[1:]
    suffix = "_eco"
pipe_report = arguments[0] if len(arguments) > 0 else f"build/signoff/ssb_pipe{suffix}/report.json"
top_report = arguments[1] if len(arguments) > 1 else f"build/signoff/ssb_top{suffix}/report.json"
pipe = drops(pipe_report, f"ssb_pipe{suffix}")
top = drops(top_report, f"ssb_top{suffix}")

# SUM PER RAIL
over = []
for rail in RAILS:
    total = pipe[rail] + top[rail]
    print(f"ir_sum: {rail} pipe {pipe[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}% (at most {LIMIT_PCT}%)")
    if total > LIMIT_PCT:
        over.append(rail)
if over:
    print(f"ir_sum: FAIL, {' and '.join(over)} over {LIMIT_PCT}%")
    sys.exit(1)
print("ir_sum: PASS")
