#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNER = "typ_1p20V_25C"
MODE = "func"
TOLERANCE_PCT = 3.0
GROUPS = ["Clock network", "Registers", "Combinational logic", "Macros"]
HOLD = "of which hold buffers"
SOURCES = {"user": "simulated", "clock": "from the SDC clock", "unknown": "none",
           "constant": "constant"}
COLUMNS = ["instance", "cell", "liberty", "clock_gate", "traced", "register", "macro",
           "internal_w", "switching_w", "leakage_w"]


def fail(message):
    print(f"FAIL power-groups: {message}")
    sys.exit(1)


def figure(log, name):
    values = re.findall(rf"^FIGURE {name} (\S+)\s*$", log, re.M)
    if len(values) != 1:
        fail(f"{len(values)} FIGURE {name} lines in the workload log, expected one")
    return float(values[0])


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, type=Path, help="sign-off run folder")
parser.add_argument("--out", required=True, type=Path, help="Markdown table; the timer's table and log go beside it")
parser.add_argument("--workload-log", type=Path)
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
args.out.unlink(missing_ok=True)

# INPUTS
for name in ("PLATFORM_DIR", "SRAM_DIR", "SRAM_MACROS"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
macros = os.environ["SRAM_MACROS"].split()
inputs = {
    "POWER_DB": args.run / "layout/final.odb",
    "POWER_SPEF": args.run / f"parasitics/{CORNER}.spef",
    "POWER_ACTIVITY": args.run / "activity/activity.tcl",
    "MODE_SDC": ROOT / args.sdc,
}
workload_log = args.workload_log or args.run / "bench/run.test=workload.log"
report_file = args.run / "report.json"
libraries = [Path(os.environ["PLATFORM_DIR"]) / f"lib/sg13g2_stdcell_{CORNER}.lib"]
libraries += [Path(os.environ["SRAM_DIR"]) / f"lib/{macro}_{CORNER}.lib" for macro in macros]
for path in [*inputs.values(), workload_log, report_file, *libraries]:
    if not path.is_file():
        fail(f"missing input {path}")

# WINDOW
log = workload_log.read_text(errors="replace")
window = (figure(log, "power_window_start_ns"), figure(log, "power_window_end_ns"))
try:
    power = json.loads(report_file.read_text())["checks"]["power"]
except (ValueError, KeyError, TypeError):
    fail(f"cannot read checks.power in {report_file}")
counted = None
for note in power.get("notes", []):
    match = re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's \S+", note)
    if match:
        counted = (float(match.group(1)), float(match.group(2)))
if counted is None:
    fail(f"{report_file} notes no window for the activity")
if counted != window:
    fail(f"the activity counts {counted[0]:g} to {counted[1]:g} ns, the workload log's window is "
         f"{window[0]:g} to {window[1]:g} ns")

# SIGN-OFF FIGURE
# The figure must be for the same mode and corner as this run.
total_item = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
if len(total_item) != 1 or f"mode {MODE}, corner {CORNER}" not in total_item[0]:
    fail(f"{report_file} gives no power total for mode {MODE}, corner {CORNER}")
signoff_mw = power.get("figures", {}).get("power_mw", {}).get("value")
if not isinstance(signoff_mw, (int, float)):
    fail(f"{report_file} has no power_mw")

# TIMER
table_file = args.out.with_suffix(".tsv")
args.out.parent.mkdir(parents=True, exist_ok=True)
timer_log = args.out.with_suffix(".log")
table_file.unlink(missing_ok=True)
environment = dict(os.environ, POWER_TABLE=str(table_file.resolve()),
                   **{name: str(Path(path).resolve()) for name, path in inputs.items()})
with open(timer_log, "w") as handle:
    status = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", str(args.threads),
                             "flow/power_groups.tcl"], cwd=ROOT, env=environment,
                            stdout=handle, stderr=subprocess.STDOUT).returncode
