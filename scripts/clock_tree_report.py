#!/usr/bin/env python3
import argparse
import pathlib
import re
import statistics
import sys

CORNERS = ("slow", "fast")
CLOCKS = ("clk", "ring_clk")
SECTIONS = ("clock tree report", "registers", "tree", "macros", "hold", "end")
NUMBER = r"-?\d+\.\d+"

TOOL_LINE = re.compile(r"^(\[INFO [A-Z]+-\d+\]|read \S+ generated-by: |generated-by: )")
SPEF_WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\] \S+\.spef\b")
LINES = {
    "clock tree report": {
        "database": re.compile(r"^database (\S+)$"),
        "corner": re.compile(r"^corner (\S+) (\S+) (\S+)$"),
        "parasitics": re.compile(r"^parasitics (spef \S+|estimate placement)$"),
        "mode": re.compile(r"^mode (func) (\S+)$"),
        "clock": re.compile(rf"^clock (\S+) period ({NUMBER}) propagated ([01])$"),
    },
    "registers": {
        "register": re.compile(rf"^register (\S+) (free|gated) (none|{NUMBER}) (\S+)$"),
        "unreached": re.compile(r"^unreached (\S+)$"),
    },
    "tree": {
        "tree": re.compile(r"^tree (\S+) (\d+) (\S+) (\d+)$"),
        "other": re.compile(r"^other (\S+) (\d+) (\S+) (\S+) (\S+)$"),
        "unannotated": re.compile(r"^unannotated (\S+) (\S+)$"),
    },
    "macros": {
        "clock_pin": re.compile(rf"^clock_pin (\S+) (\S+) (none|{NUMBER})$"),
        "launch": re.compile(rf"^launch (\S+) (\d+) (\d+) (?:none|({NUMBER}) (\S+))$"),
        "hold": re.compile(r"^hold (\S+) (\d+)$"),
    },
    "hold": {
        "hold_inputs": re.compile(r"^hold_inputs (\d+)$"),
        "hold_design": re.compile(r"^hold_design (\d+)$"),
    },
    "end": {},
}


def read_log(path, problems):
    if not path.is_file():
        problems.append(f"{path} is missing")
        return None
    found = {"sections": [], "warnings": [], "spef_warnings": []}
    for kind in (kind for section in LINES.values() for kind in section):
        found[kind] = []
    section = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if SPEF_WARNING.match(line):
            found["spef_warnings"].append(line)
            continue
        if line.startswith("[ERROR"):
            problems.append(f"{path}:{number}: {line}")
            continue
        if line.startswith("[WARNING"):
            found["warnings"].append(line)
            continue
        if line.startswith("== "):
            section = line[3:]
            if section not in SECTIONS:
                problems.append(f"{path}:{number}: unknown section {line!r}")
            found["sections"].append(section)
            continue
        if section is None or TOOL_LINE.match(line):
            continue
        for kind, pattern in LINES.get(section, {}).items():
            match = pattern.match(line)
            if match:
                found[kind].append(match.groups())
                break
        else:
            problems.append(f"{path}:{number}: cannot read {line!r}")
    if tuple(found["sections"]) != SECTIONS:
        missing = [name for name in SECTIONS if name not in found["sections"]]
        problems.append(f"{path}: sections {found['sections']}, " +
                        (f"missing {missing}" if missing else "out of order"))
    if found["spef_warnings"]:
        problems.append(f"{path}: the SPEF does not fit the database, {len(found['spef_warnings'])} warnings, "
                        f"first {found['spef_warnings'][0]!r}")
    for kind in ("database", "corner", "parasitics", "mode", "hold_inputs", "hold_design"):
        if len(found[kind]) != 1:
            problems.append(f"{path}: {len(found[kind])} '{kind}' lines, expected one")
    return found


