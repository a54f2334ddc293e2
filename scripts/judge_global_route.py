#!/usr/bin/env python3
"""Refuse a global route whose slack in the sign-off modes is far from closing."""
import json
import re
import sys

metrics_file, modes_file, slack_floor = sys.argv[1], sys.argv[2], float(sys.argv[3])
expected_modes = sys.argv[4].split()
with open(metrics_file) as handle:
    metrics = json.load(handle)
print(f"global route, flow constraints: setup {metrics.get('globalroute__timing__setup__ws')} ns, "
      f"hold {metrics.get('globalroute__timing__hold__ws')} ns")

failures = []
timed = []
with open(modes_file) as handle:
    for line in handle:
        match = re.match(r"mode (\S+): setup (\S+) ns, hold (\S+) ns", line)
        if not match:
            continue
        timed.append(match.group(1))
        print(f"global route, {line.strip()}")
        mode, setup, hold = match.group(1), float(match.group(2)), float(match.group(3))
        if setup < slack_floor:
            failures.append(f"{mode} setup misses by {-setup:.3f} ns")
        if hold < slack_floor:
            failures.append(f"{mode} hold misses by {-hold:.3f} ns")
for mode in expected_modes:
    if timed.count(mode) != 1:
        failures.append(f"mode {mode} was timed {timed.count(mode)} times, not once")
for mode in timed:
    if mode not in expected_modes:
        failures.append(f"mode {mode} was not asked for")
for failure in failures:
    print(f"FAIL: {failure}")
sys.exit(1 if failures else 0)
