#!/usr/bin/env python3
import argparse
import collections
import ctypes
import multiprocessing
import os
import resource
import sys
import time

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import faults as fault_module  # noqa: E402
import model as model_module  # noqa: E402
import reset_pulse  # noqa: E402
import satgen  # noqa: E402
from model import CLOCKS, ModelError  # noqa: E402

X = 2
WORD = np.uint64
ALL = np.uint64(0xFFFFFFFFFFFFFFFF)


class AtpgError(Exception):
    pass


def fail(text):
    print(f"FAIL atpg: {text}", flush=True)
    sys.exit(1)


def log(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}", flush=True)


# ENGINE
class Engine:
    def __init__(self, library, model_path, model):
        if not os.path.isfile(library):
            raise AtpgError(f"missing engine library {library} (build it with g++ first)")
        self.lib = ctypes.CDLL(library)
        pointer = ctypes.c_void_p
        self.lib.atpg_load.restype = pointer
        self.lib.atpg_load.argtypes = [ctypes.c_char_p]
        self.lib.atpg_good.argtypes = [pointer, ctypes.c_int, pointer, pointer, ctypes.c_uint64, pointer, pointer]
        self.lib.atpg_fault_sim.restype = ctypes.c_int64
        self.lib.atpg_fault_sim.argtypes = [pointer, ctypes.c_int, pointer, pointer, ctypes.c_uint64, pointer, pointer,
                                            ctypes.c_int32, pointer, ctypes.c_int]
        self.lib.atpg_random.restype = ctypes.c_int64
        self.lib.atpg_random.argtypes = [pointer, ctypes.c_uint64, ctypes.c_int, ctypes.c_int, ctypes.c_int64,
                                         ctypes.c_int, pointer, pointer, ctypes.c_int, pointer, pointer,
                                         ctypes.c_int64, pointer, pointer, pointer, ctypes.c_int]
        self.handle = self.lib.atpg_load(model_path.encode())
        if not self.handle:
            raise AtpgError(f"the engine cannot read the model {model_path}")
        self.sources = len(model.source_node)
        self.observed = len(model.obs_node)

    @staticmethod
    def pack(rows):
        # rows: patterns x sources of 0/1 -> per-source words
        count = rows.shape[0]
        weights = (np.uint64(1) << np.arange(count, dtype=np.uint64))
        one = np.bitwise_or.reduce(rows.astype(np.uint64) * weights[:, None], axis=0).astype(WORD)
        valid = ALL if count == 64 else np.uint64((1 << count) - 1)
        zero = (~one) & valid
        return np.ascontiguousarray(one), np.ascontiguousarray(zero)

    @staticmethod
    def ring_word(clocks):
        word = 0
        for position, clock in enumerate(clocks):
            if clock:
                word |= 1 << position
        return word

    def good(self, rows, clocks):
        one, zero = self.pack(rows)
        obs_one = np.zeros(self.observed, dtype=WORD)
        obs_zero = np.zeros(self.observed, dtype=WORD)
        self.lib.atpg_good(self.handle, rows.shape[0], one.ctypes.data, zero.ctypes.data, self.ring_word(clocks),
                           obs_one.ctypes.data, obs_zero.ctypes.data)
        return obs_one, obs_zero

    def fault_sim(self, rows, clocks, status, first, base, threads, masks=None):
        one, zero = self.pack(rows)
        return self.lib.atpg_fault_sim(self.handle, rows.shape[0], one.ctypes.data, zero.ctypes.data,
                                       self.ring_word(clocks), status.ctypes.data, first.ctypes.data, base,
                                       masks.ctypes.data if masks is not None else None, threads)

    def random_phase(self, seed, max_blocks, patience, min_new, ring_every, held, status, first, capacity, threads):
        held_index = np.array(list(held.keys()), dtype=np.int64)
        held_value = np.array(list(held.values()), dtype=np.int8)
        kept = np.zeros((capacity, self.sources), dtype=np.int8)
        kept_clock = np.zeros(capacity, dtype=np.int8)
        block_log = np.zeros(max_blocks, dtype=np.int64)
        result = self.lib.atpg_random(self.handle, seed, max_blocks, patience, min_new, ring_every,
                                      held_index.ctypes.data, held_value.ctypes.data, len(held_index),
                                      status.ctypes.data, first.ctypes.data, capacity, kept.ctypes.data,
                                      kept_clock.ctypes.data, block_log.ctypes.data, threads)
        count = result & 0xFFFFFFFF
        blocks = result >> 32
        return kept[:count].copy(), kept_clock[:count].copy(), block_log[:blocks]


# SAT WORKERS
GENERATOR = None


def solve_one(job):
    node, value = job
    return GENERATOR.primary(node, value, exact=True)


def solve_group(group):
    # dynamic compaction: each test starts from one target and takes in the others that fit its care bits
    pending = list(group)
    tests = []
    classes = {}
    while pending:
        index, node, value = pending.pop(0)
        result = GENERATOR.primary(node, value)
        if result[0] != "test":
            classes[index] = "redundant" if result[0] == "untestable" else "aborted"
            continue
        _, cube, clock, enable = result
        covered = [index]
        failures = 0
        left = []
        for item in pending:
            if failures >= MERGE_FAILURES:
                left.append(item)
                continue
            merged = GENERATOR.generate(item[1], item[2], clock=clock, enable=enable, nearest=True, cube=cube)
            if merged[0] == "test":
                cube.update(merged[1])
                covered.append(item[0])
                failures = 0
            else:
                failures += 1
                left.append(item)
        pending = left
        tests.append((cube, clock, enable, covered))
    return tests, classes


MERGE_FAILURES = 24
PROVER = None


def prove_one(job):
    node, value = job
    return PROVER.generate(node, value, justify=False)[0]


