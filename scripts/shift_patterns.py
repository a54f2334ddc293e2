#!/usr/bin/env python3
import argparse
import random
import re
import sys

INPUTS = 164
OUTPUTS = 94
PLUSARG = re.compile(r"^\+chain_(length|inverted)_(\d+)=(\d+)$")


def fail(text):
    print(f"FAIL shift-patterns: {text}")
    sys.exit(1)


def read_chains(path, chains):
    found = {}
    try:
        with open(path) as plusargs:
            for number, line in enumerate(plusargs, 1):
                line = line.strip()
                if not line:
                    continue
                match = PLUSARG.match(line)
                if not match:
                    fail(f"{path} line {number}: cannot read '{line}'")
                found[(match[1], int(match[2]))] = int(match[3])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    lengths = []
    inverted = []
    for chain in range(chains):
        if ("length", chain) not in found or found[("length", chain)] < 1:
            fail(f"{path} gives no length for chain {chain}")
        lengths.append(found[("length", chain)])
        inverted.append(found.get(("inverted", chain), 0) & 1)
    return lengths, inverted


def flip(bit, inverted):
    if bit == "X" or not inverted:
        return bit
    return "1" if bit == "0" else "0"


def unload(load, following, length, inverted, shifted):
    # Bits reach scan_out after passing every flop, so only the parity of the
    # whole path matters. scan_in is held at 0 through the capture cycle.
    shift = len(load)
    stream = list(load)
    if shifted:
        stream.append("0")
    start = len(stream)
    stream += list(following)
    return "".join(flip(stream[start + cycle - length], inverted) for cycle in range(shift))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plusargs", help="chain lengths and inversion from scan_chains.py")
    parser.add_argument("--output", required=True)
    parser.add_argument("--patterns", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--ring-chains", default="15", help="chains clocked by ring_clk, separated by commas")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected unload bit")
    args = parser.parse_args()

    if args.patterns < 1:
        fail("at least one pattern is needed")
    lengths, inverted = read_chains(args.plusargs, args.chains)
    ring = {int(chain) for chain in args.ring_chains.split(",") if chain}
    shift = max(lengths)
    generator = random.Random(args.seed)

    # LOADS AND CLOCKS
    # Every third pattern captures on ring_clk, so both kinds of capture shift
    # are seen on both groups of chains.
    loads = [["".join(generator.choice("01") for _ in range(shift)) for _ in range(args.chains)]
             for _ in range(args.patterns)]
    clocks = ["ring_clk" if pattern % 3 == 2 else "clk" for pattern in range(args.patterns)]
    inputs = ["".join(generator.choice("01") for _ in range(INPUTS)) for _ in range(args.patterns)]

    # EXPECTED UNLOADS
    unloads = []
    for pattern in range(args.patterns):
        following = loads[pattern + 1] if pattern + 1 < args.patterns else ["0" * shift] * args.chains
        row = []
        for chain in range(args.chains):
            domain = "ring_clk" if chain in ring else "clk"
            row.append(unload(loads[pattern][chain], following[chain], lengths[chain], inverted[chain],
                              clocks[pattern] == domain))
        unloads.append(row)

    # CORRUPTION
    corrupted = None
    if args.corrupt:
        pattern = generator.randrange(args.patterns)
        chain = generator.randrange(args.chains)
        cycle = generator.choice([cycle for cycle, bit in enumerate(unloads[pattern][chain]) if bit != "X"])
        old = unloads[pattern][chain][cycle]
        new = "1" if old == "0" else "0"
        text = unloads[pattern][chain]
        unloads[pattern][chain] = text[:cycle] + new + text[cycle + 1:]
        corrupted = f"pattern {pattern} chain {chain} shift cycle {cycle} now expects {new} for {old}"

    # FILE
    with open(args.output, "w") as out:
        out.write(f"# known answer: {args.patterns} shift-only patterns, seed {args.seed}\n")
        out.write(f"chains {args.chains} {shift}\n")
        out.write(f"inputs {INPUTS}\n")
        out.write(f"outputs {OUTPUTS}\n")
        for pattern in range(args.patterns):
            out.write(f"# pattern {pattern}\n")
            out.write(f"pattern {pattern} {clocks[pattern]} 1\n")
            out.write("load " + " ".join(loads[pattern]) + "\n")
            out.write(f"in {inputs[pattern]}\n")
            out.write("out " + "X" * OUTPUTS + "\n")
            out.write("unload " + " ".join(unloads[pattern]) + "\n")
            out.write("end\n")

    known = sum(len(text) - text.count("X") for row in unloads for text in row)
    print(f"{args.output}: {args.patterns} patterns of {shift} shift cycles, {known} known unload bits")
    if corrupted:
        print(f"corrupted: {corrupted}")


if __name__ == "__main__":
    main()
