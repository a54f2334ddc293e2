#!/usr/bin/env python3
import argparse
import re
import sys

from verilog_netlist import Netlist, NetlistError

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")


def fail(text):
    print(f"FAIL scan-shift: {text}")
    sys.exit(1)


def targets(netlist, loads, aliases, net, end, inverted=False, depth=0):
    # SCD pins and the scan_out port reached from a net through buffers,
    # inverters and assigns, with the polarity at each
    found = []
    if net == end:
        return [(None, inverted)]
    if depth > 64:
        return found
    for instance, pin in loads.get(net, []):
        master, pins = netlist.instances[instance]
        if pin == "SCD":
            found.append((instance, inverted))
        elif pin == "A" and BUFFER.match(master) and "X" in pins:
            found += targets(netlist, loads, aliases, pins["X"][0], end, inverted, depth + 1)
        elif pin == "A" and INVERTER.match(master) and "Y" in pins:
            found += targets(netlist, loads, aliases, pins["Y"][0], end, not inverted, depth + 1)
    for target in aliases.get(net, []):
        found += targets(netlist, loads, aliases, target, end, inverted, depth + 1)
    return found


def walk(netlist, loads, aliases, chain):
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    flops = []
    inverted = False
    seen = set()
    while True:
        reached = targets(netlist, loads, aliases, net, end, inverted)
        if not reached:
            fail(f"chain {chain} stops at net {net} after {len(flops)} flops")
        if len(reached) > 1:
            fail(f"chain {chain} forks at net {net} after {len(flops)} flops")
        flop, inverted = reached[0]
        if flop is None:
            return flops, inverted
        if flop in seen:
            fail(f"chain {chain} loops at {flop}")
        seen.add(flop)
        flops.append(flop)

        pins = netlist.instances[flop][1]
        if "Q" in pins:
            net = pins["Q"][0]
        elif "Q_N" in pins:
            net = pins["Q_N"][0]
            inverted = not inverted
        else:
            fail(f"chain {chain} ends on {flop}, which drives nothing")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--plusargs", required=True, help="file of plusargs for the testbench")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in netlist.ports:
            fail(f"{args.netlist} has no port {port}")

    loads = netlist.loads()
    aliases = {}
    for left, right in netlist.assigns:
        for target, source in zip(left, right):
            aliases.setdefault(source, []).append(target)

    lengths = []
    with open(args.plusargs, "w") as plusargs:
        for chain in range(args.chains):
            flops, inverted = walk(netlist, loads, aliases, chain)
            lengths.append(len(flops))
            plusargs.write(f"+chain_length_{chain}={len(flops)}\n")
            plusargs.write(f"+chain_inverted_{chain}={int(inverted)}\n")
            print(f"chain {chain:2d}: {len(flops):4d} flops from {flops[0] if flops else '-'} "
                  f"to {flops[-1] if flops else '-'}{' (inverted)' if inverted else ''}")

    # Every scan flop must sit on a chain, but a spare whose scan input is still
    # on a tie cell. A spare that an ECO wired counts as any other flop.
    tied = {pins["L_LO"][0] for master, pins in netlist.instances.values() if "L_LO" in pins}
    tied |= {pins["L_HI"][0] for master, pins in netlist.instances.values() if "L_HI" in pins}
    scan_flops = [name for name, (master, pins) in netlist.instances.items()
                  if "SCD" in pins and not (name.startswith(args.spare_prefix) and pins["SCD"][0] in tied)]
    if sum(lengths) != len(scan_flops):
        fail(f"{sum(lengths)} flops on the chains, but the netlist holds {len(scan_flops)} scan flops")
    print(f"chain lengths {' '.join(str(length) for length in lengths)} ({sum(lengths)} flops)")


if __name__ == "__main__":
    main()
