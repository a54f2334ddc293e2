"""Reports of the hand-off, from sign-off's run folder and the flow's own
reports. Every report must be found and read, and sign-off's run must be of
the layout that is handed off."""
import argparse
import hashlib
import json
import pathlib
import re
import shutil
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", type=pathlib.Path, required=True, help="sign-off's run folder")
parser.add_argument("--gds", type=pathlib.Path, required=True)
parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
parser.add_argument("--clock-report", type=pathlib.Path, required=True)
parser.add_argument("--antenna-strict", type=pathlib.Path, required=True)
parser.add_argument("--macro-lef", type=pathlib.Path, nargs="+", required=True)
parser.add_argument("--modes", required=True)
parser.add_argument("--out", type=pathlib.Path, required=True)
args = parser.parse_args()

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SETUP_KINDS = {"setup", "output setup", "recovery"}
HOLD_KINDS = {"hold", "output hold", "removal"}


def fail(text):
    sys.exit(f"FAIL handoff reports: {text}")


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path.read_text()


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


# SIGN-OFF RUN
try:
    report = json.loads(read(args.signoff / "report.json"))
except json.JSONDecodeError as error:
    fail(f"{args.signoff / 'report.json'} cannot be read: {error}")
inputs = set(report.get("inputs", {}).values())
for path in (args.gds, args.def_file):
    if digest(path) not in inputs:
        fail(f"sign-off's run in {args.signoff} is of another {path.suffix[1:].upper()} than {path}")
verdict = report.get("verdict")
if verdict not in ("PASS", "OPEN"):
    fail(f"sign-off's verdict is {verdict}")


def check(name):
    entry = report.get("checks", {}).get(name)
    if not entry or not entry.get("items"):
        fail(f"sign-off's report has no items of the check {name}")
    return entry


def check_text(name):
    entry = check(name)
    lines = [f"{name}: {entry['status']}"]
    lines += [f"  {item['status']:4s} {item['name']}: {item['text']}" for item in entry["items"]]
    lines += [f"  note: {note}" for note in entry.get("notes", [])]
    lines += [f"  {figure} = {value['value']:.6g}" for figure, value in entry.get("figures", {}).items()]
    return "\n".join(lines) + "\n"


args.out.mkdir(parents=True, exist_ok=True)
(args.out / "timing").mkdir(exist_ok=True)

# TIMING
# Every endpoint's slack is in sign-off's sta.tsv, a row each. Sign-off's own
# figure for a mode and corner is the worst of all checks on that side, output
# checks included (2.0 at func fast is bound by scan_out[9]), and must agree.
rows = []
for mode in args.modes.split():
    for corner in CORNERS:
        folder = args.signoff / "timing" / mode / corner
        ends = [line.split("\t") for line in read(folder / "sta.tsv").splitlines() if line.startswith("slack\t")]
        ends = [(fields[2], float(fields[4])) for fields in ends if len(fields) >= 7]
        if not ends:
            fail(f"{folder / 'sta.tsv'} holds no slack")
        sides = {}
        for side, kinds in (("setup", SETUP_KINDS), ("hold", HOLD_KINDS)):
            values = [value for kind, value in ends if kind in kinds]
            if not values:
                fail(f"{folder / 'sta.tsv'} holds no {side} slack")
            sides[side] = (min(values), sum(min(value, 0.0) for value in values), sum(value < 0 for value in values))
            figure = report.get("figures", {}).get(f"{side}_slack_{mode}_{corner}_ns")
            if figure is None or abs(figure - sides[side][0]) > 1e-5:
                fail(f"{mode} {corner}: {side} slack {sides[side][0]} of sta.tsv against sign-off's figure {figure}")
        rows.append(f"| {mode} | {corner} | {sides['setup'][0]:.4f} | {sides['setup'][1]:.4f} | {sides['setup'][2]} "
                    f"| {sides['hold'][0]:.4f} | {sides['hold'][1]:.4f} | {sides['hold'][2]} |")
        for side in ("setup", "hold"):
            read(folder / f"{side}.rpt")
            shutil.copy(folder / f"{side}.rpt", args.out / "timing" / f"{mode}_{corner}_{side}.rpt")
timing = ["Worst slack, total negative slack and violating endpoints of each mode and corner, from sign-off's run.",
          "Setup counts setup, output and recovery checks, hold counts hold, output and removal checks.", "",
          "| Mode | Corner | Setup WNS (ns) | Setup TNS (ns) | Setup violations | Hold WNS (ns) | Hold TNS (ns) | Hold violations |",
          "| --- | --- | ---: | ---: | ---: | ---: | ---: | ---: |", *rows]
(args.out / "timing.txt").write_text("\n".join(timing) + "\n")

# POWER, DROP, DRC, LVS, ANTENNA
(args.out / "power_ir.txt").write_text(check_text("power") + "\n" + check_text("ir"))

# The decks' own marker files also hold markers inside the macros, which
# sign-off reads as black boxes. Each marker is placed by its first point.
sizes = {}
for lef in args.macro_lef:
    for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read(lef), re.M | re.S):
        sizes[name] = (float(width), float(height))
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", read(args.def_file), re.M)[1])
boxes = []
for name, x, y, orient in re.findall(r"^\s*- \S+ (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", args.def_file.read_text(), re.M):
    if name in sizes:
        width, height = sizes[name] if orient in ("N", "S", "FN", "FS") else sizes[name][::-1]
        boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
if not boxes:
    fail(f"{args.def_file} places none of the macros {', '.join(sizes)}")
markers = []
for deck in sorted((args.signoff / "drc").glob("*.lyrdb")):
    try:
        items = list(ElementTree.parse(deck).getroot().iter("item"))
    except ElementTree.ParseError as error:
        fail(f"{deck} cannot be read: {error}")
    inside = 0
    for item in items:
        point = re.search(r":\s*\(?(-?[\d.]+),(-?[\d.]+)", next(iter(item.iter("value"))).text or "")
        if point and any(left <= float(point[1]) <= right and bottom <= float(point[2]) <= top
                         for left, bottom, right, top in boxes):
            inside += 1
    markers.append(f"  {deck.name}: {len(items)} markers, {inside} of them inside the macros")
if not markers:
    fail(f"{args.signoff / 'drc'} holds no marker database")
(args.out / "drc.txt").write_text(check_text("drc") + "\n".join(markers) + "\n")
(args.out / "lvs.txt").write_text(check_text("lvs"))

strict = read(args.antenna_strict)
if not re.search(r"^ok antenna-strict", strict, re.M):
    fail(f"{args.antenna_strict} gives no passing verdict")
(args.out / "antenna.txt").write_text(check_text("antenna") + "\nThe kit's stricter antenna deck on the merged GDS:\n" + strict)

# CLOCK TREE
clock = read(args.clock_report)
if not clock.startswith("clock "):
    fail(f"{args.clock_report} is no clock report")
shutil.copy(args.clock_report, args.out / "clock_tree_final.txt")

summary = [f"sign-off {verdict} (signoff {report.get('version')}), run on this GDS and DEF",
           *[f"  {line}" for line in timing[3:]]]
(args.out / "summary.txt").write_text("\n".join(summary) + "\n")
print("\n".join(summary))
print(f"reports in {args.out}: " + " ".join(sorted(path.name for path in args.out.iterdir())))
