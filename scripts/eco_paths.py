#!/usr/bin/env python3
"""Table of the worst setup and hold slack through each cell that an ECO
wired, by mode and corner, from the lines that flow/eco_paths.tcl prints."""
import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^eco (\S+) (\S+) (setup|hold) (\S+) (?:none|(-?[\d.]+) (\S+) (\S+))$")

parser = argparse.ArgumentParser()
parser.add_argument("logs", nargs="+", type=pathlib.Path)
args = parser.parse_args()

rows = []
for log in args.logs:
    found = 0
    for line in log.read_text().splitlines() if log.is_file() else []:
        if not line.startswith("eco "):
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"FAIL eco-paths: cannot read {line!r} in {log}")
        rows.append(match.groups())
        found += 1
    if not found:
        sys.exit(f"FAIL eco-paths: {log} holds no path line")

timed = {(pin, side) for mode, corner, side, pin, slack, start, end in rows if mode == "func" and slack is not None}
untimed = sorted({(pin, side) for mode, corner, side, pin, *rest in rows} - timed)
negative = [row for row in rows if row[4] is not None and float(row[4]) < 0]

print(f"{'mode':6} {'corner':6} {'check':6} {'through':30} {'slack ns':>9}  start -> end")
for mode, corner, side, pin, slack, start, end in rows:
    if slack is None:
        print(f"{mode:6} {corner:6} {side:6} {pin:30} {'no path':>9}")
    else:
        print(f"{mode:6} {corner:6} {side:6} {pin:30} {float(slack):9.3f}  {start} -> {end}")

problems = [f"{pin} has no {side} path in func mode" for pin, side in untimed]
problems += [f"{pin} {side} {float(slack):.3f} ns in {mode} at {corner}" for mode, corner, side, pin, slack, *rest in negative]
for problem in problems:
    print(f"  {problem}")
if problems:
    print(f"FAIL eco-paths: {len(problems)} problems")
    sys.exit(1)
worst = {side: min(float(row[4]) for row in rows if row[2] == side and row[4] is not None) for side in ("setup", "hold")}
print(f"PASS eco-paths: {len(timed)} pins timed in func mode, worst setup {worst['setup']:.3f} ns, "
      f"worst hold {worst['hold']:.3f} ns")