# CHECKS OF THE TEST-MODE SET-UP
def check_setup(model, held_nodes):
    scan_en = model.source_node[model.scan_en_source]
    free = dict(held_nodes)
    values = fault_module.propagate(model, free)
    for flop in model.ppi_flops:
        info = model.flop_nodes[flop]
        for key, label in (("clear", "clear"), ("preset", "preset")):
            node = info[key]
            if node is not None and values[node] != 0:
                raise AtpgError(f"the {label} of flop {flop} can be active under the held test-mode values")
    shifting = fault_module.propagate(model, {**free, int(scan_en): 1})
    for gate, nodes in model.gate_enables.items():
        if not any(shifting[node] == 1 for node in nodes):
            raise AtpgError(f"clock gate {gate} does not pass the clock with scan_en = 1")
    for flop in model.ppi_flops:
        pins = model.flop_nodes[flop]["pins"]
        if "SCE" not in pins or shifting[pins["SCE"]] != 1:
            raise AtpgError(f"flop {flop} does not shift with scan_en = 1")
    return values


# PATTERNS
class Patterns:
    def __init__(self, model):
        self.model = model
        self.rows = []
        self.clocks = []
        self.enables = []
        self.phases = []
        self.pulses = []

    def add(self, row, clock, enable, phase, pulse=None):
        self.rows.append(row)
        self.clocks.append(clock)
        self.enables.append(enable)
        self.phases.append(phase)
        self.pulses.append(pulse)

    def __len__(self):
        return len(self.rows)


def chain_geometry(model):
    positions = []
    base = model.ppi_base
    for chain, flops in enumerate(model.chains):
        positions.append(np.arange(base, base + len(flops)))
        base += len(flops)
    return positions


def fill_cube(model, cube, positions, held_sources, shift, enable=0):
    size = len(model.source_node)
    value = np.zeros(size, dtype=np.int8)
    care = np.zeros(size, dtype=bool)
    if cube:
        keys = np.fromiter(cube.keys(), dtype=np.int64, count=len(cube))
        value[keys] = np.fromiter(cube.values(), dtype=np.int8, count=len(cube))
        care[keys] = True
    row = value.copy()
    # repeat fill: an unspecified load character copies the care character shifted in before it
    for chain, indices in enumerate(positions):
        inversion = np.array(model.load_inversion[chain], dtype=np.int8)
        characters = (value[indices] ^ inversion)[::-1]
        specified = care[indices][::-1]
        if not specified.any():
            row[indices] = inversion
            continue
        source = np.where(specified, np.arange(len(indices)), -1)
        source = np.maximum.accumulate(source)
        source[source < 0] = int(np.argmax(specified))
        row[indices] = characters[source][::-1] ^ inversion
    for source, held in held_sources.items():
        row[source] = held
    row[shift] = enable
    if enable:
        # the first flop of every chain loads 0, as scan_in is during the capture
        for chain, indices in enumerate(positions):
            row[indices[0]] = model.load_inversion[chain][0]
    return row


def chain_test_rows(model, positions, held_sources, seed):
    rows = []
    generator = np.random.default_rng(seed)
    longest = max(len(flops) for flops in model.chains)
    for clock in (0, 1):
        for phase in range(4):
            row = np.zeros(len(model.source_node), dtype=np.int8)
            for chain, indices in enumerate(positions):
                length = len(indices)
                inversion = np.array(model.load_inversion[chain], dtype=np.int8)
                characters = np.array([((longest - 1 - k + phase) >> 1) & 1 for k in range(length)], dtype=np.int8)
                characters[0] = 0
                row[indices] = characters ^ inversion
            rows.append((row, clock))
        for _ in range(2):
            row = generator.integers(0, 2, len(model.source_node)).astype(np.int8)
            for chain, indices in enumerate(positions):
                row[indices[0]] = model.load_inversion[chain][0]
            rows.append((row, clock))
    for row, _ in rows:
        for source, value in held_sources.items():
            row[source] = value
        row[model.scan_en_source] = 1
    return rows


# RESPONSES
def responses(engine, model, rows, clocks):
    """Expected 'out' values and each chain flop's captured value (0, 1 or 2 for X)."""
    count = len(rows)
    out_values = np.full((count, len(model.out_nodes)), X, dtype=np.int8)
    flop_values = np.full((count, len(model.ppi_flops)), X, dtype=np.int8)
    outs = len(model.out_nodes)
    domains = np.array([model.domain[flop] for flop in model.ppi_flops], dtype=np.int8)
    state_sources = np.arange(model.ppi_base, model.ppi_base + len(model.ppi_flops))
    for start in range(0, count, 64):
        block = np.array(rows[start:start + 64])
        block_clocks = clocks[start:start + 64]
        one, zero = engine.good(block, block_clocks)
        for position in range(block.shape[0]):
            bit = np.uint64(1) << np.uint64(position)
            values = np.where((one & bit) != 0, 1, np.where((zero & bit) != 0, 0, X)).astype(np.int8)
            out_values[start + position] = values[:outs]
            captured = values[outs:]
            held = block[position, state_sources]
            flop_values[start + position] = np.where(domains == block_clocks[position], captured, held)
    return out_values, flop_values