def summarize(found, problems):
    corner, *libraries = found["corner"][0]
    result = {"corner": corner, "libraries": libraries}
    if found["parasitics"]:
        result["parasitics"] = found["parasitics"][0][0]
    if found["database"]:
        result["database"] = found["database"][0][0]
    if found["mode"]:
        result["sdc"] = found["mode"][0][1]
    periods = {clock: (period, propagated) for clock, period, propagated in found["clock"]}
    for clock in CLOCKS:
        if clock not in periods:
            problems.append(f"{corner}: no clock {clock} in the SDC")
        elif periods[clock][1] != "1":
            problems.append(f"{corner}: {clock} is not propagated")

    # REGISTERS
    for pin, in found["unreached"]:
        problems.append(f"{corner}: register {pin} is not reached from a clock port")
    registers = {clock: [] for clock in CLOCKS}
    for clock, kind, arrival, pin in found["register"]:
        if clock not in registers:
            problems.append(f"{corner}: register {pin} on unknown clock {clock}")
        elif arrival == "none":
            problems.append(f"{corner}: no rising {clock} arrival at {pin}")
        else:
            registers[clock].append((kind, float(arrival)))
    result["clocks"] = {}
    for clock, sinks in registers.items():
        if not sinks:
            problems.append(f"{corner}: no register on {clock}")
            continue
        times = [time for kind, time in sinks]
        result["clocks"][clock] = {
            "registers": len(times),
            "mean": statistics.fmean(times),
            "earliest": min(times),
            "latest": max(times),
            "deviation": statistics.pstdev(times),
            "skew": max(times) - min(times),
        }
    free = [time for kind, time in registers["clk"] if kind == "free"]
    gated = [time for kind, time in registers["clk"] if kind == "gated"]
    if free and gated:
        free_mean = statistics.fmean(free)
        result["gated"] = {
            "free": len(free),
            "gated": len(gated),
            "free_mean": free_mean,
            "gated_mean": statistics.fmean(gated) - free_mean,
            "gated_latest": max(gated) - free_mean,
        }
    else:
        problems.append(f"{corner}: clk has {len(free)} free and {len(gated)} gated registers, needs both")

    # TREE
    tree = {clock: {} for clock in CLOCKS}
    for clock, level, cell, count in found["tree"]:
        tree.setdefault(clock, {}).setdefault(int(level), {})[cell] = int(count)
    for clock in CLOCKS:
        if not tree[clock]:
            problems.append(f"{corner}: no clock tree cell on {clock}")
    result["tree"] = tree
    for clock, driver in found["unannotated"]:
        problems.append(f"{corner}: {clock} net driven by {driver} has no parasitics")
    result["other"] = sorted(found["other"])

    # MACROS
    macros = {}
    for name, pin, arrival in found["clock_pin"]:
        macro = macros.setdefault(name, {"pins": {}})
        if arrival != "none":
            macro["pins"][pin] = float(arrival)
        elif "BIST" not in pin:
            problems.append(f"{corner}: clk does not reach {name}/{pin}")
    for name, count, foreign, earliest, start in found["launch"]:
        macro = macros.setdefault(name, {"pins": {}})
        macro["launchers"] = int(count)
        if earliest is None:
            problems.append(f"{corner}: no clk register launches into {name}")
        else:
            macro["earliest"] = float(earliest)
        macro["foreign"] = int(foreign)
    for name, count in found["hold"]:
        macros.setdefault(name, {"pins": {}})["hold"] = int(count)
    if not macros:
        problems.append(f"{corner}: no macro")
    for name, macro in macros.items():
        missing = [key for key in ("launchers", "hold") if key not in macro]
        if missing or not macro["pins"]:
            problems.append(f"{corner}: macro {name} lacks {missing or 'clock pins'}")
        elif "earliest" in macro:
            macro["lead"] = macro["earliest"] - max(macro["pins"].values())
    result["macros"] = macros
    leads = [macro["lead"] for macro in macros.values() if "lead" in macro]
    result["mean_lead"] = statistics.fmean(leads) if leads else None

    # HOLD BUFFERS
    result["hold_inputs"] = int(found["hold_inputs"][0][0]) if found["hold_inputs"] else None
    result["hold_design"] = int(found["hold_design"][0][0]) if found["hold_design"] else None
    result["warnings"] = found["warnings"]
    return result


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join(" --- " for _ in header) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def both(corners, value, digits=3):
    texts = []
    for corner in CORNERS:
        number = value(corners[corner])
        texts.append("-" if number is None else f"{number:.{digits}f}")
    return " / ".join(texts)


