#!/usr/bin/env python3
import argparse
import os
import sys

UNDETECTED_HEADER = "# class conservative-class site stuck-at cell"
PULSE_HEADER = "# site stuck-at cell pattern port"


def fail(text):
    print(f"FAIL atpg-fault: {text}")
    sys.exit(1)


def read_table(path, header, stuck_at_column):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0] != header:
        fail(f"{path} does not start with '{header}'")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 5 or words[stuck_at_column] not in ("0", "1"):
            fail(f"{path} line {number}: cannot read '{line}'")
        rows.append(words)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of one ATPG run")
    parser.add_argument("--site", required=True, help="pin of the fault, as in undetected.txt")
    parser.add_argument("--stuck-at", required=True, choices=("0", "1"))
    parser.add_argument("--expect", required=True,
                        help="reset-pulse, or the conservative class that the fault must be left in")
    args = parser.parse_args()
    fault = f"{args.site} stuck-at {args.stuck_at}"

    undetected = read_table(os.path.join(args.folder, "undetected.txt"), UNDETECTED_HEADER, 3)
    listed = [words for words in undetected if words[2] == args.site and words[3] == args.stuck_at]
    if args.expect == "reset-pulse":
        pulses = read_table(os.path.join(args.folder, "reset_pulse.txt"), PULSE_HEADER, 1)
        found = [words for words in pulses if words[0] == args.site and words[1] == args.stuck_at]
        if listed:
            fail(f"{fault} is undetected ({listed[0][0]} {listed[0][1]})")
        if not found:
            fail(f"{fault} is not among the {len(pulses)} faults of the reset pulses")
        print(f"PASS atpg-fault: {fault} is detected by pattern {found[0][3]}, the pulse on {found[0][4]}")
        return
    if not listed:
        fail(f"{fault} is not in the undetected list, so not in class {args.expect}")
    if listed[0][1] != args.expect:
        fail(f"{fault} is in class {listed[0][1]} ({listed[0][0]}), not {args.expect}")
    print(f"PASS atpg-fault: {fault} is left in class {args.expect} ({listed[0][0]})")


if __name__ == "__main__":
    main()
