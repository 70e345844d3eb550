#!/usr/bin/env python3
# Static IR drop at 1.25 times peak power on each rail, per level and summed
# (python3 scripts/ir_report.py TOP_RUN BLOCK_RUN [--report FILE])
import json
import os
import re
import sys

# The workload's power is the peak power, and the drop grows with the
# current, so the sign-off drop is scaled by 1.25
SCALE = 1.25
LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")


def fail(text):
    print(f"FAIL  {text}")
    print("ir_report: FAIL")
    sys.exit(1)


arguments = sys.argv[1:]
report = None
if "--report" in arguments:
    position = arguments.index("--report")
    if position + 1 >= len(arguments):
        fail("--report needs a file name")
    report = arguments[position + 1]
    del arguments[position:position + 2]
if len(arguments) != 2:
    fail("usage: python3 scripts/ir_report.py TOP_RUN BLOCK_RUN [--report FILE]")

levels = []
for run in arguments:
    path = os.path.join(run, "report.json")
    try:
        result = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = result.get("checks", {}).get("ir")
    if not check or "items" not in check:
        fail(f"{path} has no ir check")
    drops = {}
    for item in check["items"]:
        found = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not found:
            continue
        text = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                        item.get("text", ""))
        if not text:
            fail(f"{path}: ir item {item.get('name')} not understood: {item.get('text')}")
        percent, share, millivolts, where, x, y = text.groups()
        drops[found.group(1)] = (float(percent), float(share), float(millivolts), f"{where} ({x}, {y})")
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        fail(f"{path}: no drop of {', '.join(missing)}")
    levels.append((result.get("top", result.get("name", run)), drops))

lines = [f"static IR drop at {SCALE:g} times peak power (the workload's power), limit {LIMIT_PCT:g}% per rail over both levels",
         f"{'level':14} {'rail':5} {'signed off':>11} {'limit':>7} {'at 1.25x':>9} {'mV':>7}  worst at"]
failures = 0
for name, drops in levels:
    for rail in RAILS:
        percent, share, millivolts, where = drops[rail]
        lines.append(f"{name:14} {rail:5} {percent:10.3f}% {share:6.2f}% {SCALE * percent:8.3f}% "
                     f"{SCALE * millivolts:7.2f}  {where}")
for rail in RAILS:
    total = sum(SCALE * drops[rail][0] for _, drops in levels)
    passed = total <= LIMIT_PCT
    failures += 0 if passed else 1
    lines.append(f"{'pass' if passed else 'FAIL'}  {rail}: {total:.3f}% summed over "
                 f"{' and '.join(name for name, _ in levels)}, at most {LIMIT_PCT:g}%")
lines.append(f"ir_report: {'FAIL' if failures else 'PASS'}")
print("\n".join(lines))
if report:
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
