from types import SimpleNamespace

import numpy as np

import faults as fault_module
from model import SRC, XSRC, BUF, NOT, AND, OR

X = 2
PORTS = ("rst_n", "ring_rst_n")


# FLOPS IN THE PULSE
def pulse_kinds(model, held_nodes, port):
    # clear, preset, hold, or unknown when the ports and test constants alone do not fix the reset pins
    fixed = dict(held_nodes)
    fixed[int(model.source_node[model.scan_en_source])] = 0
    for source in range(model.in_count):
        fixed[int(model.source_node[source])] = 0
    fixed[model.port_node_of(port)] = 0
    values = fault_module.propagate(model, fixed)
    kinds = []
    for flop in model.ppi_flops:
        info = model.flop_nodes[flop]
        clear = values[info["clear"]] if info["clear"] is not None else 0
        preset = values[info["preset"]] if info["preset"] is not None else 0
        if X in (clear, preset) or (clear and preset):
            kinds.append("unknown")
        elif clear:
            kinds.append("clear")
        elif preset:
            kinds.append("preset")
        else:
            kinds.append("hold")
    return kinds


# ENGINE GRAPH
def pulse_graph(model, kinds):
    # Each chain flop is observed as its state after the pulse. Every flop state in the fan-in of a
    # clear or preset is made unknown, because that flop may itself change while the pulse lasts, and
    # a faulty circuit could then reset further flops in a way that one pass of the graph does not see.
    node_types = model.types.tolist()
    start = model.fanin_start.tolist()
    fanin = model.fanin.tolist()
    source_index = model.source_index.tolist()

    in_cone = [False] * len(node_types)
    stack = [info[key] for info in model.flop_nodes.values() for key in ("clear", "preset")
             if info[key] is not None]
    while stack:
        node = stack.pop()
        if in_cone[node]:
            continue
        in_cone[node] = True
        stack.extend(fanin[start[node]:start[node + 1]])

    def add(kind, inputs=(), source=-1):
        node_types.append(kind)
        fanin.extend(inputs)
        start.append(len(fanin))
        source_index.append(source)
        return len(node_types) - 1

    observed = []
    for position, flop in enumerate(model.ppi_flops):
        info = model.flop_nodes[flop]
        if kinds[position] == "unknown":
            observed.append(add(XSRC))
            continue
        state = info["state"]
        loaded = add(SRC, source=model.ppi_base + position) if in_cone[state] else state
        following = loaded
        if info["clear"] is not None:
            following = add(AND, [following, add(NOT, [info["clear"]])])
        if info["preset"] is not None:
            following = add(OR, [following, info["preset"]])
        observed.append(add(BUF, [following]))
    for state in model.flop_state:
        if in_cone[state]:
            node_types[state] = XSRC

    return SimpleNamespace(
        types=np.array(node_types, dtype=np.int8),
        fanin_start=np.array(start, dtype=np.int64),
        fanin=np.array(fanin, dtype=np.int64),
        source_node=model.source_node,
        source_index=np.array(source_index, dtype=np.int64),
        obs_node=np.array(observed, dtype=np.int64),
        obs_domain=np.full(len(observed), -1, dtype=np.int64))


# PATTERNS
def pulse_row(model, held_sources, port, kinds):
    # every flop loads the value that its clear or preset would change
    row = np.zeros(len(model.source_node), dtype=np.int8)
    for source, value in held_sources.items():
        row[source] = value
    row[model.source_names.index(port)] = 0
    row[model.scan_en_source] = 0
    states = np.array([0 if kind == "preset" else 1 for kind in kinds], dtype=np.int8)
    row[model.ppi_base:model.ppi_base + len(kinds)] = states
    return row


def unload_values(engine, rows):
    # state of every chain flop after each pulse (0, 1 or 2 for X)
    block = np.array(rows)
    one, zero = engine.good(block, [0] * len(rows))
    values = np.full((len(rows), len(one)), X, dtype=np.int8)
    for position in range(len(rows)):
        bit = np.uint64(1) << np.uint64(position)
        values[position] = np.where((one & bit) != 0, 1, np.where((zero & bit) != 0, 0, X))
    return values
