#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

from def_layout import Def, LayoutError, read_lef

# Each group must hold one cell of every kind
KINDS = {
    "scan flop": re.compile(r"^sg13g2_sdf"),
    "nand": re.compile(r"^sg13g2_nand"),
    "nor": re.compile(r"^sg13g2_nor"),
    "mux": re.compile(r"^sg13g2_mux"),
    "inverter": re.compile(r"^sg13g2_inv"),
}
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
FLOP = re.compile(r"^sg13g2_s?df")


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} spares: {text}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_", help="instance names of spare cells start with it")
    parser.add_argument("--reach", type=float, default=150.0, help="um from a flop to every kind of its group")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        layout = Def(args.def_file, masters, sites, nets=True)
    except (OSError, LayoutError) as error:
        verdict(False, str(error))

    def centre(component):
        left, bottom, right, top = layout.box(component)
        return (left + right) / 2 / layout.units, (bottom + top) / 2 / layout.units

    # GROUPS
    # A group takes its name from the text between the prefix and the next
    # '_', so spare_12_nand is in group 12. Its tie cells carry the same name.
    group_name = re.compile(re.escape(args.prefix) + r"([^_./]+)")
    groups = {}
    for component in layout.components.values():
        match = group_name.match(component.name)
        if match:
            groups.setdefault(match.group(1), []).append(component)
    if not groups:
        verdict(False, f"no instance named {args.prefix}* in {args.def_file}")

    # TIED INPUTS
    # A cell is unused while every input but the flop clock sits on a net
    # driven by a tie cell or on a supply net, and its outputs drive nothing.
    # A group with a used cell has been taken by an ECO: it need not be whole
    # or tied, and serves no flop. An input on no net, or on a net that
    # nothing drives, fails in any group.
    drivers = {}
    tied = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            component = layout.components.get(instance)
            if component and masters[component.master].pins.get(pin) == "OUTPUT":
                drivers[net] = component.master
                if TIE.match(component.master):
                    tied[net] = component.master
    net_of = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    def loaded(net):
        return any(masters[layout.components[instance].master].pins.get(pin) == "INPUT"
                   for instance, pin in layout.nets.get(net, []) if instance in layout.components)

    untied = []
    used = set()
    used_cells = set()
    for name, cells in groups.items():
        for cell in cells:
            if TIE.match(cell.master):
                continue
            for pin, direction in masters[cell.master].pins.items():
                net = net_of.get((cell.name, pin))
                if direction == "OUTPUT" and net is not None and loaded(net):
                    used_cells.add(cell.name)
                if direction != "INPUT" or (pin == "CLK" and FLOP.match(cell.master)):
                    continue
                if net is None or (net not in drivers and net not in layout.supply_nets):
                    untied.append(f"{cell.name}/{pin}")
                elif net not in tied and net not in layout.supply_nets:
                    used_cells.add(cell.name)
            if cell.name in used_cells:
                used.add(name)

    incomplete = []
    members = {}
    for name, cells in groups.items():
        if name in used:
            continue
        members[name] = {}
        for kind, pattern in KINDS.items():
            found = [centre(cell) for cell in cells if pattern.match(cell.master)]
            if found:
                members[name][kind] = found
            else:
                incomplete.append(f"{args.prefix}{name} has no {kind}")

    # REACH
    # Distances run centre to centre along the axes, as a route would. A flop
    # is served by a group when every kind in it lies within the reach.
    def spare_of(component):
        match = group_name.match(component.name)
        return match and component.name not in used_cells

    flops = numpy.array([centre(component) for component in layout.components.values()
                         if FLOP.match(component.master) and not spare_of(component)])
    if not len(flops):
        verdict(False, f"no flops in {args.def_file}")
    complete = [kinds for kinds in members.values() if len(kinds) == len(KINDS)]
    nearest = numpy.full(len(flops), numpy.inf)
    for kinds in complete:
        farthest = numpy.zeros(len(flops))
        for places in kinds.values():
            closest = numpy.min([numpy.abs(flops - place).sum(axis=1) for place in places], axis=0)
            farthest = numpy.maximum(farthest, closest)
        nearest = numpy.minimum(nearest, farthest)
    outside = int((nearest > args.reach).sum())
    worst = float(nearest.max())
    worst_at = flops[int(nearest.argmax())]

    for line in (incomplete + [f"input not tied: {pin}" for pin in untied])[:10]:
        print(f"  {line}")
    if outside and complete:
        print(f"  farthest flop at ({worst_at[0]:.1f}, {worst_at[1]:.1f}) um, {worst:.1f} um from a whole group")
    passed = not incomplete and not untied and not outside
    taken = f", {len(used)} taken by an ECO ({' '.join(args.prefix + name for name in sorted(used, key=str))})" if used else ""
    figure = (f"{len(groups) - len(used)} unused groups of {len(groups)}{taken} ({len(incomplete)} incomplete, "
              f"{len(untied)} inputs not tied), "
              f"{outside} of {len(flops)} flops beyond {args.reach:g} um of a whole group")
    if not outside:
        figure += f", farthest {worst:.1f} um"
    verdict(passed, figure)


if __name__ == "__main__":
    main()
