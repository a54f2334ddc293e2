"""Worst setup and hold slack of the paths from scan_en at each corner, by
endpoint kind, from the timer's logs of flow/scan_en_report.tcl."""
import argparse
import pathlib
import re
import sys

KINDS = {"flop_se": "scan flop SE", "gate_sce": "clock gate SCE"}
SIDES = ("setup", "hold")
EXPLAINING = ("clock network delay", "input external delay", "clock uncertainty", "library setup time",
              "library hold time", "data arrival time", "data required time")

parser = argparse.ArgumentParser()
parser.add_argument("logs", nargs="+", type=pathlib.Path)
parser.add_argument("--release", required=True)
parser.add_argument("--gates", choices=("every", "none"), required=True,
                    help="whether scan_en must reach the test enable of every clock gate or of none")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL scan-en-report: {message}")


def worst_path(text):
    """Start, end pin, slack and the explaining lines of the one path in a section."""
    start = re.search(r"^Startpoint: (.*)$", text, re.M)
    slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    ends = re.findall(r"^.*\s(\S+) \((\S+)\)\n\s+[-\d.]+\s+data arrival time", text, re.M)
    if not (start and slack and ends):
        return None
    explaining = []
    for line in text.splitlines():
        if any(key in line for key in EXPLAINING):
            explaining.append(" ".join(line.split()))
            if "data required time" in line:
                break
    return {"start": start[1], "end": f"{ends[0][0]} ({ends[0][1]})", "slack": float(slack[1]),
            "explaining": explaining}


rows = []
for log in args.logs:
    if not log.is_file():
        fail(f"{log} is missing")
        continue
    text = log.read_text()
    design = re.search(r"^design (\S+) scan_flops (\d+) clock_gates (\d+)$", text, re.M)
    finished = re.search(r"^mode (\S+) setup (-?[\d.]+) hold (-?[\d.]+)$", text, re.M)
    if not (design and finished):
        fail(f"{log} ends before its report is complete")
        continue
    corner, flops, gates = design[1], int(design[2]), int(design[3])

    for other, timed, count in re.findall(r"^other \S+ (\S+) (timed|untimed) (\d+)$", text, re.M):
        if timed == "timed":
            fail(f"{corner}: scan_en reaches {count} timed {other} pins, which are neither kind")

    unconstrained = re.search(r"^== unconstrained \S+\n(.*?)^== end", text, re.M | re.S)
    if unconstrained is None:
        fail(f"{log} has no check of unconstrained endpoints")
    elif unconstrained[1].strip():
        fail(f"{corner}: the timer finds unconstrained endpoints: {unconstrained[1].strip().splitlines()[0]}")

    for side in SIDES:
        for kind, label in KINDS.items():
            line = re.search(rf"^kind {corner} {side} {kind} pins (\d+) unconstrained (\d+) failing (\d+) worst (\S+)$",
                             text, re.M)
            section = re.search(rf"^== {side} {kind} {corner}\n(.*?)(?=^kind |^== |\Z)", text, re.M | re.S)
            if not (line and section):
                fail(f"{log} has no {side} line or section for {label}")
                continue
            pins, open_pins, failing = int(line[1]), int(line[2]), int(line[3])
            row = {"corner": corner, "side": side, "kind": kind, "pins": pins, "failing": failing, "path": None}
            rows.append(row)
            if open_pins:
                fail(f"{corner} {side}: {open_pins} {label} pins reached by scan_en have no check")
            if kind == "flop_se" and pins == 0:
                fail(f"{corner}: scan_en reaches no scan flop")
            if kind == "gate_sce":
                if args.gates == "every" and pins != gates:
                    fail(f"{corner}: scan_en reaches {pins} of the {gates} clock gates' SCE")
                if args.gates == "none" and pins:
                    fail(f"{corner}: scan_en reaches {pins} clock gates' SCE, which this release ties to test_mode")
            if pins == open_pins:
                continue
            path = worst_path(section[1])
            if path is None:
                fail(f"{corner} {side}: the worst {label} path in {log} cannot be read")
                continue
            if abs(path["slack"] - float(line[4])) > 0.001:
                fail(f"{corner} {side}: the {label} path's slack {path['slack']} is not the worst pin's {line[4]}")
            row["path"] = path
            if failing or path["slack"] < 0:
                fail(f"{corner} {side}: {failing} {label} pins fail, worst slack {path['slack']:.4f} ns")
    print(f"{args.release} {corner}: {flops} scan flops, {gates} clock gates; "
          f"whole shift mode setup {float(finished[2]):.4f} ns, hold {float(finished[3]):.4f} ns")

print()
print("| Release | Corner | Check | Endpoints | Pins | Worst slack (ns) | Failing |")
print("| --- | --- | --- | --- | --- | --- | --- |")
for row in rows:
    slack = f"{row['path']['slack']:+.4f}" if row["path"] else "none reached"
    print(f"| {args.release} | {row['corner']} | {row['side']} | {KINDS[row['kind']]} | {row['pins']} | {slack} | {row['failing']} |")
print()
for row in rows:
    if row["path"]:
        print(f"{row['corner']} {row['side']} {KINDS[row['kind']]}: slack {row['path']['slack']:.4f} ns")
        print(f"  from {row['path']['start']}")
        print(f"  to   {row['path']['end']}")
        for line in row["path"]["explaining"]:
            print(f"  | {line}")

if failures:
    sys.exit(f"FAIL scan-en-report: {args.release}, {len(failures)} problems")
print(f"PASS scan-en-report: {args.release}, {len(args.logs)} corners")