def write_patterns(path, model, patterns, out_values, flop_values):
    longest = max(len(flops) for flops in model.chains)
    characters = np.array([ord("0"), ord("1"), ord("X")], dtype=np.uint8)
    positions = chain_geometry(model)
    flop_offset = []
    offset = 0
    for flops in model.chains:
        flop_offset.append(offset)
        offset += len(flops)
    with open(path, "w") as handle:
        handle.write("# stuck-at patterns of axt_analyzer\n")
        handle.write(f"chains {len(model.chains)} {longest}\n")
        handle.write(f"inputs {model.in_count}\n")
        handle.write(f"outputs {len(model.out_nodes)}\n")
        for index, row in enumerate(patterns.rows):
            if patterns.pulses[index]:
                handle.write(f"pattern {index} pulse {patterns.pulses[index]}\n")
            else:
                clock = CLOCKS[patterns.clocks[index]]
                handle.write(f"pattern {index} {clock} {patterns.enables[index]}\n")
            loads = []
            unloads = []
            for chain, indices in enumerate(positions):
                length = len(indices)
                inversion = np.array(model.load_inversion[chain], dtype=np.int8)
                states = row[indices]
                load = (states ^ inversion)[::-1]                     # character S-1-k loads flop k
                padding = np.full(longest - length, load[0], dtype=np.int8)
                loads.append(characters[np.concatenate([padding, load])].tobytes().decode())
                captured = flop_values[index, flop_offset[chain]:flop_offset[chain] + length]
                shown = np.where(captured == X, X, captured ^ inversion ^ model.chain_end_inversion[chain])
                unload = np.concatenate([shown[::-1], np.full(longest - length, X, dtype=np.int8)])
                unloads.append(characters[unload].tobytes().decode())
            handle.write("load " + " ".join(loads) + "\n")
            handle.write("in " + characters[row[:model.in_count]].tobytes().decode() + "\n")
            handle.write("out " + characters[out_values[index]].tobytes().decode() + "\n")
            handle.write("unload " + " ".join(unloads) + "\n")
            handle.write("end\n")


# SHIFT PATHS
def shift_paths(model):
    """Nodes between each scan_in port and its first flop, and between each last flop and scan_out,
    with the inversion from the port (scan-in side) or to the port (scan-out side)."""
    types = model.types
    fanin_start = model.fanin_start
    fanin = model.fanin
    scan_in = {}
    scan_out = {}
    for chain, flops in enumerate(model.chains):
        first = model.flop_nodes[flops[0]]["pins"]["SCD"]
        port = model.port_node_of(f"scan_in[{chain}]")
        path = []
        node = first
        while True:
            path.append(node)
            if node == port:
                break
            if types[node] not in (model_module.BUF, model_module.NOT):
                path = None
                break
            node = int(fanin[fanin_start[node]])
        if path:
            inversion = 0
            for node in reversed(path):
                if types[node] == model_module.NOT:
                    inversion ^= 1
                scan_in[node] = (chain, inversion)
        last_state = model.flop_nodes[flops[-1]]["state"]
        node = model.scan_out_nodes[chain]
        path = []
        while node != last_state:
            if types[node] not in (model_module.BUF, model_module.NOT):
                path = None
                break
            path.append(node)
            node = int(fanin[fanin_start[node]])
        if path:
            inversion = 0
            for node in path:
                scan_out[node] = (chain, inversion)
                if types[node] == model_module.NOT:
                    inversion ^= 1
    return scan_in, scan_out


# REPORT
def pulse_lines(pulse_credit):
    if pulse_credit is None:
        return []
    patterns, detected, unknown = pulse_credit
    lines = [f"Reset-pulse patterns: {patterns} ({', '.join(reset_pulse.PORTS)} each low once with both clocks "
             f"low), detecting {detected} faults that no capture detects."]
    for port, count in unknown.items():
        if count:
            lines.append(f"The reset of {count} flop{'s' if count > 1 else ''} depends on flop state or is unknown "
                         f"during the pulse on {port}, so {'they are' if count > 1 else 'it is'} X in its unload.")
    return [" ".join(lines), ""]


def module_of(instance):
    if not instance:
        return "(ports)"
    parts = instance.split(".")
    if instance.startswith("spare_"):
        return "(spares)"
    depth = 2 if parts[0] == "u_path" and len(parts) > 2 else 1
    return ".".join(parts[:depth]) if len(parts) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser(description="stuck-at ATPG of a full-scan netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-lib-dir", default=None)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--engine", required=True, help="engine shared library")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sat-budget", type=int, default=20000, help="conflicts before a fault is aborted")
    parser.add_argument("--time-limit", type=float, default=3600.0,
                        help="seconds before the remaining targets abort, which makes the run unrepeatable")
    parser.add_argument("--max-random-blocks", type=int, default=400)
    parser.add_argument("--random-stop", type=float, default=0.002,
                        help="the random phase stops when a block of 64 detects fewer than this share of the faults")
    parser.add_argument("--compaction-passes", type=int, default=4)
    parser.add_argument("--groups", type=int, default=16, help="target groups per round of SAT")
    parser.add_argument("--group-size", type=int, default=64)
    parser.add_argument("--proof-budget", type=int, default=200000,
                        help="conflicts before a proof of redundancy in function is left undecided")
    parser.add_argument("--reset-pulse", action="store_true",
                        help="add patterns that pulse rst_n and ring_rst_n low between load and unload")
    args = parser.parse_args()

    started = time.time()
    if args.threads < 1 or args.threads > 64:
        fail(f"bad thread count {args.threads}")
    macro_directory = args.macro_lib_dir or os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref",
                                                         "sg13g2_sram", "lib")
    try:
        os.makedirs(args.out, exist_ok=True)
        run(args, macro_directory, started)
    except (AtpgError, ModelError, OSError, ValueError) as error:
        fail(str(error))
    except Exception as error:
        fail(f"internal error {type(error).__name__}: {error}")


