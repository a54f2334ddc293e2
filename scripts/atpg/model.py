import json
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import liberty  # noqa: E402
import scan_chains  # noqa: E402
from verilog_netlist import Netlist, NetlistError  # noqa: E402

# NODE TYPES
SRC, CONST0, CONST1, XSRC, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR = range(12)
TYPE_NAMES = ["src", "const0", "const1", "x", "buf", "not", "and", "nand", "or", "nor", "xor", "xnor"]

# PATTERN VECTORS
IN_VECTOR = [("sp_valid", None), ("sp_ref_re", 11), ("sp_ref_im", 11), ("sp_ref_frame", 7), ("sp_ref_bin", 8),
             ("sp_dist_re", 47), ("sp_dist_im", 47), ("sp_dist_frame", 7), ("sp_dist_bin", 8),
             ("ring_in_valid", None), ("ring_in_data", 7)]
OUT_VECTOR = [("sp_ready", None), ("res_valid", None), ("res_bin", 8), ("res_comb", 4), ("res_final", None),
              ("res_margin", 63), ("res_pass", 3), ("ring_out_valid", None), ("ring_out_data", 7)]
HELD = [("test_mode", 1), ("rst_n", 1), ("ring_rst_n", 1)]
CLOCKS = ["clk", "ring_clk"]
CHAINS = 16


def gate_value(kind, inputs):
    # three-valued, 2 for X
    if kind == BUF:
        return inputs[0]
    if kind == NOT:
        return 2 if inputs[0] == 2 else 1 - inputs[0]
    if kind in (AND, NAND):
        result = 0 if 0 in inputs else (2 if 2 in inputs else 1)
        return result if kind == AND or result == 2 else 1 - result
    if kind in (OR, NOR):
        result = 1 if 1 in inputs else (2 if 2 in inputs else 0)
        return result if kind == OR or result == 2 else 1 - result
    if 2 in inputs:
        return 2
    result = sum(inputs) & 1
    return result if kind == XOR else 1 - result


def expand(vector):
    bits = []
    for name, msb in vector:
        if msb is None:
            bits.append(name)
        else:
            bits.extend(f"{name}[{bit}]" for bit in range(msb, -1, -1))
    return bits


class ModelError(Exception):
    pass


def macro_pins(directory, master):
    # direction of each pin of a hard macro, bus pins expanded by the netlist
    candidates = [name for name in os.listdir(directory) if name.startswith(master + "_") and "typ" in name] \
        if os.path.isdir(directory) else []
    if not candidates:
        return None
    text = open(os.path.join(directory, sorted(candidates)[0])).read()
    directions = {}
    for match in re.finditer(r"\b(bus|pin)\s*\(\s*([A-Za-z_]\w*)\s*\)\s*\{(.{0,400}?)direction\s*:\s*(\w+)", text, re.S):
        directions.setdefault(match.group(2), match.group(4))
    return directions