def parasitics_text(text):
    if text.startswith("spef "):
        return f"extracted, `{text[5:]}`"
    return "estimated from placement (platform setRC.tcl)"


def markdown(corners):
    slow, fast = corners["slow"], corners["fast"]
    out = ["# Clock tree report", ""]
    out.append(f"Database `{slow['database']}`, mode func (`{slow['sdc']}`). An arrival is the "
               "propagated arrival of the rising clock edge at the pin, the mean of its early and late value "
               "(with the SDC's derates), in ns.")
    out.append("")
    out.append(table(["corner", "cells", "SRAM", "parasitics"],
                     [[corner, *corners[corner]["libraries"], parasitics_text(corners[corner]["parasitics"])]
                      for corner in CORNERS]))

    out += ["", "## Insertion and skew", ""]
    rows = []
    for clock in CLOCKS:
        for key, label in (("mean", "insertion (mean)"), ("earliest", "earliest"), ("latest", "latest"),
                           ("deviation", "standard deviation"), ("skew", "skew (latest - earliest)")):
            rows.append([clock, label, *(f"{corners[corner]['clocks'][clock][key]:.3f}" for corner in CORNERS)])
        rows.append([clock, "registers", *(corners[corner]["clocks"][clock]["registers"] for corner in CORNERS)])
    out.append(table(["clock", "", "slow", "fast"], rows))

    out += ["", "## Registers behind clock gates (clk)", ""]
    out.append("A register is free when no clock gate is on its clock path.")
    out.append("")
    rows = [
        ["free registers", slow["gated"]["free"], fast["gated"]["free"]],
        ["gated registers", slow["gated"]["gated"], fast["gated"]["gated"]],
        ["mean of the free registers", *(f"{corners[c]['gated']['free_mean']:.3f}" for c in CORNERS)],
        ["latest gated register - free mean", *(f"{corners[c]['gated']['gated_latest']:.3f}" for c in CORNERS)],
        ["mean of gated registers - free mean", *(f"{corners[c]['gated']['gated_mean']:.3f}" for c in CORNERS)],
    ]
    out.append(table(["", "slow", "fast"], rows))

    out += ["", "## SRAM macros (clk)", ""]
    out.append("Each cell gives slow / fast. The lead is the clock arrival of the earliest register that launches "
               "into the macro's data, address and control pins, less the latest of its clock pins. A BIST clock "
               "pin is listed only where clk reaches it in mode func.")
    out.append("")
    pins = sorted({pin for corner in CORNERS for macro in corners[corner]["macros"].values() for pin in macro["pins"]},
                  key=lambda pin: ("BIST" in pin, pin))
    rows = []
    for name in sorted(slow["macros"]):
        row = [f"`{name}`"]
        for pin in pins:
            listed = any(pin in corners[corner]["macros"][name]["pins"] for corner in CORNERS)
            row.append(both(corners, lambda result: result["macros"][name]["pins"].get(pin)) if listed else "")
        row.append(slow["macros"][name]["launchers"])
        row.append(both(corners, lambda result: result["macros"][name]["earliest"]))
        row.append(both(corners, lambda result: result["macros"][name]["lead"]))
        row.append(slow["macros"][name]["hold"])
        rows.append(row)
    rows.append(["mean", *([""] * len(pins)), "", "", both(corners, lambda result: result["mean_lead"]), ""])
    out.append(table(["macro", *pins, "launching registers", "earliest launch", "lead", "hold buffers"], rows))

    out += ["", "## Hold buffers", ""]
    out.append("Hold buffers are the buffers and delay cells named `hold*`. On the SRAM inputs they are counted "
               "in the chains of buffers and delay cells right before each input pin.")
    out.append("")
    out.append(table(["", "count"], [["on SRAM inputs", slow["hold_inputs"]], ["in the design", slow["hold_design"]]]))

    out += ["", "## Clock tree by level", ""]
    out.append("Buffers and inverters at each level, level 1 being the first cell after the clock port. The tree "
               "is traced through buffers, inverters and clock gates.")
    for clock in CLOCKS:
        levels = slow["tree"][clock]
        types = sorted({cell for cells in levels.values() for cell in cells if "lgcp" not in cell},
                       key=lambda cell: (cell.split("_")[1], int(cell.split("_")[-1])))
        rows = []
        for level in sorted(levels):
            cells = levels[level]
            gates = sum(count for cell, count in cells.items() if "lgcp" in cell)
            rows.append([level, *(cells.get(cell, "") for cell in types), gates or "",
                         sum(count for cell, count in cells.items() if "lgcp" not in cell)])
        rows.append(["all", *(sum(cells.get(cell, 0) for cells in levels.values()) for cell in types),
                     sum(count for cells in levels.values() for cell, count in cells.items() if "lgcp" in cell),
                     sum(count for cells in levels.values() for cell, count in cells.items() if "lgcp" not in cell)])
        out += ["", f"### {clock}", ""]
        out.append(table(["level", *types, "clock gates", "buffers and inverters"], rows))

    others = slow["other"]
    if others:
        out += ["", "Other cells on the clock nets: " +
                ", ".join(f"`{cell}` ({kind}/{pin}, {clock} level {level})" for clock, level, kind, pin, cell in others)
                + "."]
    for name, macro in sorted(slow["macros"].items()):
        if macro["foreign"]:
            out += ["", f"`{name}` also takes data from {macro['foreign']} registers of another clock, left out of its lead."]
    warnings = sum(len(corners[corner]["warnings"]) for corner in CORNERS)
    out += ["", f"Timer warnings in the corner logs: {warnings}."]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", type=pathlib.Path, help="one timer log per corner")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.output.unlink(missing_ok=True)

    problems = []
    corners = {}
    for path in args.logs:
        found = read_log(path, problems)
        if found is None or len(found["corner"]) != 1:
            continue
        result = summarize(found, problems)
        if result["corner"] in corners:
            problems.append(f"corner {result['corner']} given twice")
        corners[result["corner"]] = result
    for corner in CORNERS:
        if corner not in corners:
            problems.append(f"no log of the {corner} corner")
    for corner in set(corners) - set(CORNERS):
        problems.append(f"unexpected corner {corner}")

    # CORNERS AGREE
    if not problems:
        slow, fast = corners["slow"], corners["fast"]
        for key in ("database", "tree", "other", "hold_inputs", "hold_design"):
            if slow[key] != fast[key]:
                problems.append(f"slow and fast differ in {key}")
        if set(slow["macros"]) != set(fast["macros"]):
            problems.append("slow and fast list different macros")
        elif any(slow["macros"][name]["launchers"] != fast["macros"][name]["launchers"] or
                 slow["macros"][name]["hold"] != fast["macros"][name]["hold"] for name in slow["macros"]):
            problems.append("slow and fast differ in launching registers or hold buffers")
        if slow["gated"]["gated"] != fast["gated"]["gated"]:
            problems.append("slow and fast differ in gated registers")

    if problems:
        for problem in problems[:40]:
            print(f"  {problem}")
        if len(problems) > 40:
            print(f"  ... and {len(problems) - 40} more")
        print(f"FAIL clock-tree-report: {len(problems)} problems")
        sys.exit(1)

    text = markdown(corners)
    args.output.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