timer_text = timer_log.read_text(errors="replace")
error = re.search(r"^(Error|\[ERROR).*$", timer_text, re.M)
if status != 0 or error:
    fail(f"the timer failed ({error.group(0) if error else f'exit {status}'}), see {timer_log}")
match = re.search(r"^instances (\d+)$", timer_text, re.M)
if not match or not table_file.is_file():
    fail(f"the timer wrote no instance table, see {timer_log}")
expected = int(match.group(1))
match = re.search(r"^activity origins (.*)$", timer_text, re.M)
origins = match.group(1).split() if match else []
if len(origins) % 2:
    fail(f"cannot read the activity origins in {timer_log}")
origins = dict(zip(origins[::2], origins[1::2]))

# CLASSES
sums = {group: [0, 0.0, 0.0, 0.0] for group in GROUPS + [HOLD]}
unclassified = []
rows = 0
with open(table_file) as handle:
    if handle.readline().rstrip("\n").split("\t") != COLUMNS:
        fail(f"unexpected header in {table_file}")
    for number, line in enumerate(handle, start=2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            instance, cell = fields[0], fields[1]
            liberty, gate, traced, register, macro = (int(value) for value in fields[2:7])
            watts = [float(value) for value in fields[7:]]
        except ValueError:
            fail(f"cannot parse line {number} of {table_file}: {line.strip()}")
        rows += 1
        if not liberty or (gate and not traced) or (macro and cell not in macros):
            group = None
        elif traced:
            group = "Clock network"
        elif macro:
            group = "Macros"
        elif register:
            group = "Registers"
        elif cell.startswith("sg13g2_"):
            group = "Combinational logic"
        else:
            group = None
        if group is None:
            unclassified.append(f"{instance} ({cell})")
            continue
        targets = [group, HOLD] if group == "Combinational logic" and instance.startswith("hold") else [group]
        for target in targets:
            sums[target][0] += 1
            for index, value in enumerate(watts):
                sums[target][index + 1] += value * 1e3
if rows == 0:
    fail(f"the timer's instance table {table_file} is empty")
if rows != expected:
    fail(f"{table_file} holds {rows} instances, the timer reported {expected}")
if unclassified:
    fail(f"{len(unclassified)} instances unclassified: {', '.join(unclassified[:5])}")

# TABLE
total = [sum(sums[group][index] for group in GROUPS) for index in range(4)]
total_mw = sum(total[1:])
lines = ["| Group | Instances | Internal (mW) | Switching (mW) | Leakage (mW) | Total (mW) | Share |",
         "| --- | ---: | ---: | ---: | ---: | ---: | ---: |"]
order = ["Clock network", "Registers", "Combinational logic", HOLD, "Macros"]
for group, values in [(group, sums[group]) for group in order] + [("Total", total)]:
    group_mw = sum(values[1:])
    lines.append(f"| {group} | {values[0]:,} | {values[1]:.2f} | {values[2]:.2f} | {values[3]:.3f} | "
                 f"{group_mw:.2f} | {100 * group_mw / total_mw:.1f}% |")
difference = total_mw - signoff_mw
percent = 100 * difference / signoff_mw
lines += ["",
          f"Workload window {window[0]:.0f} to {window[1]:.0f} ns, mode {MODE}, corner {CORNER}, "
          f"layout {inputs['POWER_DB']}.",
          f"Sign-off power_mw {signoff_mw:.2f} mW, this total {total_mw:.2f} mW, "
          f"difference {difference:+.2f} mW ({percent:+.2f}%, limit {TOLERANCE_PCT:g}%).",
          "Pins by activity source: " + ", ".join(f"{count} {SOURCES.get(origin, origin)}"
                                                  for origin, count in origins.items()) + "."]
text = "\n".join(lines) + "\n"
args.out.write_text(text)
print(text)

if abs(percent) > TOLERANCE_PCT:
    fail(f"{total_mw:.2f} mW is {percent:+.2f}% from sign-off's {signoff_mw:.2f} mW")
print(f"power-groups: {total_mw:.2f} mW, {percent:+.2f}% from sign-off's {signoff_mw:.2f} mW")
