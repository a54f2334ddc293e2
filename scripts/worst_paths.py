"""Worst setup and hold path of each mode and corner, from the timer's full
path reports: its ends, its slack and the lines that make it up."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("logs", nargs="+", type=pathlib.Path)
parser.add_argument("--stages", type=int, default=3, help="largest data path stages to list")
args = parser.parse_args()

# Lines of the required side that explain a slack
EXPLAINING = ("clock network delay", "clock uncertainty", "clock reconvergence pessimism", "library setup time",
              "library hold time", "library recovery time", "library removal time", "output external delay",
              "input external delay", "max_delay", "min_delay", "data required time", "data arrival time")


def paths(text):
    """Each report's side, mode and corner with its path blocks."""
    for side, mode, corner, body in re.findall(r"^== (setup|hold) (\S+) (\S+)\n(.*?)(?=^== |\Z)", text, re.M | re.S):
        blocks = ["Startpoint:" + block for block in body.split("Startpoint:")[1:]]
        yield side, mode, corner, blocks


def summary(block):
    lines = block.splitlines()
    start = re.search(r"^Startpoint: (.*)(?:\n\s+(\(.*\)))?", block, re.M)
    end = re.search(r"^Endpoint: (.*)(?:\n\s+(\(.*\)))?", block, re.M)
    group = re.search(r"^Path Group: (.*)$", block, re.M)
    slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not (start and end and group and slack):
        return None
    stages = []
    explaining = []
    arrived = False
    for line in lines:
        words = line.split()
        edge = next((index for index, word in enumerate(words) if word in ("^", "v")), None)
        if not arrived and edge is not None and edge >= 2 and words[-1].startswith("(") and words[-1] not in ("(in)", "(out)"):
            stages.append((float(words[edge - 2]), f"{words[edge + 1]} {words[-1]}"))
        if "data arrival time" in line:
            arrived = True
        if any(key in line for key in EXPLAINING):
            explaining.append(line.rstrip())
            if "data required time" in line:
                break
    return {"start": " ".join(filter(None, start.groups())), "end": " ".join(filter(None, end.groups())),
            "group": group[1], "slack": float(slack[1]), "stages": stages, "explaining": explaining}


found = 0
for log in args.logs:
    text = log.read_text() if log.is_file() else ""
    reports = list(paths(text))
    if len(reports) != 2:
        sys.exit(f"FAIL worst-paths: {log} holds {len(reports)} of the 2 reports")
    for side, mode, corner, blocks in reports:
        parsed = [summary(block) for block in blocks]
        if not parsed or None in parsed:
            sys.exit(f"FAIL worst-paths: a {side} path of {mode} {corner} in {log} cannot be read")
        worst = min(parsed, key=lambda path: path["slack"])
        found += 1
        print(f"{mode} {corner} {side}: slack {worst['slack']:.4f} ns, group {worst['group']}")
        print(f"  from {worst['start']}")
        print(f"  to   {worst['end']}")
        largest = [stage for stage in sorted(worst["stages"], reverse=True)[:args.stages] if stage[0] > 0]
        if largest:
            print(f"  {len(worst['stages'])} stages, largest: " + ", ".join(f"{delay:.3f} {name}" for delay, name in largest))
        for line in worst["explaining"]:
            print(f"  | {line.strip()}")
        others = ", ".join(f"{path['group']} {path['slack']:.4f}" for path in parsed if path is not worst)
        if others:
            print(f"  other groups: {others}")
        print()
print(f"worst-paths: {found} paths from {len(args.logs)} sessions")
