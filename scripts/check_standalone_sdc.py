"""Checks a standalone mode SDC: no path, variable or sourced file in it, and
port slack no better than the mode SDC gives on the same layout. It may be
worse by the reconvergence credit that a plain number cannot carry, which is
at most the spread between the reference register's early and late clock."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdc", type=pathlib.Path)
parser.add_argument("--original", type=pathlib.Path, help="log of the session that read the mode SDC")
parser.add_argument("--copy", type=pathlib.Path, help="log of the session that read the standalone copy")
args = parser.parse_args()

# Object commands that a standalone SDC may call
ALLOWED = {"get_ports", "get_clocks", "all_inputs", "all_outputs", "all_clocks", "concat"}
SIDES = ["input setup", "input hold", "output setup", "output hold"]

faults = []
try:
    lines = args.sdc.read_text().splitlines()
except OSError as error:
    sys.exit(f"FAIL {args.sdc}: {error}")
if not any(line.startswith("create_clock") for line in lines):
    faults.append("no create_clock")
for number, line in enumerate(lines, 1):
    if "/" in line:
        faults.append(f"line {number} holds a path: {line.strip()[:80]}")
    if "$" in line:
        faults.append(f"line {number} holds a variable: {line.strip()[:80]}")
    if line.startswith("#"):
        continue
    if re.match(r"\s*(source|set|proc|if|foreach)\b", line):
        faults.append(f"line {number} is no constraint: {line.strip()[:80]}")
    for command in re.findall(r"(?:^|[\s{])\[\s*(\w+)", line):
        if command not in ALLOWED:
            faults.append(f"line {number} calls {command}")


def port_slack(log):
    found = re.findall(r"^port slack \S+ \S+ (\S+) (\S+) (\S+) (\S+)$", log.read_text(), re.M) if log.is_file() else []
    if len(found) != 1:
        faults.append(f"{log} gives no port slack")
        return None
    return [float(value) for value in found[0]]


if args.original or args.copy:
    original, copy = port_slack(args.original), port_slack(args.copy)
    spreads = [float(late) - float(early) for early, late in
               re.findall(r"^reference \S+ \S+ early (\S+) late (\S+)$", args.original.read_text(), re.M)]
    pessimism = max(spreads, default=0.0) + 0.0005
    if original and copy:
        for side, before, after in zip(SIDES, original, copy):
            note = f"{side} {before:.4f} in the mode SDC, {after:.4f} in the copy"
            if after > before + 0.0005:
                faults.append(f"{note}: the copy is looser")
            elif after < before - pessimism:
                faults.append(f"{note}: the copy is tighter by more than the clock spread of {pessimism:.4f} ns")
            else:
                print(f"  {note}")

for fault in faults[:20]:
    print(f"  {fault}")
if faults:
    print(f"FAIL {args.sdc}: {len(faults)} faults")
    sys.exit(1)
print(f"ok {args.sdc}")