class Builder:
    def __init__(self, netlist_path, liberty_path, macro_directory, spare_prefix="spare_"):
        for path in (netlist_path, liberty_path):
            if not os.path.isfile(path):
                raise ModelError(f"missing file {path}")
        try:
            self.netlist = Netlist(netlist_path)
        except (OSError, NetlistError) as error:
            raise ModelError(f"cannot read {netlist_path}: {error}")
        try:
            self.cells = liberty.read_cells(liberty_path)
        except (OSError, liberty.LibertyError) as error:
            raise ModelError(f"cannot read {liberty_path}: {error}")
        self.macro_directory = macro_directory
        self.spare_prefix = spare_prefix
        self.types = []
        self.fanins = []
        self.labels = []
        self.pending = {}        # node -> net whose driver feeds it
        self.driver = {}         # net -> node
        self.sinks = {}          # node -> kind of functional sink outside the model

    # NODES
    def node(self, kind, fanins=(), label=""):
        self.types.append(kind)
        self.fanins.append(list(fanins))
        self.labels.append(label)
        return len(self.types) - 1

    def pin_node(self, net, label):
        index = self.node(BUF, (), label)
        self.pending[index] = net
        return index

    def drive(self, net, index, who):
        if net in self.driver:
            raise ModelError(f"net {net} has two drivers ({who} and another)")
        self.driver[net] = index

    def decompose(self, tree, pins, label):
        kind = tree[0]
        if kind == "var":
            return pins[tree[1]]
        if kind == "const":
            return self.node(CONST1 if tree[1] else CONST0, (), label)
        if kind == "not":
            inner = tree[1]
            if inner[0] == "not":
                return self.decompose(inner[1], pins, label)
            if inner[0] in ("and", "or", "xor"):
                gate = {"and": NAND, "or": NOR, "xor": XNOR}[inner[0]]
                return self.node(gate, [self.decompose(term, pins, "") for term in inner[1]], label)
            return self.node(NOT, [self.decompose(inner, pins, "")], label)
        gate = {"and": AND, "or": OR, "xor": XOR}[kind]
        terms = [self.decompose(term, pins, "") for term in tree[1]]
        if gate == XOR and len(terms) > 2:
            chained = terms[0]
            for term in terms[1:-1]:
                chained = self.node(XOR, [chained, term], "")
            terms = [chained, terms[-1]]
        return self.node(gate, terms, label)

    def output_node(self, tree, pins, label):
        # the output pin must be a node of its own so that its faults are not the input pin's
        index = self.decompose(tree, pins, label)
        if index in pins.values() or self.labels[index] != label:
            index = self.node(BUF, [index], label)
        return index

    # BUILD
    def build(self):
        netlist = self.netlist
        alias = {}
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                alias[target] = source

        def canon(net):
            seen = 0
            while net in alias and seen < 100:
                net = alias[net]
                seen += 1
            return net
        self.canon = canon

        ports = {}
        for name, (direction, bits) in netlist.ports.items():
            if bits is None:
                ports[name] = direction
            else:
                msb, lsb = bits
                step = -1 if msb >= lsb else 1
                for bit in range(msb, lsb + step, step):
                    ports[f"{name}[{bit}]"] = direction
        self.in_bits = expand(IN_VECTOR)
        self.out_bits = expand(OUT_VECTOR)
        scan_in_bits = [f"scan_in[{chain}]" for chain in range(CHAINS)]
        scan_out_bits = [f"scan_out[{chain}]" for chain in range(CHAINS)]
        wanted_inputs = self.in_bits + ["scan_en"] + [name for name, _ in HELD] + scan_in_bits + CLOCKS
        wanted_outputs = self.out_bits + scan_out_bits
        for bit in wanted_inputs:
            if ports.get(bit) != "input":
                raise ModelError(f"the netlist has no input port {bit}")
        for bit in wanted_outputs:
            if ports.get(bit) != "output":
                raise ModelError(f"the netlist has no output port {bit}")
        for bit, direction in ports.items():
            if direction == "input" and bit not in wanted_inputs:
                raise ModelError(f"input port {bit} is not in the pattern format")
            if direction == "output" and bit not in wanted_outputs:
                raise ModelError(f"output port {bit} is not in the pattern format")
            if direction == "inout":
                raise ModelError(f"inout port {bit} is not supported")

        # sources: controllable inputs in the engine's input vector order
        self.source_names = self.in_bits + ["scan_en"] + [name for name, _ in HELD] + scan_in_bits
        self.port_node = {}
        for bit in self.source_names:
            index = self.node(SRC, (), bit)
            self.port_node[bit] = index
            self.drive(canon(bit), index, f"port {bit}")

        # classify instances
        self.kind = {}
        self.macro_dirs = {}
        for name, (master, pins) in netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                directions = macro_pins(self.macro_directory, master) if master.startswith("RM_") else None
                if directions is None:
                    raise ModelError(f"unknown cell {master} (instance {name})")
                for pin in pins:
                    if pin not in directions:
                        raise ModelError(f"macro {master} has no pin {pin} (instance {name})")
                self.kind[name] = "macro"
                self.macro_dirs[master] = directions
                continue
            kind = cell.kind
            if kind in ("sequential", "multi_output", "unknown"):
                raise ModelError(f"unsupported {kind.replace('_', '-')} cell {master} (instance {name})")
            if kind == "flop":
                flop = cell.flop
                if flop["clocked_on"][0] != "var":
                    raise ModelError(f"flop {name} ({master}) is clocked on {flop['clocked_on']}, not a rising edge")
            for pin in pins:
                if pin not in cell.pin_kinds:
                    raise ModelError(f"cell {master} has no pin {pin} (instance {name})")
            self.kind[name] = kind

        # CLOCK NETWORK
        self.trace_clocks()

        # chains
        self.walk_chains()

        # cells
        self.flop_nodes = {}
        self.gate_enables = {}
        for name, (master, pins) in netlist.instances.items():
            kind = self.kind[name]
            if name in self.clock_cells and kind == "clock_gate":
                for pin in self.cells[master].inputs:
                    if pin != "CLK" and pin not in self.cells[master].gate_pins:
                        raise ModelError(f"pin {pin} of clock gate {name} ({master}) is neither its clock, "
                                         f"enable nor test enable")
                    if pin != "CLK" and pins.get(pin):
                        index = self.pin_node(canon(pins[pin][0]), f"{name}/{pin}")
                        self.sinks[index] = "clock_gate"
                        self.gate_enables.setdefault(name, []).append(index)
                continue
            if name in self.clock_cells or kind == "physical":
                continue
            if kind == "macro":
                directions = self.macro_dirs[master]
                for pin, nets in pins.items():
                    for position, net in enumerate(nets):
                        if directions[pin] == "output":
                            if not net.startswith("const:"):
                                self.drive(canon(net), self.node(XSRC, (), f"{name}/{pin}[{len(nets) - 1 - position}]"),
                                           name)
                        else:
                            if canon(net) not in self.clock_nets:
                                self.sinks[self.pin_node(canon(net), "")] = "macro"
                continue
            if kind == "clock_gate":
                raise ModelError(f"clock gate {name} drives no flop clock")
            cell = self.cells[master]
            if kind == "flop":
                self.add_flop(name, cell, pins)
                continue
            nodes = {pin: self.pin_node(canon(pins[pin][0]), f"{name}/{pin}")
                     for pin in cell.inputs if pins.get(pin)}
            for pin in cell.inputs:
                if pin not in nodes:
                    raise ModelError(f"input pin {pin} of {name} ({master}) is not connected")
            for pin, tree in cell.outputs.items():
                if not pins.get(pin):
                    continue
                index = self.output_node(tree, nodes, f"{name}/{pin}")
                self.drive(canon(pins[pin][0]), index, name)

        # output ports
        self.out_nodes = [self.pin_node(canon(bit), bit) for bit in self.out_bits]
        self.scan_out_nodes = [self.pin_node(canon(bit), bit) for bit in scan_out_bits]

        self.resolve()
        self.levelize()
        self.capture_gates()
        if self.gated:
            self.levelize()

    def trace_clocks(self):
        netlist = self.netlist
        drivers = {}
        for name, (master, pins) in netlist.instances.items():
            kind = self.kind[name]
            if kind == "macro":
                outputs = [pin for pin, direction in self.macro_dirs[master].items() if direction == "output"]
            elif kind == "physical":
                outputs = []
            else:
                cell = self.cells[master]
                outputs = list(cell.outputs)
            for pin in outputs:
                for net in pins.get(pin, []):
                    drivers[self.canon(net)] = (name, pin)
        self.clock_cells = set()
        self.domain = {}
        self.flop_gates = {}
        for name, (master, pins) in netlist.instances.items():
            if self.kind[name] != "flop":
                continue
            cell = self.cells[master]
            clock_pin = cell.flop["clocked_on"][1]
            net = self.canon(pins[clock_pin][0]) if pins.get(clock_pin) else None
            inverted = 0
            path = []
            while True:
                if net in CLOCKS:
                    break
                if net is None or net not in drivers:
                    raise ModelError(f"the clock of flop {name} does not reach clk or ring_clk (net {net})")
                source, pin = drivers[net]
                source_master = netlist.instances[source][0]
                source_kind = self.kind[source]
                source_pins = netlist.instances[source][1]
                if source_kind == "clock_gate":
                    style = (self.cells[source_master].clock_gate or "").strip('"')
                    if not style.startswith("latch_posedge"):
                        raise ModelError(f"clock gate {source} ({source_master}) is of style {style}, "
                                         f"not a latch ahead of an AND")
                    clock_input = "CLK"
                elif source_kind == "combinational":
                    tree = self.cells[source_master].outputs[pin]
                    if tree[0] == "var":
                        clock_input = tree[1]
                    elif tree[0] == "not" and tree[1][0] == "var":
                        clock_input = tree[1][1]
                        inverted ^= 1
                    else:
                        raise ModelError(f"the clock of flop {name} passes {source} ({source_master}), "
                                         f"which is neither a buffer, an inverter nor a clock gate")
                else:
                    raise ModelError(f"the clock of flop {name} is driven by {source} ({source_master})")
                path.append(source)
                if len(path) > 200:
                    raise ModelError(f"the clock of flop {name} loops")
                net = self.canon(source_pins[clock_input][0])
            if inverted:
                raise ModelError(f"flop {name} is on an inverted clock of {net}")
            self.domain[name] = CLOCKS.index(net)
            self.clock_cells.update(path)
            self.flop_gates[name] = [source for source in path if self.kind[source] == "clock_gate"]

        # every load of a clock net must be a clock pin, a clock buffer or a clock gate
        loads = netlist.loads()
        clock_nets = set(CLOCKS)
        frontier = list(CLOCKS)
        while frontier:
            net = frontier.pop()
            for name, pin in loads.get(net, []):
                kind = self.kind[name]
                master, pins = netlist.instances[name]
                if kind == "flop" and pin == self.cells[master].flop["clocked_on"][1]:
                    continue
                if kind == "macro" and pin.endswith("CLK"):
                    continue
                following = None
                if kind == "clock_gate" and pin == "CLK":
                    following = pins.get("GCLK", [])
                elif kind == "combinational":
                    outputs = self.cells[master].outputs
                    if pin in outputs:
                        continue
                    if len(outputs) == 1:
                        output, tree = next(iter(outputs.items()))
                        if tree == ("var", pin) or tree == ("not", ("var", pin)):
                            following = pins.get(output, [])
                elif kind == "clock_gate" and pin == "GCLK":
                    continue
                if following is None:
                    raise ModelError(f"clock net {net} reaches pin {pin} of {name} ({master}), "
                                     f"which is not a clock pin")
                self.clock_cells.add(name)
                for target in following:
                    target = self.canon(target)
                    if target not in clock_nets:
                        clock_nets.add(target)
                        frontier.append(target)
        self.clock_nets = clock_nets

    def walk_chains(self):
        netlist = self.netlist
        loads = netlist.loads()
        aliases = {}
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                aliases.setdefault(source, []).append(target)
        self.chains = []
        self.chain_end_inversion = []
        for chain in range(CHAINS):
            net = f"scan_in[{chain}]"
            end = f"scan_out[{chain}]"
            flops = []
            inverted = False
            seen = set()
            while True:
                reached = scan_chains.targets(netlist, loads, aliases, net, end, inverted)
                if not reached:
                    raise ModelError(f"chain {chain} is broken at net {net} after {len(flops)} flops")
                if len(reached) > 1:
                    raise ModelError(f"chain {chain} forks at net {net} after {len(flops)} flops")
                flop, inverted = reached[0]
                if flop is None:
                    break
                if flop in seen:
                    raise ModelError(f"chain {chain} loops at {flop}")
                if self.kind.get(flop) != "flop":
                    raise ModelError(f"chain {chain} reaches {flop}, which is not a flop")
                seen.add(flop)
                flops.append((flop, int(inverted)))
                pins = netlist.instances[flop][1]
                if pins.get("Q"):
                    net = pins["Q"][0]
                elif pins.get("Q_N"):
                    net = pins["Q_N"][0]
                    inverted = not inverted
                else:
                    raise ModelError(f"chain {chain} ends on {flop}, which drives nothing")
            if not flops:
                raise ModelError(f"chain {chain} holds no flop")
            self.chains.append(flops)
            self.chain_end_inversion.append(int(inverted))
        self.chain_position = {}
        for chain, flops in enumerate(self.chains):
            for position, (flop, _) in enumerate(flops):
                if flop in self.chain_position:
                    raise ModelError(f"flop {flop} sits on two chains")
                self.chain_position[flop] = (chain, position)

        # ppi order of the input vector follows the chains
        self.ppi_flops = [flop for flops in self.chains for flop, _ in flops]
        self.off_chain = []
        for name, (master, pins) in netlist.instances.items():
            if self.kind[name] == "flop" and name not in self.chain_position:
                self.off_chain.append(name)
        tied = {pins[pin][0] for master, pins in netlist.instances.values() for pin in ("L_LO", "L_HI") if pins.get(pin)}
        self.off_chain_scan = [name for name in self.off_chain
                               if "SCD" in netlist.instances[name][1]
                               and not (name.startswith(self.spare_prefix) and netlist.instances[name][1]["SCD"][0] in tied)]

    def add_flop(self, name, cell, pins):
        canon = self.canon
        flop = cell.flop
        clock_pin = flop["clocked_on"][1]
        nodes = {}
        for pin in cell.inputs:
            if pin == clock_pin:
                continue
            if not pins.get(pin):
                raise ModelError(f"input pin {pin} of flop {name} is not connected")
            nodes[pin] = self.pin_node(canon(pins[pin][0]), f"{name}/{pin}")
        if name in self.chain_position:
            state = self.node(SRC, (), f"{name}/state")
        else:
            state = self.node(XSRC, (), f"{name}/state")
        states = flop["states"]
        for pin, tree in cell.outputs.items():
            if not pins.get(pin):
                continue
            if tree == ("var", states[0]):
                index = self.node(BUF, [state], f"{name}/{pin}")
            elif len(states) > 1 and tree == ("var", states[1]):
                index = self.node(NOT, [state], f"{name}/{pin}")
            else:
                raise ModelError(f"output {pin} of flop {name} ({cell.name}) is not its state")
            self.drive(canon(pins[pin][0]), index, name)
        data = self.decompose(flop["next_state"], nodes, "")
        clear = self.decompose(flop["clear"], nodes, "") if flop["clear"] else None
        preset = self.decompose(flop["preset"], nodes, "") if flop["preset"] else None
        following = data
        if clear is not None:
            following = self.node(AND, [following, self.node(NOT, [clear], "")], "")
        if preset is not None:
            following = self.node(OR, [following, preset], "")
        following = self.node(BUF, [following], f"{name}/next")
        # the first node after the data takes it on its first input, and a gated flop's hold goes in there
        consumer = following
        while self.fanins[consumer][0] != data:
            consumer = self.fanins[consumer][0]
        self.flop_nodes[name] = {"state": state, "next": following, "clear": clear, "preset": preset,
                                 "pins": nodes, "data": data, "consumer": consumer}

    # CLOCK GATES IN CAPTURE
    def settle(self, fixed):
        types = self.types
        fanins = self.fanins
        value = [2] * len(types)
        for index in self.order:
            kind = types[index]
            if kind == SRC:
                value[index] = fixed.get(index, 2)
            elif kind == CONST0:
                value[index] = 0
            elif kind == CONST1:
                value[index] = 1
            elif kind != XSRC:
                value[index] = gate_value(kind, [value[source] for source in fanins[index]])
        return value

    def capture_gates(self):
        # Every gate must be open in shift. In capture a gate whose enable is not constant 1 under the
        # test-mode values clocks its flops only when the enable is 1, so those flops capture a mux of
        # the data and their own state.
        held = {self.port_node[name]: value for name, value in HELD}
        scan_en = self.port_node["scan_en"]
        shift = self.settle({**held, scan_en: 1})
        capture = self.settle({**held, scan_en: 0})
        for gate, nodes in self.gate_enables.items():
            if not any(shift[node] == 1 for node in nodes):
                raise ModelError(f"clock gate {gate} does not pass the clock with scan_en = 1")
        self.open_gates = sorted(gate for gate, nodes in self.gate_enables.items()
                                 if any(capture[node] == 1 for node in nodes))
        self.gated = {}
        enables = {}
        for flop in self.ppi_flops:
            gates = [gate for gate in self.flop_gates[flop] if gate not in self.open_gates]
            if not gates:
                continue
            terms = []
            for gate in gates:
                if gate not in enables:
                    pins = self.gate_enables[gate]
                    enables[gate] = pins[0] if len(pins) == 1 else self.node(OR, pins, "")
                terms.append(enables[gate])
            enable = terms[0] if len(terms) == 1 else self.node(AND, terms, "")
            info = self.flop_nodes[flop]
            load = self.node(AND, [enable, info["data"]], "")
            hold = self.node(AND, [self.node(NOT, [enable], ""), info["state"]], "")
            self.fanins[info["consumer"]][0] = self.node(OR, [load, hold], "")
            self.gated[flop] = gates

    def resolve(self):
        for index, net in self.pending.items():
            if net.startswith("const:"):
                value = net.split("'")[-1][-1]
                if value not in "01":
                    raise ModelError(f"constant {net} is neither 0 nor 1")
                source = self.node(CONST1 if value == "1" else CONST0, (), net)
            elif net in self.driver:
                source = self.driver[net]
            else:
                raise ModelError(f"net {net} (loaded by {self.labels[index] or 'a pin'}) has no driver")
            self.fanins[index] = [source]

    def levelize(self):
        count = len(self.types)
        fanout_count = np.zeros(count, dtype=np.int64)
        pending = [len(fanins) for fanins in self.fanins]
        fanouts = [[] for _ in range(count)]
        for index, fanins in enumerate(self.fanins):
            for source in fanins:
                fanouts[source].append(index)
                fanout_count[source] += 1
        level = [0] * count
        ready = [index for index in range(count) if pending[index] == 0]
        order = []
        while ready:
            following = []
            for index in ready:
                order.append(index)
                for target in fanouts[index]:
                    level[target] = max(level[target], level[index] + 1)
                    pending[target] -= 1
                    if pending[target] == 0:
                        following.append(target)
            ready = following
        if len(order) != count:
            stuck = [self.labels[index] for index in range(count) if pending[index] and self.labels[index]][:5]
            raise ModelError(f"combinational loop through {', '.join(stuck)}")
        order.sort(key=lambda index: level[index])
        self.order = order
        self.level = level


