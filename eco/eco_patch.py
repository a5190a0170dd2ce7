#!/usr/bin/env python3
"""Netlist patch of a functional ECO, from the routed database and the resynthesized RTL."""

import argparse
import fnmatch
import gzip
import hashlib
import heapq
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 128
# A net that random values set, or clear, fewer times than this (an equality
# of two words, say) is rebuilt from its gates rather than matched.
MIN_ACTIVITY = 64
ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


# Liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.sequential = False

    def is_output(self, pin):
        if pin in self.outputs:
            return True
        return self.buses.get(pin.split("[")[0]) == "output"


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        bus = None
        direction = None
        with open_text(path) as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    bus = None
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", line) or line.startswith("clock_gating_integrated_cell"):
                    cell.sequential = True
                    continue
                match = re.match(r"bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    bus = match.group(1)
                    pin = None
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    bus = None
                    direction = None
                    continue
                if bus is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
                    if match:
                        cell.buses[bus] = match.group(1)
                    continue
                if pin is None:
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
                if match:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"(.*)\"", line)
                if match and direction == "output":
                    cell.outputs[pin] = match.group(1)
    return cells


def parse_function(text):
    """Liberty expression to a nested tuple. Precedence: ! then ^ then * then +."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*+^|&01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    return disjunction()


def evaluate(node, pins):
    kind = node[0]
    if kind == "pin":
        return pins[node[1]]
    if kind == "const":
        return np.full(WORDS, ALL_ONES if node[1] else 0, dtype=np.uint64)
    if kind == "not":
        return ~evaluate(node[1], pins)
    left = evaluate(node[1], pins)
    right = evaluate(node[2], pins)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Netlists

class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.inputs = []
        self.outputs = []

    def driver_map(self, library):
        drivers = {}
        loads = defaultdict(list)
        for inst, master in self.masters.items():
            cell = library.get(master)
            for pin, net in self.pins[inst].items():
                if net is None:
                    continue
                if cell is not None and cell.is_output(pin):
                    drivers[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
        for port, net in self.inputs:
            drivers[net] = ("port", port)
        for port, net in self.outputs:
            loads[net].append(("port", port))
        return drivers, loads


def read_dump(path):
    netlist = Netlist()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "I":
                netlist.masters[fields[1]] = fields[2]
            elif fields[0] == "P":
                netlist.pins[fields[1]][fields[2]] = None if fields[3] == "-" else fields[3]
            elif fields[0] == "T" and fields[2] != "-":
                (netlist.inputs if fields[3] == "INPUT" else netlist.outputs).append((fields[1], fields[2]))
    return netlist


def verilog_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    constant = 0
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if match:
            kind = match.group(1)
            if kind == "wire":
                continue
            name = verilog_name(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (netlist.inputs if kind == "input" else netlist.outputs).extend((bit, bit) for bit in bits)
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if match:
            constant += 1
            inst = f"assign_{constant}"
            netlist.masters[inst] = "ASSIGN"
            netlist.pins[inst] = {"Y": verilog_name(match.group(1)), "A": verilog_name(match.group(2))}
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_patch: cannot read statement: {statement[:80]}")
        master, inst = match.group(1), verilog_name(match.group(2))
        netlist.masters[inst] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3), re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [verilog_name(b) for b in net.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    netlist.pins[inst][f"{pin}[{index}]"] = bit
            else:
                netlist.pins[inst][pin] = verilog_name(net) if net else None
    return netlist


def plain(name):
    return name.replace("\\", "")


# Signatures
# Registers, macros and ports match by name and get the same random values in
# both netlists. Equal values stand in for equal functions here, so the patched
# netlist must still go through the equivalence check.

class Simulator:
    def __init__(self, netlist, library, sources, functions):
        self.netlist = netlist
        self.library = library
        self.sources = sources
        self.functions = functions
        self.drivers, self.loads = netlist.driver_map(library)
        self.values = {}

    def source(self, key):
        if key not in self.sources:
            seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
            generator = np.random.default_rng(seed)
            self.sources[key] = generator.integers(0, 1 << 64, WORDS, dtype=np.uint64)
        return self.sources[key]

    def constant(self, net):
        if net in ("1'b0", "1'h0", "0"):
            return np.zeros(WORDS, dtype=np.uint64)
        if net in ("1'b1", "1'h1", "1"):
            return np.full(WORDS, ALL_ONES, dtype=np.uint64)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            fixed = self.constant(current)
            if fixed is not None:
                self.values[current] = fixed
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = np.zeros(WORDS, dtype=np.uint64)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                self.values[current] = self.source("port:" + plain(pin))
                stack.pop()
                continue
            master = self.netlist.masters[inst]
            if master == "ASSIGN":
                needed = [self.netlist.pins[inst]["A"]]
            else:
                cell = self.library[master]
                if master.startswith("TIEHI"):
                    self.values[current] = np.full(WORDS, ALL_ONES, dtype=np.uint64)
                    stack.pop()
                    continue
                if master.startswith("TIELO"):
                    self.values[current] = np.zeros(WORDS, dtype=np.uint64)
                    stack.pop()
                    continue
                if cell.sequential or cell.outputs.get(pin) is None:
                    state = self.source(self.source_key(inst, master, pin))
                    function = cell.outputs.get(pin) or ""
                    self.values[current] = ~state if function.strip().startswith("IQN") else state
                    stack.pop()
                    continue
                needed = [self.netlist.pins[inst].get(p) for p in cell.inputs]
            missing = [n for n in needed if n is not None and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if master == "ASSIGN":
                self.values[current] = self.values[needed[0]]
                continue
            pins = {}
            for input_pin, input_net in zip(cell.inputs, needed):
                pins[input_pin] = self.values[input_net] if input_net is not None else np.zeros(WORDS, dtype=np.uint64)
            self.values[current] = evaluate(self.functions[(master, pin)], pins)
        return self.values[net]

    def source_key(self, inst, master, pin):
        cell = self.library[master]
        if cell.sequential and "IQ" in (cell.outputs.get(pin) or ""):
            return "reg:" + plain(inst)
        return f"out:{plain(inst)}:{pin}"


def compile_functions(library):
    functions = {}
    for cell in library.values():
        for pin, text in cell.outputs.items():
            if text and not cell.sequential:
                functions[(cell.name, pin)] = parse_function(text)
    return functions


def cone_sources(simulator, net, memo):
    """Source keys that a net depends on, through combinational gates."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = simulator.drivers.get(current)
        if driver is None:
            memo[current] = frozenset()
            stack.pop()
            continue
        inst, pin = driver
        if inst == "port":
            memo[current] = frozenset(["port:" + plain(pin)])
            stack.pop()
            continue
        master = simulator.netlist.masters[inst]
        if master.startswith("TIE"):
            memo[current] = frozenset()
            stack.pop()
            continue
        if master == "ASSIGN":
            inputs = [simulator.netlist.pins[inst]["A"]]
        else:
            cell = simulator.library[master]
            if cell.sequential or cell.outputs.get(pin) is None:
                memo[current] = frozenset([simulator.source_key(inst, master, pin)])
                stack.pop()
                continue
            inputs = [simulator.netlist.pins[inst].get(p) for p in cell.inputs]
        inputs = [n for n in inputs if n is not None]
        pending = [n for n in inputs if n not in memo]
        if pending:
            stack.extend(pending)
            continue
        memo[current] = frozenset().union(*(memo[n] for n in inputs))
        stack.pop()
    return memo[net]


