"""Table of slack before and after metal fill, from the timing sessions'
logs. Fails on negative slack after fill, and on a session that gave none."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("logs", nargs="+", type=pathlib.Path)
parser.add_argument("--modes", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("--output", type=pathlib.Path, required=True)
args = parser.parse_args()

slack = {}
for log in args.logs:
    text = log.read_text() if log.is_file() else ""
    found = re.findall(r"^slack (\S+) (\S+) (\S+) setup (\S+) hold (\S+)$", text, re.M)
    if len(found) != 1:
        sys.exit(f"FAIL fill-timing: {log} gives no slack")
    mode, corner, state, setup, hold = found[0]
    slack[mode, corner, state] = (float(setup), float(hold))

rows = []
faults = []
for mode in args.modes.split():
    for corner in args.corners.split():
        missing = [state for state in ("before", "after") if (mode, corner, state) not in slack]
        if missing:
            faults.append(f"{mode} {corner}: no slack {' or '.join(missing)} fill")
            continue
        before, after = slack[mode, corner, "before"], slack[mode, corner, "after"]
        rows.append(f"| {mode:5s} | {corner:4s} | {before[0]:8.4f} | {after[0]:8.4f} | {1000 * (after[0] - before[0]):7.1f} "
                    f"| {before[1]:8.4f} | {after[1]:8.4f} | {1000 * (after[1] - before[1]):7.1f} |")
        for side, value in zip(("setup", "hold"), after):
            if value < 0:
                faults.append(f"{mode} {corner}: {side} slack {value:.4f} ns with fill")

table = ["| Mode  | Corner | Setup before (ns) | Setup after (ns) | Change (ps) | Hold before (ns) | Hold after (ns) | Change (ps) |",
         "| --- | --- | ---: | ---: | ---: | ---: | ---: | ---: |", *rows]
args.output.write_text("\n".join(table) + "\n")
print("\n".join(table))
for fault in faults:
    print(f"  {fault}")
if faults:
    print(f"FAIL fill-timing: {len(faults)} faults")
    sys.exit(1)
print("ok fill-timing: no negative slack with fill")