def run(args, macro_directory, started):
    threads = args.threads

    # MODEL
    log(f"reading {args.netlist}")
    model = model_module.build(args.netlist, args.liberty, macro_directory)
    port_nodes = {model.labels[int(node)]: int(node) for node in model.source_node[:model.ppi_base]}
    model.port_node_of = port_nodes.__getitem__
    fault_list, clock_sites = fault_module.fault_list(model)

    # TEST-MODE CONSTANTS
    held_sources = dict(model.held_sources)
    held_nodes = {int(model.source_node[source]): value for source, value in held_sources.items()}
    scan_en_node = int(model.source_node[model.scan_en_source])
    held_values = check_setup(model, held_nodes)
    tie_values = fault_module.propagate(model, {})
    capture_values = fault_module.propagate(model, {**held_nodes, scan_en_node: 0})
    # a shift capture loads the first flop of each chain from scan_in, so its load is fixed too
    positions = chain_geometry(model)
    first_flops = {int(model.source_node[indices[0]]): model.load_inversion[chain][0]
                   for chain, indices in enumerate(positions)}
    shift_values = fault_module.propagate(model, {**held_nodes, scan_en_node: 1, **first_flops})
    real_sinks = list(model.obs_node) + list(model.scan_out_nodes)
    flop_sinks = [model.flop_nodes[flop]["next"] for flop in model.off_chain]
    all_sinks = real_sinks + list(model.sink_kind) + flop_sinks
    reach_free = fault_module.observable(model, None, all_sinks)
    reach_real = fault_module.observable(model, None, real_sinks)
    reach_tie = fault_module.observable(model, tie_values, all_sinks)
    reach_held = fault_module.observable(model, held_values, real_sinks)
    scan_in_path, scan_out_path = shift_paths(model)

    # spare cells that an ECO has not connected stay out of the fault list
    used_spares = set()
    for fault in fault_list:
        if fault.instance.startswith("spare_") and reach_real[fault.node]:
            master = model.cells[fault.master]
            if fault.site.split("/")[-1] in master.outputs:
                used_spares.add(fault.instance)
    spare_faults = [fault for fault in fault_list if fault.instance.startswith("spare_")
                    and fault.instance not in used_spares]
    spare_instances = len({fault.instance for fault in spare_faults})
    fault_list = [fault for fault in fault_list if not (fault.instance.startswith("spare_")
                                                         and fault.instance not in used_spares)]
    fault_nodes = np.array([fault.node for fault in fault_list], dtype=np.int64)
    fault_values = np.array([fault.value for fault in fault_list], dtype=np.int64)
    model_path = os.path.join(args.out, "model.bin")
    model_module.write_engine_file(model, model_path, (fault_nodes, fault_values))
    log(f"model: {len(model.types)} nodes, {len(model.source_node)} sources, {len(model.obs_node)} observation points, "
        f"{len(fault_list)} faults, {len(clock_sites) * 2} clock-network faults and {len(spare_faults)} faults of "
        f"{spare_instances} unused spare cells left out")
    gated_gates = len({gate for gates in model.gated.values() for gate in gates})
    log(f"clock gates in capture: {len(model.open_gates)} held open by the test-mode values, {gated_gates} following "
        f"their enable in front of {len(model.gated)} chain flops")

    count = len(fault_list)
    status = np.zeros(count, dtype=np.int8)
    reason = [""] * count
    for index, fault in enumerate(fault_list):
        node, value = fault.node, fault.value
        if node in scan_in_path or node in scan_out_path:
            continue
        if not reach_free[node]:
            reason[index] = "unused"
        elif not reach_real[node]:
            reason[index] = "disabled"
        elif tie_values[node] == value or (tie_values[node] == X and not reach_tie[node]):
            reason[index] = "tied"
        elif held_values[node] == value or (held_values[node] == X and not reach_held[node]):
            reason[index] = "blocked"
        if reason[index]:
            status[index] = 2
    # what a fault with no path to a chain flop or port still reaches
    macro_sinks = [node for node, kind in model.sink_kind.items() if kind == "macro"]
    gate_sinks = [node for node, kind in model.sink_kind.items() if kind == "clock_gate"]
    reach_macro = fault_module.observable(model, None, macro_sinks)
    reach_gate = fault_module.observable(model, None, gate_sinks)
    disabled_cause = {}
    for index, fault in enumerate(fault_list):
        if reason[index] == "disabled":
            node = fault.node
            disabled_cause[index] = "sram-inputs" if reach_macro[node] else \
                "gate-enable" if reach_gate[node] else "off-chain"
    function_sinks = sorted(set(all_sinks))
    log("structural: " + ", ".join(f"{key} {value}" for key, value in
                                    sorted(collections.Counter(r for r in reason if r).items())))

    engine = Engine(args.engine, model_path, model)
    first = np.full(count, -1, dtype=np.int32)
    patterns = Patterns(model)

    # CHAIN TEST
    for row, clock in chain_test_rows(model, positions, held_sources, args.seed):
        patterns.add(row, clock, 1, "chain")
    rows = np.array(patterns.rows)
    detected = engine.fault_sim(rows, patterns.clocks, status, first, 0, threads)
    log(f"chain test: {len(patterns)} patterns with scan_en = 1 detect {detected} faults")

    # RANDOM PHASE
    random_held = dict(held_sources)
    random_held[model.scan_en_source] = 0
    capacity = 8192
    random_first = np.full(count, -1, dtype=np.int32)
    before = status.copy()
    kept, kept_clock, block_log = engine.random_phase(args.seed, args.max_random_blocks, 2,
                                                      max(8, int(count * args.random_stop)), 8, random_held, status,
                                                      random_first, capacity, threads)
    base = len(patterns)
    for row, clock in zip(kept, kept_clock):
        patterns.add(row, int(clock), 0, "random")
    newly = (status == 1) & (before == 0)
    first[newly] = random_first[newly] + base
    log(f"random: {len(block_log)} blocks of 64, {len(kept)} patterns kept, {int(newly.sum())} faults detected, "
        f"{int((status == 0).sum())} left")

    # DETERMINISTIC PHASE
    global GENERATOR
    GENERATOR = satgen.Generator(model, [capture_values, shift_values], model.fanout_start, model.fanout,
                                 budget=args.sat_budget)
    sat_class = {}
    targets = [index for index in range(count) if status[index] == 0
               and fault_list[index].node not in scan_in_path and fault_list[index].node not in scan_out_path]
    np.random.default_rng(args.seed).shuffle(targets)
    log(f"deterministic: {len(targets)} targets")
    context = multiprocessing.get_context("fork")
    pool = context.Pool(threads) if threads > 1 else None
    cursor = 0
    sat_targets = 0
    deterministic_start = time.time()
    deadline = started + args.time_limit
    rounds = 0
    exact_patterns = missed_total = 0
    while cursor < len(targets):
        groups = []
        while cursor < len(targets) and len(groups) < args.groups:
            group = []
            while cursor < len(targets) and len(group) < args.group_size:
                index = targets[cursor]
                cursor += 1
                if status[index] == 0:
                    group.append((index, fault_list[index].node, fault_list[index].value))
            if group:
                groups.append(group)
        if not groups:
            break
        if time.time() > deadline:
            for group in groups:
                for index, _, _ in group:
                    sat_class[index] = "aborted"
                    status[index] = 3
            for index in targets[cursor:]:
                if status[index] == 0:
                    sat_class[index] = "aborted"
                    status[index] = 3
            log("deterministic: time limit reached, the remaining targets are aborted")
            break
        sat_targets += sum(len(group) for group in groups)
        results = pool.map(solve_group, groups, chunksize=1) if pool else [solve_group(group) for group in groups]
        tests = []
        for group_tests, classes in results:
            tests.extend(group_tests)
            for index, name in classes.items():
                sat_class[index] = name
                status[index] = 2 if name == "redundant" else 3
        rows = [fill_cube(model, cube, positions, held_sources, model.scan_en_source, enable)
                for cube, _, enable, _ in tests]
        clocks = [clock for _, clock, _, _ in tests]
        enables = [enable for _, _, enable, _ in tests]
        add_and_simulate(engine, patterns, rows, clocks, enables, status, first, threads)

        # a target that only a lucky X detects gets the exact three-valued model
        missed = [index for _, _, _, covered in tests for index in covered if status[index] == 0]
        if missed:
            jobs = [(fault_list[index].node, fault_list[index].value) for index in missed]
            results = pool.map(solve_one, jobs, chunksize=2) if pool else [solve_one(job) for job in jobs]
            cubes, owners = [], []
            for index, result in zip(missed, results):
                if result[0] == "test":
                    _, cube, clock, enable = result
                    cubes.append((index, cube, (clock, enable)))
                    owners.append(index)
                elif result[0] == "untestable":
                    sat_class[index] = "x"
                    status[index] = 2
                else:
                    sat_class[index] = "aborted"
                    status[index] = 3
            rows, kinds, _ = merge_cubes(model, cubes, positions, held_sources, model.scan_en_source)
            add_and_simulate(engine, patterns, rows, [kind[0] for kind in kinds], [kind[1] for kind in kinds],
                             status, first, threads)
            exact_patterns += len(rows)
            missed_total += len(missed)
            for index in owners:
                if status[index] == 0:
                    sat_class[index] = "aborted"
                    status[index] = 3
        rounds += 1
        if rounds % 4 == 0 or cursor >= len(targets):
            log(f"deterministic: {cursor}/{len(targets)} targets, {len(patterns)} patterns, "
                f"{int((status == 1).sum())} detected")

    # aborted targets once more with a larger conflict budget
    retry = [index for index, name in sat_class.items() if name == "aborted" and status[index] == 3]
    if retry and time.time() < deadline:
        GENERATOR.budget = args.sat_budget * 20
        jobs = [[(index, fault_list[index].node, fault_list[index].value)] for index in sorted(retry)]
        for index in retry:
            status[index] = 0
        results = pool.map(solve_group, jobs, chunksize=1) if pool else [solve_group(job) for job in jobs]
        tests = []
        for group_tests, classes in results:
            tests.extend(group_tests)
            for index, name in classes.items():
                sat_class[index] = name
                status[index] = 2 if name == "redundant" else 3
        rows = [fill_cube(model, cube, positions, held_sources, model.scan_en_source, enable)
                for cube, _, enable, _ in tests]
        add_and_simulate(engine, patterns, rows, [test[1] for test in tests], [test[2] for test in tests],
                         status, first, threads)
        for _, _, _, covered in tests:
            for index in covered:
                if status[index] == 0:
                    sat_class[index] = "aborted"
                    status[index] = 3
                elif status[index] == 1:
                    sat_class.pop(index, None)
        log(f"retry of {len(retry)} aborted targets: "
            f"{sum(1 for index in retry if status[index] == 3)} still aborted")
    if pool:
        pool.close()
        pool.join()
    deterministic_time = time.time() - deterministic_start

    # REVERSE-ORDER COMPACTION
    final = patterns
    for attempt in range(args.compaction_passes):
        kept_rows = compact(engine, final, status, fault_list, threads, reverse=attempt % 2 == 0)
        compacted = Patterns(model)
        for index in kept_rows:
            compacted.add(final.rows[index], final.clocks[index], final.enables[index], final.phases[index])
        log(f"compaction pass {attempt + 1}: {len(final)} -> {len(compacted)} patterns")
        unchanged = len(compacted) == len(final)
        final = compacted
        if unchanged:
            break

    # FINAL FAULT SIMULATION
    final_status = np.where(status == 2, 2, 0).astype(np.int8)
    final_first = np.full(count, -1, dtype=np.int32)
    simulate_rows(engine, final.rows, final.clocks, final_status, final_first, 0, threads)
    out_values, flop_values = responses(engine, model, final.rows, final.clocks)

    # shift-path faults, from the loads and unloads the test applies
    shift_credit = shift_path_credit(model, final, flop_values, scan_in_path, scan_out_path, fault_list,
                                     final_status, final_first)

    # RESET PULSES
    pulse_credit = None
    if args.reset_pulse:
        pulse_values, pulse_credit = add_reset_pulses(args, model, final, held_sources, held_nodes, fault_list,
                                                      final_status, final_first, reason)
        out_values = np.concatenate([out_values, np.full((len(pulse_values), out_values.shape[1]), X,
                                                         dtype=np.int8)])
        flop_values = np.concatenate([flop_values, pulse_values])

    # CLASSES
    classes = []
    for index in range(count):
        if final_status[index] == 1:
            classes.append("DT")
        elif reason[index]:
            classes.append({"tied": "UT-tied", "blocked": "UT-blocked", "disabled": "UT-disabled",
                            "unused": "UT-unused"}[reason[index]])
        elif sat_class.get(index) == "redundant":
            classes.append("UT-redundant")
        elif sat_class.get(index) == "x":
            classes.append("ND-X")
        elif sat_class.get(index) == "aborted":
            classes.append("AB")
        else:
            classes.append("ND")

    # REDUNDANCY IN FUNCTION
    # A fault leaves the conservative denominator only when no assignment of every port, flop state and
    # SRAM output brings it to any load. An aborted proof keeps it in.
    global PROVER
    PROVER = satgen.Generator(model, [tie_values, tie_values], model.fanout_start, model.fanout,
                              budget=args.proof_budget, observed=function_sinks)
    candidates = [index for index, name in enumerate(classes) if name not in ("DT", "UT-tied", "UT-unused")
                  and tie_values[fault_list[index].node] != fault_list[index].value]
    proof_start = time.time()
    jobs = [(fault_list[index].node, fault_list[index].value) for index in candidates]
    if threads > 1:
        with context.Pool(threads) as proof_pool:
            results = proof_pool.map(prove_one, jobs, chunksize=8)
    else:
        results = [prove_one(job) for job in jobs]
    proofs = dict(zip(candidates, results))
    proof_counts = collections.Counter(results)
    log(f"redundancy in function: {len(candidates)} faults, {proof_counts['untestable']} redundant, "
        f"{proof_counts['test']} testable, {proof_counts['aborted']} undecided, {time.time() - proof_start:.0f} s")

    conservative = []
    for index, name in enumerate(classes):
        fault = fault_list[index]
        if name == "DT":
            conservative.append("detected")
        elif tie_values[fault.node] == fault.value:
            conservative.append("tied")
        elif name == "UT-tied":
            conservative.append("redundant")
        elif name == "UT-unused":
            conservative.append("unused")
        elif proofs.get(index) == "untestable":
            conservative.append("redundant")
        elif name == "ND-X":
            conservative.append("sram-output")
        elif name in ("UT-blocked", "UT-redundant"):
            conservative.append("test-mode")
        elif name == "UT-disabled":
            conservative.append(disabled_cause[index])
        elif name == "AB":
            conservative.append("aborted")
        else:
            conservative.append("scan-path")
    write_outputs(args, model, final, out_values, flop_values, fault_list, classes, clock_sites, started,
                  deterministic_time, sat_targets, shift_credit, block_log,
                  (len(spare_faults), spare_instances), conservative, proof_counts, pulse_credit)