def substitute(base, new, library, old, fresh, changed):
    if not changed:
        return None
    old_memo, new_memo = {}, {}
    extra = set()
    for inst, pin, old_inst, old_net, new_net in changed:
        extra |= cone_sources(fresh, new_net, new_memo) - cone_sources(old, old_net, old_memo)
    if len(extra) != 1:
        return None
    source = fresh.sources[next(iter(extra))]

    def is_endpoint(inst):
        cell = library[base.masters[inst]]
        return cell.sequential or all(f is None for f in cell.outputs.values())

    index = {net: position for position, net in enumerate(old.values)}
    reach_memo = {}

    def reach(inst):
        if inst in reach_memo:
            return reach_memo[inst]
        found = set()
        cell = library[base.masters[inst]]
        for output_pin in cell.outputs:
            net = base.pins[inst].get(output_pin)
            for load, load_pin in old.loads.get(net, []):
                if load == "port":
                    found.add(("port", load_pin))
                elif is_endpoint(load):
                    found.add((load, load_pin))
                else:
                    found |= reach(load)
        reach_memo[inst] = found
        return found

    targets = {(c[2], c[1]): fresh.value(c[4]) for c in changed}
    candidates = []
    stack = [c[3] for c in changed]
    seen = set()
    while stack and len(seen) < 20000:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        candidates.append(net)
        driver = old.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        cell = library[base.masters[driver[0]]]
        if cell.sequential or cell.outputs.get(driver[1]) is None:
            continue
        stack.extend(n for n in (base.pins[driver[0]].get(p) for p in cell.inputs) if n is not None)
    best = None
    for net in candidates:
        loads = [(i, p) for i, p in old.loads.get(net, []) if i != "port" and not is_endpoint(i)]
        loads += [(i, p) for i, p in old.loads.get(net, []) if i != "port" and is_endpoint(i) and (i, p) in targets]
        chosen = [(i, p) for i, p in loads if (is_endpoint(i) and (i, p) in targets)
                  or (not is_endpoint(i) and reach(i) and reach(i) <= set(targets))]
        if not chosen:
            continue
        reached = set()
        for i, p in chosen:
            reached |= {(i, p)} if is_endpoint(i) else reach(i)
        for master, operation in (("OR2x2_ASAP7_75t_R", np.bitwise_or), ("AND2x2_ASAP7_75t_R", np.bitwise_and)):
            for other in (source, ~source):
                value = operation(old.values[net], other)
                if forward_matches(base, library, old, index, chosen, net, value, reached, targets, is_endpoint):
                    if best is None or len(reached) > len(best[3]):
                        best = (master, net, other, reached, chosen)
        if best is not None and len(best[3]) == len(targets):
            break
    return best


