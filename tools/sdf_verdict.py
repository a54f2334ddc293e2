import argparse
import bisect
import re
import sys
from pathlib import Path

SDF_LINE = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<mtm>\w+), scope (?P<scope>\S+)\): "
    r"cells (?P<matched>\d+)/(?P<cells>\d+) matched \((?P<missing>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopath>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<nets>\d+) \((?P<nets_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); .*"
    r"parse errors (?P<parse_errors>\d+);.*?"
    r"(coverage: (?P<full>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated "
    r"\((?P<partial>\d+) partial, (?P<bare>\d+) not, (?P<default>\d+) path rows at default\).*?)?"
    r"(macro shells: (?P<shells>\d+)/(?P<shell_total>\d+) matched.*)?$")
NOT_APPLIED = re.compile(r"^poppy: warning: \S+: (\d+) entries were not applied$")
TCHK_LINE = re.compile(r"^\[tchk\] timing checks \(([^)]*)\): (\d+) violation\(s\)")
KNOWN_WARNINGS = [
    re.compile(r"^\S+axt_sram_core\.sv:\d+: warning: march_(address|armed) is used ahead of its declaration"),
]
TCHK_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("--status", type=Path, required=True, help="exit status of the simulation")
    parser.add_argument("--sdf", type=Path, required=True)
    parser.add_argument("--tchk", type=Path, required=True)
    parser.add_argument("--settle-ns", type=float, default=10.0)
    parser.add_argument("--waive", default="", help="instances whose violations are expected")
    parser.add_argument("--summary", type=Path, required=True)
    parser.add_argument("--reset-window", action="append", default=[],
                        help="NAME=PS: checks this long after a fall of reset NAME are counted apart")
    parser.add_argument("--all-nets", action="store_true", help="wire delays onto the output ports too")
    args = parser.parse_args()

    problems = []
    for path in (args.log, args.status, args.sdf, args.tchk):
        if not path.is_file():
            print(f"FAIL {args.log}: {path} is missing")
            return 1

    status = args.status.read_text().strip()
    if status != "0":
        problems.append("timed out" if status == "124" else f"simulation ended with status {status}")

    sdf = None
    not_applied = None
    tchk = None
    verdict = None
    errors = {}
    falls = {}
    for line in args.log.read_text(errors="replace").splitlines():
        if line.startswith("[sdf]"):
            sdf = SDF_LINE.match(line)
            if not sdf:
                problems.append(f"annotation summary not understood: {line[:120]}")
        elif line.startswith("poppy:") or ": warning:" in line or ": error:" in line:
            match = NOT_APPLIED.match(line)
            if match:
                not_applied = int(match.group(1))
            elif not any(known.match(line) for known in KNOWN_WARNINGS):
                problems.append(f"simulator message: {line[:160]}")
        elif line.startswith("[tchk]"):
            tchk = TCHK_LINE.match(line)
            if not tchk:
                problems.append(f"timing check summary not understood: {line[:120]}")
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
        elif line.startswith("SDF reset fall "):
            fields = line.split()
            if len(fields) != 5 or not fields[4].isdigit():
                problems.append(f"reset line not understood: {line[:120]}")
            else:
                falls.setdefault(fields[3], []).append(int(fields[4]))
        elif line.startswith("ERROR at "):
            key = re.sub(r"^ERROR at [0-9.]+ ns: ", "", line)
            key = re.sub(r"\d+", "N", key)
            errors[key] = errors.get(key, 0) + 1

    if verdict is None:
        problems.append("the bench gave no verdict")
    elif verdict == "BENCH FAIL":
        problems.append("the bench failed")
    if sdf is None:
        problems.append("no annotation summary")
    else:
        numbers = {key: int(value) for key, value in sdf.groupdict().items() if value and value.isdigit()}
        if numbers["missing"] or numbers["mismatch"] or numbers["unresolved"] or numbers["parse_errors"]:
            problems.append("cells or nets of the SDF not found in the netlist")
        if numbers["iopath_applied"] != numbers["iopath"]:
            problems.append("delay paths left unapplied")
        if numbers["checks_applied"] != numbers["checks"]:
            problems.append(f"{numbers['checks'] - numbers['checks_applied']} timing checks left unapplied")
        if args.all_nets and numbers["nets_applied"] != numbers["nets"]:
            problems.append(f"{numbers['nets'] - numbers['nets_applied']} wire delays left unapplied")
        if numbers.get("partial") or numbers.get("bare"):
            problems.append(f"{numbers['partial'] + numbers['bare']} instances not fully annotated")
        if numbers.get("shell_total"):
            problems.append("macros timed at their pins, not by their models' checks")
        if not_applied:
            problems.append(f"{not_applied} SDF entries not applied")
    if tchk is None:
        problems.append("no timing check summary")

    windows = {}
    for item in args.reset_window:
        name, _, length = item.partition("=")
        windows[name] = int(length)
    for times in falls.values():
        times.sort()

    def in_reset_assertion(time_ps):
        for name, times in falls.items():
            index = bisect.bisect_right(times, time_ps) - 1
            if index >= 0 and time_ps - times[index] <= windows.get(name, 0):
                return True
        return False

    startup = 0
    at_reset = {}
    waived = {}
    violations = {}
    waive = re.compile(args.waive) if args.waive else None
    rows = args.tchk.read_text().splitlines()
    if not rows or rows[0].split("\t") != TCHK_HEADER:
        problems.append("timing check report has no header")
        rows = []
    for row in rows[1:]:
        fields = row.split("\t")
        try:
            time_ps = int(fields[0])
            instance, cell, check = fields[1], fields[2], fields[3]
            int(fields[6]), int(fields[7])
        except (IndexError, ValueError):
            problems.append(f"timing check row not understood: {row[:120]}")
            continue
        if len(fields) != len(TCHK_HEADER):
            problems.append(f"timing check row not understood: {row[:120]}")
            continue
        if time_ps < args.settle_ns * 1000:
            startup += 1
            continue
        key = (instance, cell, check)
        if waive and waive.search(instance):
            table = waived
        elif in_reset_assertion(time_ps):
            table = at_reset
        else:
            table = violations
        table[key] = table.get(key, 0) + 1
    if tchk is not None and int(tchk.group(2)) != len(rows) - 1:
        problems.append(f"timing check report holds {len(rows) - 1} rows, the summary says {tchk.group(2)}")
    if violations:
        problems.append(f"{sum(violations.values())} timing check violations")

    with args.summary.open("w") as out:
        if sdf:
            out.write("annotation: cells {matched}/{cells}, IOPATH {iopath_applied}/{iopath}, "
                      "nets {nets_applied}/{nets}, checks {checks_applied}/{checks}".format(**sdf.groupdict()))
            if sdf.group("full"):
                out.write(", instances fully annotated {full}/{annotatable} ({partial} partial)".format(**sdf.groupdict()))
            out.write("\n")
        out.write(f"violations: {startup} before {args.settle_ns} ns, {sum(waived.values())} on synchronizers, "
                  f"{sum(at_reset.values())} on {len(at_reset)} checks at reset assertion "
                  f"({sum(len(times) for times in falls.values())} falls), {sum(violations.values())} other\n")
        for label, table in (("sync", waived), ("other", violations)):
            for (instance, cell, check), count in sorted(table.items()):
                out.write(f"  {label:5s} {count:6d} {check:10s} {cell:18s} {instance}\n")
        for (instance, cell, check), count in sorted(at_reset.items(), key=lambda item: -item[1])[:10]:
            out.write(f"  reset {count:6d} {check:10s} {cell:18s} {instance}\n")
        for message, count in sorted(errors.items(), key=lambda item: -item[1]):
            out.write(f"bench error x{count}: {message}\n")
        for problem in problems:
            out.write(f"problem: {problem}\n")

    name = args.log.parent.name + "/" + args.log.stem
    if problems:
        print(f"FAIL {name}: " + "; ".join(problems))
        return 1
    print(f"PASS {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
