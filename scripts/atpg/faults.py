from model import SRC, CONST0, CONST1, XSRC, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, CLOCKS

X = 2


class Fault:
    __slots__ = ("node", "value", "site", "master", "instance")

    def __init__(self, node, value, site, master, instance):
        self.node = node
        self.value = value
        self.site = site
        self.master = master
        self.instance = instance


def fault_list(model):
    # stuck-at 0 and 1 on every connected pin of every functional cell and on the ports
    netlist = model.netlist
    faults = []
    clock_sites = []
    spare_sites = 0

    def add(label, master, instance):
        node = model.label_node.get(label)
        if node is None:
            raise ValueError(f"no model node for pin {label}")
        for value in (0, 1):
            faults.append(Fault(node, value, label, master, instance))

    for bit in model.source_names[:model.ppi_base]:
        add(bit, "port", "")
    for clock in CLOCKS:
        clock_sites.append(clock)
    for bit in [model.labels[node] for node in model.out_nodes + model.scan_out_nodes]:
        add(bit, "port", "")

    for name, (master, pins) in netlist.instances.items():
        kind = model.kind[name]
        if kind in ("physical", "macro"):
            continue
        cell = model.cells[master]
        connected = [pin for pin in cell.inputs + list(cell.outputs) if pins.get(pin)]
        if name in model.clock_cells:
            clock_sites.extend(f"{name}/{pin}" for pin in connected)
            continue
        clock_pin = cell.flop["clocked_on"][1] if kind == "flop" else None
        for pin in connected:
            if pin == clock_pin:
                clock_sites.append(f"{name}/{pin}")
                continue
            add(f"{name}/{pin}", master, name)
    return faults, clock_sites


def propagate(model, fixed):
    # three-valued values of every node with the given sources fixed and the rest unknown
    types = model.types.tolist()
    start = model.fanin_start.tolist()
    fanin = model.fanin.tolist()
    value = [X] * len(types)
    for node, kind in enumerate(types):
        if kind == SRC:
            value[node] = fixed.get(node, X)
            continue
        if kind == CONST0:
            value[node] = 0
            continue
        if kind == CONST1:
            value[node] = 1
            continue
        if kind == XSRC:
            continue
        inputs = [value[source] for source in fanin[start[node]:start[node + 1]]]
        if kind == BUF:
            result = inputs[0]
        elif kind == NOT:
            result = X if inputs[0] == X else 1 - inputs[0]
        elif kind in (AND, NAND):
            result = 0 if 0 in inputs else (X if X in inputs else 1)
            if kind == NAND and result != X:
                result = 1 - result
        elif kind in (OR, NOR):
            result = 1 if 1 in inputs else (X if X in inputs else 0)
            if kind == NOR and result != X:
                result = 1 - result
        else:
            result = X if X in inputs else sum(inputs) & 1
            if kind == XNOR and result != X:
                result = 1 - result
        value[node] = result
    return value


def observable(model, value, sinks):
    # nodes with a path to a sink that no constant side input blocks
    types = model.types.tolist()
    start = model.fanin_start.tolist()
    fanin = model.fanin.tolist()
    seen = [False] * len(types)
    for node in sinks:
        seen[node] = True
    for node in range(len(types) - 1, -1, -1):
        if not seen[node]:
            continue
        kind = types[node]
        sources = fanin[start[node]:start[node + 1]]
        if kind in (AND, NAND, OR, NOR) and value is not None:
            blocking = 0 if kind in (AND, NAND) else 1
            blocked = [value[source] == blocking for source in sources]
            count = sum(blocked)
            for source, is_blocked in zip(sources, blocked):
                if count == 0 or (count == 1 and is_blocked):
                    seen[source] = True
        else:
            for source in sources:
                seen[source] = True
    return seen
