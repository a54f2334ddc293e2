#!/usr/bin/env python3
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")


def unit_of(name, depth):
    # A unit is the path down to its second instance level; generate scopes
    # between them stay in the name
    parts = name.lstrip("\\").split(".")[:-1]
    kept = []
    levels = 0
    for part in parts:
        kept.append(part)
        if part.startswith("u_"):
            levels += 1
            if levels == depth:
                break
    return ".".join(kept) or "(top)"


def main(path):
    cells = collections.Counter()
    flops = collections.Counter()
    gates = collections.Counter()
    macros = 0
    for line in open(path):
        match = INSTANCE.match(line)
        if not match:
            continue
        master, name = match.groups()
        unit = unit_of(name, 2)
        if master.startswith("RM_"):
            macros += 1
        elif re.match(r"sg13g2_(buf|tie)", master):
            continue
        else:
            cells[unit] += 1
            if re.match(r"sg13g2_s?df", master):
                flops[unit] += 1
            if master == "sg13g2_slgcp_1":
                gates[unit] += 1
    print(f"{'unit':45s} {'cells':>7s} {'flops':>6s} {'gates':>6s}")
    for unit in sorted(cells):
        print(f"{unit:45s} {cells[unit]:7d} {flops[unit]:6d} {gates[unit]:6d}")
    print(f"{'total':45s} {sum(cells.values()):7d} {sum(flops.values()):6d} {sum(gates.values()):6d}")
    print(f"{'macros':45s} {macros:7d}")


if __name__ == "__main__":
    main(sys.argv[1])
