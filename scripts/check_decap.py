#!/usr/bin/env python3
import argparse
import fnmatch
import sys

from def_layout import Def, LayoutError, read_lef


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} decap: {text}")
    sys.exit(0 if passed else 1)


def covered_length(start, end, intervals):
    # Length of [start, end) under a union of intervals
    total = 0
    reach = start
    for left, right in sorted(intervals):
        left, right = max(left, reach), min(right, end)
        if right > left:
            total += right - left
            reach = right
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--decap", default="sg13g2_decap_*")
    parser.add_argument("--fill", default="sg13g2_fill_*")
    parser.add_argument("--share", type=float, default=0.5, help="least decap share of the free row area")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        layout = Def(args.def_file, masters, sites)
    except (OSError, LayoutError) as error:
        verdict(False, str(error))

    # Row area that a cell can use, less what macros and hard blockages cover
    obstacles = list(layout.placement_blockages)
    for component in layout.components.values():
        if masters[component.master].kind.startswith("BLOCK"):
            obstacles.append(layout.box(component))
    row_area = 0
    for x, y, width, height in layout.rows:
        blocked = [(left, right) for left, bottom, right, top in obstacles if bottom < y + height and top > y]
        row_area += (width - covered_length(x, x + width, blocked)) * height
    row_area /= layout.units ** 2

    decap_area = 0.0
    fill_area = 0.0
    cell_area = 0.0
    decaps = 0
    for component in layout.components.values():
        master = masters[component.master]
        if not master.kind.startswith("CORE"):
            continue
        if fnmatch.fnmatch(component.master, args.decap):
            decap_area += layout.area(component)
            decaps += 1
        elif fnmatch.fnmatch(component.master, args.fill):
            fill_area += layout.area(component)
        else:
            cell_area += layout.area(component)

    free_area = row_area - cell_area
    if free_area <= 0:
        verdict(False, f"no free row area ({row_area:.0f} um2 of rows, {cell_area:.0f} um2 of cells)")
    share = decap_area / free_area
    print(f"rows {row_area:.0f} um2, cells {cell_area:.0f} um2, free {free_area:.0f} um2, "
          f"decap {decap_area:.0f} um2 in {decaps} cells, fill {fill_area:.0f} um2")
    verdict(share >= args.share,
            f"decap covers {100 * share:.1f}% of the free row area (at least {100 * args.share:.0f}%)")


if __name__ == "__main__":
    main()