def forward_matches(base, library, old, index, chosen, net, value, reached, targets, is_endpoint):
    overlay = {}
    pin_values = {(i, p): value for i, p in chosen}

    def order(inst):
        return min(index.get(base.pins[inst].get(o), 0) for o in library[base.masters[inst]].outputs)

    queue = [(order(i), i) for i in {i for i, p in chosen if not is_endpoint(i)}]
    heapq.heapify(queue)
    done = set()
    while queue:
        _, inst = heapq.heappop(queue)
        if inst in done:
            continue
        done.add(inst)
        cell = library[base.masters[inst]]
        pins = {}
        for input_pin in cell.inputs:
            input_net = base.pins[inst].get(input_pin)
            if (inst, input_pin) in pin_values:
                pins[input_pin] = pin_values[(inst, input_pin)]
            elif input_net in overlay:
                pins[input_pin] = overlay[input_net]
            elif input_net is not None:
                pins[input_pin] = old.values[input_net]
            else:
                pins[input_pin] = np.zeros(WORDS, dtype=np.uint64)
        for output_pin in cell.outputs:
            output_net = base.pins[inst].get(output_pin)
            if output_net is None:
                continue
            overlay[output_net] = evaluate(old.functions[(base.masters[inst], output_pin)], pins)
            for load, _ in old.loads.get(output_net, []):
                if load != "port" and not is_endpoint(load) and load not in done:
                    heapq.heappush(queue, (order(load), load))
    for inst, pin in reached:
        if (inst, pin) in pin_values:
            seen = pin_values[(inst, pin)]
        else:
            endpoint_net = base.pins[inst].get(pin)
            seen = overlay.get(endpoint_net, old.values.get(endpoint_net))
        if seen is None or seen.tobytes() != targets[(inst, pin)].tobytes():
            return False
    return True