def add_reset_pulses(args, model, final, held_sources, held_nodes, fault_list, status, first, reason):
    # One pattern per reset port: load, the port low for a while with both clocks low, unload. Every
    # fault not yet detected is simulated, the test-mode ones included.
    rows = []
    kinds = {}
    for port in reset_pulse.PORTS:
        kinds[port] = reset_pulse.pulse_kinds(model, held_nodes, port)
        counts = collections.Counter(kinds[port])
        log(f"reset pulse on {port}: {counts['clear']} flops cleared, {counts['preset']} preset, "
            f"{counts['hold']} holding, {counts['unknown']} unknown")
        unknown = [flop for flop, kind in zip(model.ppi_flops, kinds[port]) if kind == "unknown"]
        if unknown:
            log(f"reset pulse on {port}: the reset of {len(unknown)} flop{'s' if len(unknown) > 1 else ''} depends "
                f"on flop state or is unknown while the pulse lasts, left X in its unload: "
                f"{', '.join(unknown[:8])}{' ...' if len(unknown) > 8 else ''}")
        rows.append(reset_pulse.pulse_row(model, held_sources, port, kinds[port]))

    # each pulse gets an engine file of its own beside the capture model
    fault_nodes = np.array([fault.node for fault in fault_list], dtype=np.int64)
    fault_values = np.array([fault.value for fault in fault_list], dtype=np.int64)
    pulse_engines = []
    values = []
    for position, port in enumerate(reset_pulse.PORTS):
        graph = reset_pulse.pulse_graph(model, kinds[port])
        path = os.path.join(args.out, f"pulse_{port}.bin")
        model_module.write_engine_file(graph, path, (fault_nodes, fault_values))
        pulse_engines.append(Engine(args.engine, path, graph))
        values.append(reset_pulse.unload_values(pulse_engines[-1], [rows[position]])[0])

    base = len(final)
    trial = np.where(status == 1, 1, 0).astype(np.int8)
    trial_first = np.full(len(fault_list), -1, dtype=np.int32)
    for position, port in enumerate(reset_pulse.PORTS):
        pulse_engines[position].fault_sim(np.array([rows[position]]), [0], trial, trial_first, base + position,
                                          args.threads)
        final.add(rows[position], 0, 0, "reset pulse", port)
    credited = np.nonzero((trial == 1) & (status != 1))[0]
    status[credited] = 1
    first[credited] = trial_first[credited]
    by_reason = collections.Counter(reason[index] or "not blocked" for index in credited)
    log(f"reset pulses: {len(rows)} patterns detect {len(credited)} more faults "
        f"({', '.join(f'{key} {value}' for key, value in sorted(by_reason.items())) or 'none'})")
    with open(os.path.join(args.out, "reset_pulse.txt"), "w") as handle:
        handle.write("# site stuck-at cell pattern port\n")
        for index in credited:
            fault = fault_list[index]
            pattern = int(first[index])
            handle.write(f"{fault.site} {fault.value} {fault.master} {pattern} {final.pulses[pattern]}\n")
    unknown = {port: kinds[port].count("unknown") for port in reset_pulse.PORTS}
    return np.array(values), (len(rows), len(credited), unknown)