class Model:
    pass


def build(netlist_path, liberty_path, macro_directory):
    builder = Builder(netlist_path, liberty_path, macro_directory)
    builder.build()
    netlist = builder.netlist
    model = Model()
    order = builder.order
    renumber = np.empty(len(order), dtype=np.int64)
    renumber[np.array(order, dtype=np.int64)] = np.arange(len(order))
    old_to_new = renumber

    model.types = np.array([builder.types[index] for index in order], dtype=np.int8)
    model.labels = [builder.labels[index] for index in order]
    model.level = np.array([builder.level[index] for index in order], dtype=np.int32)
    starts = [0]
    flat = []
    for index in order:
        flat.extend(int(old_to_new[source]) for source in builder.fanins[index])
        starts.append(len(flat))
    model.fanin_start = np.array(starts, dtype=np.int64)
    model.fanin = np.array(flat, dtype=np.int64)
    count = len(order)

    # engine input vector
    sources = [builder.port_node[name] for name in builder.source_names]
    sources += [builder.flop_nodes[flop]["state"] for flop in builder.ppi_flops]
    model.source_names = builder.source_names + [f"{flop}/state" for flop in builder.ppi_flops]
    model.source_node = np.array([old_to_new[index] for index in sources], dtype=np.int64)
    model.source_index = np.full(count, -1, dtype=np.int64)
    model.source_index[model.source_node] = np.arange(len(sources))
    model.in_count = len(builder.in_bits)
    model.scan_en_source = builder.source_names.index("scan_en")
    model.held_sources = {builder.source_names.index(name): value for name, value in HELD}
    for chain in range(CHAINS):
        model.held_sources[builder.source_names.index(f"scan_in[{chain}]")] = 0
    model.ppi_base = len(builder.source_names)

    # observation points: the 'out' ports, then each chain flop's next state
    model.out_nodes = [int(old_to_new[index]) for index in builder.out_nodes]
    model.scan_out_nodes = [int(old_to_new[index]) for index in builder.scan_out_nodes]
    model.chains = [[flop for flop, _ in flops] for flops in builder.chains]
    model.load_inversion = [[inverted for _, inverted in flops] for flops in builder.chains]
    model.chain_end_inversion = builder.chain_end_inversion
    model.domain = {flop: builder.domain[flop] for flop in builder.ppi_flops}
    model.flop_next = [int(old_to_new[builder.flop_nodes[flop]["next"]]) for flop in builder.ppi_flops]
    model.flop_state = [int(old_to_new[builder.flop_nodes[flop]["state"]]) for flop in builder.ppi_flops]
    model.obs_node = np.array(model.out_nodes + model.flop_next, dtype=np.int64)
    model.obs_domain = np.array([-1] * len(model.out_nodes) + [builder.domain[flop] for flop in builder.ppi_flops],
                                dtype=np.int64)
    model.ppi_flops = builder.ppi_flops
    model.off_chain = builder.off_chain
    model.off_chain_scan = builder.off_chain_scan
    model.sink_kind = {int(old_to_new[index]): kind for index, kind in builder.sinks.items()}
    model.flop_nodes = {flop: {key: (int(old_to_new[value]) if isinstance(value, (int, np.integer)) else
                                     {pin: int(old_to_new[node]) for pin, node in value.items()} if isinstance(value, dict)
                                     else value)
                               for key, value in info.items()}
                        for flop, info in builder.flop_nodes.items()}
    model.clock_cells = builder.clock_cells
    model.gated = builder.gated
    model.open_gates = builder.open_gates
    model.gate_enables = {name: [int(old_to_new[index]) for index in nodes] for name, nodes in builder.gate_enables.items()}
    model.kind = builder.kind
    model.netlist = netlist
    model.cells = builder.cells
    model.label_node = {label: index for index, label in enumerate(model.labels) if label}
    model.instance_count = len(netlist.instances)
    return model