# Patch

def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="connectivity of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--skip-ports", nargs="*", default=[], help="outputs that only the layout drives, such as scan")
    parser.add_argument("--isolate-loads", type=int, default=4, help="new loads on one net of the database that get a buffer")
    parser.add_argument("--isolation-buffer", default="BUFx2_ASAP7_75t_R")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    functions = compile_functions(library)
    base = read_dump(args.base)
    new = read_verilog(args.new)
    for netlist in (base, new):
        unknown = {m for m in netlist.masters.values() if m != "ASSIGN" and m not in library}
        for inst in [i for i, m in netlist.masters.items() if m in unknown]:
            del netlist.masters[inst]
            netlist.pins.pop(inst, None)
    sources = {}
    old = Simulator(base, library, sources, functions)
    fresh = Simulator(new, library, sources, functions)

    # Endpoints: register data, clock gate and macro inputs, output ports
    base_by_name = {plain(i): i for i in base.masters}
    endpoints = []
    unmatched = []
    for inst, master in new.masters.items():
        if master == "ASSIGN":
            continue
        cell = library[master]
        if not (cell.sequential or all(f is None for f in cell.outputs.values())):
            continue
        old_inst = base_by_name.get(plain(inst))
        if old_inst is None:
            unmatched.append(inst)
            continue
        for pin in new.pins[inst]:
            if cell.is_output(pin) or pin in ("CLK", "clk") or new.pins[inst].get(pin) is None:
                continue
            if pin not in base.pins[old_inst]:
                continue
            endpoints.append((inst, pin, old_inst))
    base_outputs = dict(base.outputs)
    for port, net in new.outputs:
        if port in base_outputs and not any(fnmatch.fnmatchcase(port, p) for p in args.skip_ports):
            endpoints.append(("port", port, base_outputs[port]))

    all_base_nets = set(old.drivers) | set(old.loads)
    for net in all_base_nets:
        old.value(net)

    # Hold buffers and ties are taken only where nothing else has the function.
    signature = {}
    for preferred in (True, False):
        for net, value in old.values.items():
            if net not in old.drivers or old.constant(net) is not None:
                continue
            driver = old.drivers[net]
            weak = driver[0] != "port" and base.masters[driver[0]].startswith(("HB", "TIE"))
            if weak != preferred:
                signature.setdefault(value.tobytes(), net)

    changed = []
    for inst, pin, old_inst in endpoints:
        if inst == "port":
            old_net = old_inst
            new_net = pin
        else:
            old_net = base.pins[old_inst].get(pin)
            new_net = new.pins[inst].get(pin)
        if old_net is None or new_net is None:
            continue
        if old.value(old_net).tobytes() != fresh.value(new_net).tobytes():
            changed.append((inst, pin, old_inst, old_net, new_net))

    # A change that adds one register to the inputs of the changed registers
    # is tried first as one gate on one existing net (such as a select that
    # gains a term), so that the rest of the cone stays as routed.
    changed_count = len(changed)
    substitution = substitute(base, new, library, old, fresh, changed)

    # Build the changed cones, taking every net that already exists
    counter = 0
    made = {}
    new_cells = []
    new_nets = []
    connections = []

    def fresh_name(kind):
        nonlocal counter
        counter += 1
        return f"{args.prefix}{kind}{counter}"

    def resolve_source(value):
        key = value.tobytes()
        if key in signature:
            return signature[key]
        cell = fresh_name("cell")
        output = fresh_name("net")
        new_cells.append((cell, "INVx1_ASAP7_75t_R"))
        new_nets.append(output)
        connections.append((cell, "A", signature[(~value).tobytes()]))
        connections.append((cell, "Y", output))
        signature[key] = output
        return output

    def trusted(net, value):
        ones = int(np.unpackbits(value.view(np.uint8)).sum())
        if min(ones, 64 * WORDS - ones) >= MIN_ACTIVITY:
            return True
        driver = fresh.drivers.get(net)
        return fresh.constant(net) is not None or (driver is not None and new.masters.get(driver[0], "").startswith("TIE"))

    def resolve(net):
        if net in made:
            return made[net]
        value = fresh.value(net)
        key = value.tobytes()
        reliable = trusted(net, value)
        if reliable and key in signature:
            made[net] = signature[key]
            return made[net]
        inverse = (~value).tobytes()
        if reliable and inverse in signature:
            cell = fresh_name("cell")
            output = fresh_name("net")
            new_cells.append((cell, "INVx1_ASAP7_75t_R"))
            new_nets.append(output)
            connections.append((cell, "A", signature[inverse]))
            connections.append((cell, "Y", output))
            signature[key] = output
            made[net] = output
            return output
        inst, pin = fresh.drivers[net]
        master = new.masters[inst]
        if master == "ASSIGN":
            made[net] = resolve(new.pins[inst]["A"])
            return made[net]
        # Inputs first: a buffer's input has the output's signature.
        inputs = []
        for input_pin in library[master].inputs:
            input_net = new.pins[inst].get(input_pin)
            if input_net is not None:
                inputs.append((input_pin, resolve(input_net)))
        if reliable and key in signature:
            made[net] = signature[key]
            return made[net]
        cell = fresh_name("cell")
        output = fresh_name("net")
        made[net] = output
        if reliable:
            signature[key] = output
        new_cells.append((cell, master))
        new_nets.append(output)
        connections.append((cell, pin, output))
        for input_pin, input_net in inputs:
            connections.append((cell, input_pin, input_net))
        return output

    rewires = []
    if substitution:
        master, net, other, covered, loads = substitution
        cell = fresh_name("cell")
        output = fresh_name("net")
        new_cells.append((cell, master))
        new_nets.append(output)
        connections += [(cell, "A", net), (cell, "B", resolve_source(other)), (cell, "Y", output)]
        for inst, pin in loads:
            rewires.append((inst, pin, net, output))
        changed = [c for c in changed if (c[2], c[1]) not in covered]
    for inst, pin, old_inst, old_net, new_net in changed:
        if inst == "port":
            raise SystemExit(f"eco_patch: output port {pin} changes, which this script does not patch")
        target = resolve(new_net)
        if target != old_net:
            rewires.append((old_inst, pin, old_net, target))

    # A net of the database that the change would load with several new pins
    # drives them through one new buffer instead, because those nets are often
    # on the base's own late paths: the first ECO's paging select gained
    # thirteen loads and its paths slowed by 200 ps.
    new_loads = defaultdict(list)
    new_masters = dict(new_cells)
    created = set(new_nets)
    for position, (cell, pin, net) in enumerate(connections):
        if net not in created and pin in library[new_masters[cell]].inputs:
            new_loads[net].append(position)
    isolated = 0
    for net, positions in sorted(new_loads.items()):
        driver = old.drivers.get(net)
        if len(positions) < args.isolate_loads or old.constant(net) is not None:
            continue
        if driver is not None and driver[0] != "port" and base.masters[driver[0]].startswith("TIE"):
            continue
        cell = fresh_name("cell")
        output = fresh_name("net")
        new_cells.append((cell, args.isolation_buffer))
        new_nets.append(output)
        for position in positions:
            load_cell, load_pin, _ = connections[position]
            connections[position] = (load_cell, load_pin, output)
        connections += [(cell, "A", net), (cell, "Y", output)]
        isolated += 1

    # Gates that drive nothing any more
    load_count = defaultdict(int)
    for net, loads in old.loads.items():
        load_count[net] = len(loads)
    for old_inst, pin, old_net, target in rewires:
        load_count[old_net] -= 1
    for cell, pin, net in connections:
        master = dict(new_cells)[cell]
        if pin in library[master].inputs:
            load_count[net] += 1
    removed = []
    touched = {net for _, _, net, _ in rewires} | {target for _, _, _, target in rewires}
    touched |= {net for _, _, net in connections}
    queue = sorted(net for net in {net for _, _, net, _ in rewires} if load_count[net] == 0)
    removable = set()
    while queue:
        net = queue.pop()
        driver = old.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        inst = driver[0]
        master = base.masters[inst]
        cell = library[master]
        if inst in removable or cell.sequential or all(f is None for f in cell.outputs.values()):
            continue
        outputs = [base.pins[inst].get(p) for p in cell.outputs]
        if any(o is not None and load_count[o] > 0 for o in outputs):
            continue
        removable.add(inst)
        removed.append(inst)
        for input_pin in cell.inputs:
            input_net = base.pins[inst].get(input_pin)
            if input_net is None:
                continue
            touched.add(input_net)
            load_count[input_net] -= 1
            if load_count[input_net] == 0:
                queue.append(input_net)
    dead_nets = {base.pins[i].get(p) for i in removed for p in library[base.masters[i]].outputs} - {None}
    touched -= dead_nets

    def quoted(name):
        return "{" + name + "}"

    with open(args.tcl, "w") as out:
        out.write("set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n")
        for net in new_nets:
            out.write(f"odb::dbNet_create $eco_block {quoted(net)}\n")
        for cell, master in new_cells:
            out.write(f"odb::dbInst_create $eco_block [$eco_db findMaster {master}] {quoted(cell)}\n")
        for old_inst, pin, old_net, target in rewires:
            out.write(f"set iterm [[$eco_block findInst {quoted(old_inst)}] findITerm {pin}]\n")
            out.write("$iterm disconnect\n")
            out.write(f"$iterm connect [$eco_block findNet {quoted(target)}]\n")
        for cell, pin, net in connections:
            out.write(f"[[$eco_block findInst {quoted(cell)}] findITerm {pin}] connect [$eco_block findNet {quoted(net)}]\n")
        for inst in removed:
            out.write(f"odb::dbInst_destroy [$eco_block findInst {quoted(inst)}]\n")
        for net in sorted(dead_nets):
            out.write(f"set net [$eco_block findNet {quoted(net)}]\n")
            out.write("if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }\n")
        out.write("set eco_new_cells [list " + " ".join(quoted(c) for c, _ in new_cells) + "]\n")
        out.write("set eco_touched_nets [list " + " ".join(quoted(n) for n in sorted(touched)) + "]\n")

    with open(args.report, "w") as out:
        out.write(f"endpoints compared {len(endpoints)}\n")
        out.write(f"endpoints changed {changed_count}\n")
        if substitution:
            master, net, _, covered, loads = substitution
            out.write(f"endpoints taken by one {master} on net {net} ({len(loads)} pins) {len(covered)}\n")
            for inst, pin in sorted(covered):
                out.write(f"  changed {plain(inst)}/{pin}\n")
        for inst, pin, _, _, _ in changed:
            out.write(f"  changed {plain(inst)}/{pin}\n")
        out.write(f"registers without a match {len(unmatched)}\n")
        for inst in unmatched:
            out.write(f"  new register {plain(inst)}\n")
        out.write(f"cells added {len(new_cells)}\n")
        for cell, master in new_cells:
            out.write(f"  added {cell} {master}\n")
        out.write(f"cells removed {len(removed)}\n")
        for inst in removed:
            out.write(f"  removed {inst} {base.masters[inst]}\n")
        out.write(f"pins rewired {len(rewires)}\n")
        out.write(f"nets of the database behind a new buffer {isolated}\n")
        out.write(f"nets touched {len(touched)}\n")
    print(f"eco_patch: {changed_count} endpoints changed, {len(new_cells)} cells added, {len(removed)} removed")
    if unmatched:
        print(f"eco_patch: {len(unmatched)} registers of the new netlist have no match in the database; "
              "new flops need a clock leaf and a scan chain, which this script does not give them")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