def add_and_simulate(engine, patterns, rows, clocks, enables, status, first, threads):
    base = len(patterns)
    simulate_rows(engine, rows, clocks, status, first, base, threads)
    for row, clock, enable in zip(rows, clocks, enables):
        patterns.add(row, clock, enable, "deterministic")


def merge_cubes(model, cubes, positions, held_sources, shift):
    # greedy static compaction of the care bits of one batch
    merged = []
    for index, cube, clock in cubes:
        for entry in merged:
            if entry[1] != clock or len(entry[2]) >= 32:
                continue
            bits = entry[0]
            if all(bits.get(source, value) == value for source, value in cube.items()):
                bits.update(cube)
                entry[2].append(index)
                break
        else:
            merged.append((dict(cube), clock, [index]))
    rows = [fill_cube(model, bits, positions, held_sources, shift, kind[1]) for bits, kind, _ in merged]
    return rows, [clock for _, clock, _ in merged], [owners for _, _, owners in merged]


def simulate_rows(engine, rows, clocks, status, first, base, threads):
    total = 0
    for start in range(0, len(rows), 64):
        block = np.array(rows[start:start + 64])
        total += engine.fault_sim(block, list(clocks[start:start + 64]), status, first, base + start, threads)
    return total


def compact(engine, patterns, status, fault_list, threads, reverse=True):
    # a pattern stays if it is the first, in the order simulated, to detect some fault
    count = len(fault_list)
    trial = np.where(status == 2, 2, 0).astype(np.int8)
    trial[status == 3] = 2
    trial_first = np.full(count, -1, dtype=np.int32)
    order = list(range(len(patterns) - 1, -1, -1)) if reverse else list(range(len(patterns)))
    needed = set(index for index in range(len(patterns)) if patterns.phases[index] == "chain")
    for start in range(0, len(order), 64):
        chunk = order[start:start + 64]
        block = np.array([patterns.rows[index] for index in chunk])
        before = trial.copy()
        engine.fault_sim(block, [patterns.clocks[index] for index in chunk], trial, trial_first, 0, threads)
        hits = trial_first[(trial == 1) & (before == 0)]
        for position in np.unique(hits):
            needed.add(chunk[int(position)])
    return sorted(needed, key=lambda index: (patterns.phases[index] != "chain", index))


