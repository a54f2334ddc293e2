"""Port arcs of two releases' Liberty views, corner by corner. For each port
and arc (related pin, timing type, table) the first entry of the table, at
the smallest slew and load, is read from every timing group, and the largest
of them is compared. Writes one CSV row per port, arc and corner, and prints the
spread of the changes by bus."""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def read_arcs(path):
    """{(pin, related_pin, timing_type, table): [first entries]}"""
    arcs = defaultdict(list)
    pin = related = timing_type = table = None
    in_cell = False
    for line in path.read_text().splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'timing_type\s*:\s*([a-z_]+)\s*;', stripped)
        if match:
            timing_type = match.group(1)
            continue
        if stripped.startswith("timing()"):
            related = timing_type = None
            in_cell = True
            continue
        match = re.match(r'(' + "|".join(TABLES) + r')\s*\(', stripped)
        if match:
            table = match.group(1)
            continue
        match = re.match(r'values\s*\(\s*"([^"]+)"', stripped)
        if match and table and pin and in_cell:
            first = float(match.group(1).split(",")[0])
            arcs[(pin, related or "-", timing_type, table)].append(first)
            table = None
    return arcs


parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, type=Path, help="folder of the earlier release's Liberty")
parser.add_argument("--new", required=True, type=Path, help="folder of the new release's Liberty")
parser.add_argument("--design", default="axt_analyzer")
parser.add_argument("--corners", default="slow typ fast")
parser.add_argument("--csv", required=True, type=Path)
args = parser.parse_args()

problems = []
rows = []
for corner in args.corners.split():
    old_path = args.old / f"{args.design}_{corner}.lib"
    new_path = args.new / f"{args.design}_{corner}.lib"
    for path in (old_path, new_path):
        if not path.is_file():
            problems.append(f"no Liberty {path}")
    if problems:
        continue
    old_arcs = read_arcs(old_path)
    new_arcs = read_arcs(new_path)
    if not old_arcs or not new_arcs:
        problems.append(f"{corner}: no timing arcs read")
        continue
    for key in sorted(set(old_arcs) | set(new_arcs), key=lambda k: tuple(str(part) for part in k)):
        if key not in old_arcs or key not in new_arcs:
            problems.append(f"{corner}: arc {key} stands in one release only")
            continue
        old_value = max(old_arcs[key])
        new_value = max(new_arcs[key])
        rows.append([corner, *key, f"{old_value:.4f}", f"{new_value:.4f}", f"{new_value - old_value:+.4f}"])

args.csv.parent.mkdir(parents=True, exist_ok=True)
with open(args.csv, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["corner", "port", "related_pin", "timing_type", "table", "old_ns", "new_ns", "change_ns"])
    writer.writerows(rows)

# Spread by bus, corner and arc kind
groups = defaultdict(list)
for corner, port, related, timing_type, table, old_value, new_value, change in rows:
    bus = re.sub(r"\[\d+\]$", "", port)
    if timing_type.endswith("clock_tree_path"):
        kind = timing_type.replace("_clock_tree_path", " insertion")
    elif table.startswith("cell_"):
        kind = "clock to output"
    else:
        kind = timing_type.replace("_rising", "")
    groups[(corner, bus, related, kind)].append(float(change))
print(f"{'corner':6s} {'port':16s} {'clock':9s} {'arc':16s} {'arcs':>5s} {'change min':>11s} {'change max':>11s}")
for (corner, bus, related, kind), changes in sorted(groups.items()):
    print(f"{corner:6s} {bus:16s} {related:9s} {kind:16s} {len(changes):5d} {min(changes):+11.3f} {max(changes):+11.3f}")

if problems:
    for problem in problems[:20]:
        print(f"  {problem}")
    print(f"FAIL liberty-compare: {len(problems)} problems")
    sys.exit(1)
print(f"liberty-compare: {len(rows)} arcs compared over {len(args.corners.split())} corners")
