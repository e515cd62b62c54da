#!/usr/bin/env python3
"""Finds nets of a routed netlist by their logic function, for the edits of a metal-only change.

Every register, memory and partition output and every port takes random values over a few thousand
vectors at once, the netlist's gates are evaluated from their Liberty functions, and a net matches a
signal where it equals the signal (or its complement) on every vector. A signal is given as the
difference that a register's value makes to the next state of another register, so the search needs
no name of a gate.
"""
import argparse
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"find: FAIL {message}")
    sys.exit(1)


def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            start = cell.end()
            depth = 1
            position = start
            while depth > 0 and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                sequential.add(name)
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():body.find("pin", pin.end() + 1) if body.find("pin", pin.end() + 1) > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            functions[name] = outputs
    return functions, sequential


def compile_function(text):
    if text.strip() in ("0", "1"):
        return compile("MASK" if text.strip() == "1" else "0", text, "eval")
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


def read_netlist(path):
    text = open(path).read()
    body = text[text.find(";", text.find("module ")) + 1:]
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$.\[\]]+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout"):
            continue
        connections = dict(re.findall(r"\.([A-Za-z0-9_\[\]]+)\s*\(\s*([^()]*?)\s*\)", pins))
        instances.append((master, name.lstrip("\\").strip(), connections))
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z0-9_]+)\s*;", body, re.M):
        kind, bus, name = match.groups()
        if kind != "input":
            continue
        if bus:
            high, low = (int(value) for value in bus.strip()[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")
        else:
            ports.add(name)
    return instances, ports


class Netlist:
    def __init__(self, instances, ports, functions, sequential):
        self.instances = instances
        self.sources = {}
        self.gates = []
        self.registers = {}
        driver = {}
        for master, name, connections in instances:
            outputs = functions.get(master)
            if outputs is None or master in sequential or not outputs:
                for pin, net in connections.items():
                    if pin in ("QN", "Q") or (outputs is None and pin not in ("CLK",)):
                        self.sources.setdefault(net, name)
                if master in sequential:
                    self.registers[name] = connections
                continue
            for pin, function in outputs.items():
                if pin in connections:
                    driver[connections[pin]] = (name, master, pin, compile_function(function), connections)
        for port in ports:
            self.sources.setdefault(port, port)
        # partition and memory inputs are loads only; their outputs are among the sources
        order = []
        state = {}
        for net in driver:
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current not in driver or state.get(current) == 2:
                    continue
                if expanded:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current) == 1:
                    continue
                state[current] = 1
                stack.append((current, True))
                _, _, pin, _, connections = driver[current]
                for input_pin, input_net in connections.items():
                    if input_pin != pin and input_net in driver and state.get(input_net) != 2:
                        stack.append((input_net, False))
        self.driver = driver
        self.order = order

    def evaluate(self, values):
        values = dict(values)
        for net in self.order:
            name, master, pin, code, connections = self.driver[net]
            local = {}
            for input_pin, input_net in connections.items():
                if input_pin == pin:
                    continue
                if input_net in ("1'b0",):
                    local[input_pin] = 0
                elif input_net in ("1'b1",):
                    local[input_pin] = MASK
                else:
                    local[input_pin] = values.get(input_net, 0)
            values[net] = eval(code, {"MASK": MASK}, {"v": local}) & MASK
        return values


def database_name(name):
    """The database's form of a netlist name: escaped identifiers lose the backslash and keep their
    brackets escaped."""
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--signal", action="append", default=[], required=True,
                        help="name:kind:target:toggled[:zero,...]: the difference that register 'toggled' makes to "
                             "the next state of register 'target', with the registers listed last held at 0; kind "
                             "'select' takes that difference, 'term' its AND with the toggled register")
    parser.add_argument("--set", action="append", default=[], help="register:value held in every vector")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.liberty)
    instances, ports = read_netlist(arguments.netlist)
    netlist = Netlist(instances, ports, functions, sequential)
    print(f"find: {len(instances)} instances, {len(netlist.registers)} registers, {len(netlist.order)} gate outputs")

    def register(pattern):
        found = [name for name in netlist.registers if re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail(f"{len(found)} registers match {pattern}")
        return found[0]

    generator = random.Random(arguments.seed)
    base = {net: generator.getrandbits(WIDTH) for net in netlist.sources}
    # a register's stored value drives QN inverted
    stored = {name: generator.getrandbits(WIDTH) for name in netlist.registers}

    # A second set of vectors holds the registers named by --set, so that rare signals (a decode of many
    # bits) take both values; a net must match on both sets.
    biased = dict(stored)
    for entry in arguments.set:
        pattern, value = entry.rsplit(":", 1)
        found = [name for name in netlist.registers if re.fullmatch(pattern, name)]
        if not found:
            fail(f"no register matches {pattern}")
        for name in found:
            biased[name] = MASK if value == "1" else 0

    def values_for(state):
        values = dict(base)
        for name, value in state.items():
            net = netlist.registers[name].get("QN")
            if net is not None:
                values[net] = ~value & MASK
        return values

    plain = netlist.evaluate(values_for(stored))
    held = netlist.evaluate(values_for(biased))
    lines = []
    for entry in arguments.signal:
        fields = entry.split(":")
        name, kind, target, toggled = fields[:4]
        if kind not in ("select", "term"):
            fail(f"{name}: unknown kind {kind}")
        zero = [register(pattern) for pattern in fields[4].split(",")] if len(fields) > 4 and fields[4] else []
        target = register(target)
        toggled = register(toggled)
        next_net = netlist.registers[target]["D"]
        signals = []
        for vectors in (stored, biased):
            state = dict(vectors)
            for other in zero:
                state[other] = 0
            high = netlist.evaluate(values_for({**state, toggled: MASK}))
            low = netlist.evaluate(values_for({**state, toggled: 0}))
            signal = high[next_net] ^ low[next_net]
            if kind == "term":
                signal &= vectors[toggled]
            signals.append(signal)
        if all(signal in (0, MASK) for signal in signals):
            fail(f"{name} is constant on every vector")
        matches = []
        for net, value in plain.items():
            if net in netlist.sources and net not in netlist.driver:
                continue
            if value == signals[0] and held[net] == signals[1]:
                matches.append((net, 0))
            elif value == ~signals[0] & MASK and held[net] == ~signals[1] & MASK:
                matches.append((net, 1))
        if not matches:
            fail(f"no net carries {name}")
        ones = [bin(signal).count("1") for signal in signals]
        print(f"find: {name} is 1 on {ones[0]} and {ones[1]} of {WIDTH} vectors, carried by "
              + ", ".join(f"{net}{' (inverted)' if inverted else ''} from {netlist.driver[net][1] if net in netlist.driver else 'a source'}"
                          for net, inverted in matches))
        for net, inverted in matches:
            driver = netlist.driver.get(net)
            lines.append(f"{name} {{{database_name(net)}}} {inverted} {{{database_name(driver[0]) if driver else ''}}} "
                         f"{driver[1] if driver else 'source'}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


main()