def fanouts(model):
    count = len(model.types)
    targets = np.repeat(np.arange(count), np.diff(model.fanin_start))
    order = np.argsort(model.fanin, kind="stable")
    start = np.zeros(count + 1, dtype=np.int64)
    np.add.at(start, model.fanin + 1, 1)
    start = np.cumsum(start)
    return start, targets[order]


def write_engine_file(model, path, faults):
    # flat little-endian records read by the engine
    out_start, out_list = fanouts(model)
    model.fanout_start, model.fanout = out_start, out_list
    arrays = [
        np.array([len(model.types), len(model.source_node), len(model.obs_node), len(faults[0])], dtype=np.int64),
        model.types.astype(np.int64),
        model.fanin_start, model.fanin,
        out_start, out_list,
        model.source_index,
        model.obs_node, model.obs_domain,
        np.asarray(faults[0], dtype=np.int64), np.asarray(faults[1], dtype=np.int64),
    ]
    with open(path, "wb") as handle:
        handle.write(b"ATPGMDL1")
        for array in arrays:
            array = np.ascontiguousarray(array, dtype="<i8")
            handle.write(np.int64(array.size).tobytes())
            handle.write(array.tobytes())


def write_names(model, path):
    with open(path, "w") as handle:
        json.dump({"labels": model.labels, "chains": model.chains, "sources": model.source_names}, handle)