def shift_path_credit(model, final, flop_values, scan_in_path, scan_out_path, fault_list, status, first):
    credited = 0
    lengths = [len(flops) for flops in model.chains]
    offsets = np.cumsum([0] + lengths)
    shown_values = {}
    for chain in range(len(model.chains)):
        inversion = np.array(model.load_inversion[chain], dtype=np.int8)
        captured = flop_values[:, offsets[chain]:offsets[chain + 1]]
        shown = np.where(captured == X, X, captured ^ inversion ^ model.chain_end_inversion[chain])
        shown_values[chain] = shown
    enables = np.array(final.enables)
    for index, fault in enumerate(fault_list):
        if status[index] == 1:
            continue
        node = fault.node
        if node in scan_out_path:
            # every unload bit of the chain passes the node
            chain, inversion = scan_out_path[node]
            stuck_at_port = fault.value ^ inversion
            shown = shown_values[chain]
            hits = np.nonzero(((shown != X) & (shown != stuck_at_port)).any(axis=1))[0]
            if len(hits):
                status[index] = 1
                first[index] = int(hits[0])
                credited += 1
        elif node in scan_in_path:
            # a stuck scan-in path loads a constant into the whole chain, which a shift capture unloads
            chain, inversion = scan_in_path[node]
            first_inversion = model.load_inversion[chain][0]
            constant = fault.value ^ inversion ^ first_inversion
            loaded_ref = np.array(model.load_inversion[chain], dtype=np.int8) ^ first_inversion ^ constant
            faulty_shown = loaded_ref ^ np.array(model.load_inversion[chain], dtype=np.int8) ^ \
                model.chain_end_inversion[chain]
            shown = shown_values[chain]
            mismatch = (shown != X) & (shown != faulty_shown[None, :]) & (enables[:, None] == 1)
            hits = np.nonzero(mismatch.any(axis=1))[0]
            if len(hits):
                status[index] = 1
                first[index] = int(hits[0])
                credited += 1
    return credited


