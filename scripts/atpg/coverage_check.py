#!/usr/bin/env python3
import argparse
import re
import sys

PASS_LINE = re.compile(r"^PASS atpg: (\d+) patterns, .*conservative coverage ([\d.]+)%, (\d+)/(\d+) faults detected")
SUMMARY = re.compile(r"^coverage atpg: conservative ([\d.]+)% (\d+)/(\d+), (.*)$")
KEPT = ("sram-output", "test-mode", "sram-inputs", "gate-enable", "off-chain", "aborted", "scan-path")
LEFT_OUT = ("tied", "unused", "redundant")


def fail(text):
    print(f"FAIL atpg-coverage: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="atpg.log of one run")
    parser.add_argument("--min-conservative", type=float, default=0.0, help="lowest conservative coverage in percent")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")
    verdicts = [line for line in lines if line.startswith(("PASS atpg", "FAIL atpg"))]
    summaries = [line for line in lines if line.startswith("coverage atpg")]
    if len(verdicts) != 1 or len(summaries) != 1:
        fail(f"{args.log} holds {len(verdicts)} verdicts and {len(summaries)} coverage lines, not one of each")
    verdict = PASS_LINE.match(verdicts[0])
    summary = SUMMARY.match(summaries[0])
    if not verdict:
        fail(f"cannot read the verdict '{verdicts[0]}'")
    if not summary:
        fail(f"cannot read the coverage line '{summaries[0]}'")

    counts = {}
    for item in summary.group(4).split(", "):
        match = re.fullmatch(r"([a-z-]+) (\d+)", item)
        if not match or match.group(1) in counts:
            fail(f"cannot read '{item}' in the coverage line")
        counts[match.group(1)] = int(match.group(2))
    missing = [key for key in KEPT + LEFT_OUT + ("undecided",) if key not in counts]
    if missing:
        fail(f"the coverage line lacks {', '.join(missing)}")

    # the classes must add up to the fault total of the verdict
    detected, total = int(verdict.group(3)), int(verdict.group(4))
    denominator = total - sum(counts[key] for key in LEFT_OUT)
    classes = detected + sum(counts[key] for key in KEPT + LEFT_OUT)
    if classes != total:
        fail(f"detected and the classes add up to {classes} faults, not {total}")
    if int(summary.group(2)) != detected or int(summary.group(3)) != denominator:
        fail(f"conservative count {summary.group(2)}/{summary.group(3)} against {detected}/{denominator}")
    coverage = 100.0 * detected / denominator
    if abs(coverage - float(summary.group(1))) > 0.005 or abs(coverage - float(verdict.group(2))) > 0.005:
        fail(f"conservative coverage {summary.group(1)}% against {coverage:.2f}%")
    if coverage < args.min_conservative:
        fail(f"conservative coverage {coverage:.2f}% is below {args.min_conservative:.2f}%")
    kept = ", ".join(f"{key} {counts[key]}" for key in KEPT if counts[key])
    print(f"PASS atpg-coverage: conservative {coverage:.2f}% ({detected}/{denominator}), "
          f"{denominator - detected} undetected in the count ({kept or 'none'})")


if __name__ == "__main__":
    main()
