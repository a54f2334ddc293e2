#!/usr/bin/env python3
import argparse
import sys

from def_layout import Def, LayoutError, read_lef
from verilog_netlist import Netlist, NetlistError


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("synth_netlist", help="the netlist that the outline was sized from")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=53.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points")
    parser.add_argument("--aspect", type=float, nargs=2, default=(1.8, 2.2), help="core width over height")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        layout = Def(args.def_file, masters, sites)
        netlist = Netlist(args.synth_netlist)
    except (OSError, LayoutError, NetlistError) as error:
        print(f"FAIL outline: {error}")
        sys.exit(1)

    # Cells and macros of the synthesized netlist, before scan flops and repair
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for master, pins in netlist.instances.values():
        if master not in masters:
            unknown.add(master)
            continue
        area = masters[master].width * masters[master].height
        if masters[master].kind.startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    if unknown:
        print(f"FAIL outline: {len(unknown)} masters of the netlist are in no LEF: {sorted(unknown)[:5]}")
        sys.exit(1)

    # The rows span the core
    left, bottom, right, top = layout.core()
    width = layout.microns(right - left)
    height = layout.microns(top - bottom)
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    aspect = width / height
    print(f"core {width:.2f} x {height:.2f} um, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")

    low, high = args.aspect
    passed = abs(utilization - args.utilization) <= args.tolerance and low <= aspect <= high
    print(f"{'PASS' if passed else 'FAIL'} outline: utilization {utilization:.2f}% "
          f"({args.utilization:g} +/- {args.tolerance:g}), aspect {aspect:.3f} ({low:g} to {high:g})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
