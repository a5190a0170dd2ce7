#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write what the shift bench expects."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"SDFH")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def strip_comments(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, expression):
        """Bit nets of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        constant = re.match(r"^(\d*)'[bhd]", expression)
        if constant:
            return ["const"] * int(constant.group(1) or 1)
        if expression.startswith("\\"):
            return [expression.split()[0]]
        match = re.match(r"^([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]$", expression)
        if match:
            name, high, low = match.group(1), int(match.group(2)), match.group(3)
            if low is None:
                return [f"{name}[{high}]"]
            step = -1 if high >= int(low) else 1
            return [f"{name}[{index}]" for index in range(high, int(low) + step, step)]
        if expression in self.widths:
            high, low = self.widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            module.ports = [port.strip() for port in match.group(2).split(",")]
            for statement in match.group(3).split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                declared = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                if declared:
                    kind, _, high, low, names = declared.groups()
                    for name in split_top(names):
                        if high is not None:
                            module.widths[name] = (int(high), int(low))
                    continue
                if statement.startswith("assign"):
                    left, right = statement[len("assign"):].split("=", 1)
                    module.assigns.append((left.strip(), right.strip()))
                    continue
                instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if instance:
                    cell, name, body = instance.groups()
                    pins = {}
                    for connection in split_top(body):
                        pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
                        if pin:
                            pins[pin.group(1)] = pin.group(2).strip()
                    module.instances.append((cell, name, pins))
            modules[module.name] = module
    return modules


class Nets:
    """Union of the bit nets that ports and assigns join across the hierarchy."""

    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        if "const" in (first, second):
            return
        self.parent[self.find(first)] = self.find(second)


def flatten(modules, top):
    nets = Nets()
    cells = []

    def walk(module, prefix):
        for left, right in module.assigns:
            for target, source in zip(module.bits(left), module.bits(right)):
                if source != "const":
                    nets.join(prefix + target, prefix + source)
        for cell, name, pins in module.instances:
            child = modules.get(cell)
            if child is None:
                cells.append((cell, prefix + name, {pin: [prefix + bit if bit != "const" else bit
                                                          for bit in module.bits(value)]
                                                    for pin, value in pins.items()}))
                continue
            inner = prefix + name.lstrip("\\") + "/"
            for pin, value in pins.items():
                outer_bits = module.bits(value)
                inner_bits = child.bits(pin)
                for outer_bit, inner_bit in zip(outer_bits, inner_bits):
                    if outer_bit != "const":
                        nets.join(inner + inner_bit, prefix + outer_bit)
            walk(child, inner)

    walk(modules[top], "")
    loads = {}
    for index, (cell, name, pins) in enumerate(cells):
        for pin, bits in pins.items():
            if bits and bits[0] != "const" and pin not in OUTPUT_PINS:
                loads.setdefault(nets.find(bits[0]), []).append((index, pin))
    return nets, cells, loads


def next_stops(net, nets, cells, loads, scan_outs):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outs:
            found.append(("port", scan_outs[net], inversions))
        for index, pin in loads.get(net, []):
            cell, _, pins = cells[index]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", index, inversions))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in pins:
                pending.append((nets.find(pins["Y"][0]), inversions + bool(INVERTER.match(cell))))
    return found


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--chains", type=int, required=True)
    arguments.add_argument("--include", required=True)
    arguments.add_argument("netlists", nargs="+")
    options = arguments.parse_args()

    modules = parse(options.netlists)
    if options.top not in modules:
        sys.exit(f"module {options.top} not found in {' '.join(options.netlists)}")
    nets, cells, loads = flatten(modules, options.top)

    scan_outs = {}
    for chain in range(options.chains):
        scan_outs[nets.find(f"scan_out[{chain}]")] = chain

    flops = sum(1 for cell, _, _ in cells if SCAN_FLOP.match(cell))
    plain = sum(1 for cell, _, _ in cells if PLAIN_FLOP.match(cell))
    visited = set()
    lengths, inversions, traced = [], [], []
    for chain in range(options.chains):
        net = nets.find(f"scan_in[{chain}]")
        length, flips, status = 0, 0, "broken"
        while True:
            stops = next_stops(net, nets, cells, loads, scan_outs)
            if len(stops) != 1:
                print(f"chain {chain}: {len(stops)} successors after {length} flops")
                break
            kind, target, step = stops[0]
            flips += step
            if kind == "port":
                status = "ok" if target == chain else "broken"
                if target != chain:
                    print(f"chain {chain}: ends on scan_out[{target}]")
                break
            if target in visited:
                print(f"chain {chain}: flop {cells[target][1]} reached twice")
                break
            visited.add(target)
            length += 1
            flips += 1
            net = nets.find(cells[target][2]["QN"][0])
        lengths.append(length)
        inversions.append(flips)
        traced.append(status == "ok")
        print(f"chain {chain}: {length} flops, {flips} inversions, {status}")

    print(f"scan flops: {flops}, on chains: {len(visited)}, registers without scan: {plain}")
    with open(options.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {options.chains};\n")
        handle.write(f"localparam int FLOPS = {flops};\n")
        handle.write(f"localparam int CHAINED = {len(visited)};\n")
        handle.write(f"localparam int PLAIN = {plain};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        handle.write("localparam bit INVERT [CHAINS] = '{%s};\n" % ", ".join(str(flips % 2) for flips in inversions))
        handle.write("localparam bit TRACED [CHAINS] = '{%s};\n" % ", ".join(str(int(ok)) for ok in traced))


if __name__ == "__main__":
    main()