def write_outputs(args, model, final, out_values, flop_values, fault_list, classes, clock_sites, started,
                  deterministic_time, sat_targets, shift_credit, block_log, spares, conservative, proof_counts,
                  pulse_credit=None):
    pattern_path = os.path.join(args.out, "axt_analyzer_stuck.pat")
    write_patterns(pattern_path, model, final, out_values, flop_values)

    counts = collections.Counter(classes)
    total = len(classes)
    detected = counts["DT"]
    untestable = sum(value for key, value in counts.items() if key.startswith("UT"))
    fault_coverage = 100.0 * detected / total
    test_coverage = 100.0 * detected / (total - untestable)
    kinds = collections.Counter(conservative)
    left_out = kinds["tied"] + kinds["unused"] + kinds["redundant"]
    conservative_coverage = 100.0 * detected / (total - left_out)
    phase_clock = collections.Counter((phase, "none" if pulse else CLOCKS[clock], enable)
                                      for phase, clock, enable, pulse
                                      in zip(final.phases, final.clocks, final.enables, final.pulses))
    elapsed = time.time() - started
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0
    children = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0

    names = {
        "DT": "detected",
        "UT-tied": "untestable, tied (tie cells)",
        "UT-blocked": "untestable, blocked by test-mode constants",
        "UT-disabled": "untestable, loads only SRAM inputs or clock-gate enables",
        "UT-unused": "untestable, unused (no path to any load)",
        "UT-redundant": "untestable, redundant (SAT proves no test)",
        "ND-X": "not detected, needs an unknown (SRAM output or off-chain flop)",
        "AB": "aborted (conflict budget or time)",
        "ND": "not detected",
    }
    undetected = [index for index, name in enumerate(classes) if name != "DT"]
    by_module = collections.Counter((classes[index], module_of(fault_list[index].instance)) for index in undetected)
    by_cell = collections.Counter((classes[index], fault_list[index].master) for index in undetected)

    lines = ["# Stuck-at ATPG of axt_analyzer", "",
             f"Netlist `{args.netlist}`, {model.instance_count} instances, chains of "
             f"{' '.join(str(len(flops)) for flops in model.chains)} flops.", "",
             "## Faults", "",
             "| class | faults | share |", "| --- | ---: | ---: |"]
    for key in ("DT", "UT-tied", "UT-blocked", "UT-disabled", "UT-unused", "UT-redundant", "ND-X", "AB", "ND"):
        lines.append(f"| {names[key]} | {counts[key]} | {100.0 * counts[key] / total:.2f}% |")
    lines += [f"| total | {total} | |", "",
              f"Clock-network faults left out of the total: {len(clock_sites) * 2} "
              f"(clock pins of flops and clock gates, clock buffers, the clock gates, ports clk and ring_clk).", "",
              f"Unused spare cells left out of the total: {spares[1]} cells with {spares[0]} faults.", "",
              f"Shift-path faults credited from the loads and unloads: {shift_credit}.", "",
              *pulse_lines(pulse_credit),
              "| figure | value |", "| --- | ---: |",
              f"| fault coverage (detected / total) | {fault_coverage:.2f}% |",
              f"| test coverage (detected / (total - untestable)) | {test_coverage:.2f}% |",
              f"| conservative coverage (detected / (total - tied - unused - redundant)) | "
              f"{conservative_coverage:.2f}% |",
              f"| patterns | {len(final)} |",
              f"| run time | {elapsed:.0f} s |",
              f"| threads | {args.threads} |",
              f"| peak memory (driver / largest worker) | {memory:.0f} MB / {children:.0f} MB |",
              f"| SAT targets | {sat_targets} |",
              f"| random blocks of 64 | {len(block_log)} |",
              "", "## Patterns", "", "| phase | clock | scan_en | patterns |", "| --- | --- | ---: | ---: |"]
    for (phase, clock, enable), value in sorted(phase_clock.items()):
        lines.append(f"| {phase} | {clock} | {enable} | {value} |")
    conservative_names = [
        ("detected", "detected"),
        ("tied", "tied, at the value of a tie cell"),
        ("unused", "unused, no path to any load"),
        ("redundant", "redundant in function (blocked by tie cells, or no test with every port, flop and SRAM "
                      "output free)"),
        ("sram-output", "needs a known SRAM output or off-chain flop"),
        ("test-mode", "blocked by the test-mode constants (test_mode, resets, scan_in)"),
        ("sram-inputs", "reaches only SRAM inputs"),
        ("gate-enable", "reaches only clock-gate enables"),
        ("off-chain", "reaches only off-chain flops"),
        ("aborted", "aborted or undecided"),
        ("scan-path", "on a scan path, not credited by the loads and unloads"),
    ]
    lines += ["", "## Conservative coverage", "",
              "Only tied, unused and redundant faults leave the denominator. A redundant fault has no test in "
              "function, so its proof leaves test_mode, the resets, scan_en, every flop and every SRAM output "
              "free and observes every load, SRAM and clock-gate pins included. A proof that runs out of its "
              "conflict budget keeps the fault in.", "",
              "| class | faults | share |", "| --- | ---: | ---: |"]
    for key, text in conservative_names:
        lines.append(f"| {text} | {kinds[key]} | {100.0 * kinds[key] / total:.2f}% |")
    lines += [f"| total | {total} | |", "",
              f"Conservative coverage: {detected} / {total - left_out} = {conservative_coverage:.2f}%. "
              f"Proofs of redundancy in function: {sum(proof_counts.values())} faults tried, "
              f"{proof_counts['untestable']} redundant, {proof_counts['test']} testable, "
              f"{proof_counts['aborted']} undecided.", ""]
    summary = (f"coverage atpg: conservative {conservative_coverage:.2f}% {detected}/{total - left_out}, "
               + ", ".join(f"{key} {kinds[key]}" for key, _ in conservative_names[1:])
               + f", undecided {proof_counts['aborted']}")
    lines += ["```", summary, "```"]
    lines += ["", "## Undetected faults by module", "", "| class | module | faults |", "| --- | --- | ---: |"]
    for (key, module), value in sorted(by_module.items(), key=lambda item: -item[1])[:40]:
        lines.append(f"| {key} | {module} | {value} |")
    lines += ["", "## Undetected faults by cell", "", "| class | cell | faults |", "| --- | --- | ---: |"]
    for (key, master), value in sorted(by_cell.items(), key=lambda item: -item[1])[:30]:
        lines.append(f"| {key} | {master} | {value} |")
    with open(os.path.join(args.out, "report.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "undetected.txt"), "w") as handle:
        handle.write("# class conservative-class site stuck-at cell\n")
        for index in undetected:
            fault = fault_list[index]
            handle.write(f"{classes[index]} {conservative[index]} {fault.site} {fault.value} {fault.master}\n")
    print("\n".join(lines[4:4 + 11]))
    print(summary)
    print(f"PASS atpg: {len(final)} patterns, fault coverage {fault_coverage:.2f}%, test coverage "
          f"{test_coverage:.2f}%, conservative coverage {conservative_coverage:.2f}%, {detected}/{total} faults "
          f"detected, {untestable} untestable, "
          f"{counts['ND-X']} X-limited, {counts['AB']} aborted, {elapsed:.0f} s on {args.threads} threads, "
          f"patterns in {pattern_path}")


if __name__ == "__main__":
    main()
