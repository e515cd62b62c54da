#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REPAIR_KINDS = ("rebuffer", "load_slew", "max_length", "split", "wire")
STEADY_LIMIT = 0.01


class InputError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path) as handle:
        return handle.read().split("\n")


# power table
def read_power(path):
    lines = read_lines(path)
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if lines[0] != header:
        raise InputError(f"{path}:1: unexpected header")
    if lines[-1] != "":
        raise InputError(f"{path}:{len(lines)}: last line has no line end (truncated?)")
    rows = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise InputError(f"{path}:{number}: total is not the sum of its parts")
        if fields[0] in rows:
            raise InputError(f"{path}:{number}: {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    return rows


# toggle rates, from the bench's window
def read_activity(path):
    lines = read_lines(path)
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    rates, duties = {}, {}
    trailer = False
    for number, line in enumerate(lines, start=1):
        if trailer or line == "":
            continue
        match = pattern.match(line)
        if match:
            try:
                name = match.group(1).replace("\\", "")
                rates[name] = float(match.group(2))
                duties[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed rate: {line[:80]!r}")
        elif line.startswith("foreach {objects setter}"):
            trailer = True
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]!r}")
    if not trailer:
        raise InputError(f"{path}: the loop that applies the rates is missing (truncated?)")
    return rates, duties


# flat netlist of one module
def read_netlist(path):
    text = "\n".join(read_lines(path))
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
    cells, pins, input_ports = {}, {}, set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            continue
        if keyword in ("wire", "output", "inout"):
            continue
        if keyword == "input":
            match = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$", statement)
            if not match:
                raise InputError(f"{path}: unparsed port: {statement[:80]!r}")
            name = match.group(3).lstrip("\\")
            if match.group(1) is None:
                input_ports.add(name)
            else:
                low, high = sorted((int(match.group(1)), int(match.group(2))))
                input_ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            continue
        match = instance.match(statement)
        if not match:
            raise InputError(f"{path}: unparsed statement: {statement[:80]!r}")
        name = match.group(2).lstrip("\\")
        body = match.group(3)
        found = connection.findall(body)
        if len(found) != len(re.findall(r"\.\w+\s*\(", body)):
            raise InputError(f"{path}: unparsed connections of {name}")
        connections = {}
        for pin, net in found:
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net.lstrip("\\")
        cells[name] = match.group(1)
        pins[name] = connections
    return cells, pins, input_ports


# hold cells by class, with each class's label as the hold-cell check prints it
def read_hold_classes(path):
    lines = read_lines(path)
    if lines[0] != "instance\tclass\tstart\tend\tslack_ps\tlabel":
        raise InputError(f"{path}:1: unexpected header")
    classes, labels = {}, {}
    for number, line in enumerate(lines[1:], start=2):
        if line == "":
            continue
        fields = line.split("\t")
        if len(fields) != 6 or not re.fullmatch(r"[a-z_]+", fields[1]) or not fields[5] \
                or labels.setdefault(fields[1], fields[5]) != fields[5]:
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]!r}")
        classes[fields[0]] = fields[1]
    return classes, labels


def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    try:
        return sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"))
    except KeyError as missing:
        raise InputError(f"{path}: no {missing} in its figures")


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top level)"


def group_of(name):
    return re.sub(r"\$_.*$", "", re.sub(r"\[\d+\]", "", name))


def prefix_of(name):
    return re.match(r"[A-Za-z_]*", name).group(0).rstrip("_")


def fit_line(points):
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    sxx = sum((x - mean_x) ** 2 for x, _ in points)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in points)
    syy = sum((y - mean_y) ** 2 for _, y in points)
    slope = sxy / sxx if sxx > 0 else 0.0
    intercept = mean_y - slope * mean_x
    r2 = sxy * sxy / (sxx * syy) if sxx > 0 and syy > 0 else 0.0
    return intercept, slope, r2


def table(rows, header, formats):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *[
        [format_cell(value, style) for value, style in zip(row, formats)] for row in rows])]
    lines = ["  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(header, widths)))]
    for row in rows:
        cells = [format_cell(value, style) for value, style in zip(row, formats)]
        lines.append("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                               for index, (cell, width) in enumerate(zip(cells, widths))))
    return "\n".join(lines)


def format_cell(value, style):
    if style == "s":
        return str(value)
    if style == "d":
        return f"{value:d}"
    return format(value, style)


def main():
    parser = argparse.ArgumentParser(description="power of one level's sign-off run by unit, cause, register group and repair tree")
    parser.add_argument("run", help="sign-off run folder (holds power/, activity/ and report.json)")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--hold-classes", help="hold cells by class, one per line, from hold_classes.tcl")
    parser.add_argument("--groups", type=int, default=0, help="register groups to list, 0 for all")
    parser.add_argument("--roots", type=int, default=40, help="repair-tree roots to list")
    args = parser.parse_args()

    try:
        power = read_power(os.path.join(args.run, "power", "instances.tsv"))
        rates, duties = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
        cells, pins, input_ports = read_netlist(args.netlist)
        reported = read_report(os.path.join(args.run, "report.json"))
        hold_classes, hold_labels = read_hold_classes(args.hold_classes) if args.hold_classes else (None, {})
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    # The power table comes from the sign-off's database and the netlist from the build. Both must list
    # the same cells, but for fill and tap cells, which the netlist leaves out.
    missing = sorted(set(cells) - set(power))
    extra = sorted(name for name in set(power) - set(cells) if not PHYSICAL_CELL.match(power[name][0]))
    if missing or extra:
        print(f"power_breakdown: {len(missing)} netlist cells have no power row ({', '.join(missing[:3])}) and "
              f"{len(extra)} rows no netlist cell ({', '.join(extra[:3])})", file=sys.stderr)
        return 1
    for name, (cell, *_rest) in power.items():
        if name in cells and cells[name] != cell:
            print(f"power_breakdown: {name} is {cell} in the power table but {cells[name]} in the netlist", file=sys.stderr)
            return 1

    # drivers of each net
    driver = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if STD_CELL.search(cells[name]) and pin in OUTPUT_PINS:
                driver[net] = (name, pin)
    macro_nets = {}
    for name, connections in pins.items():
        if not STD_CELL.search(cells[name]):
            for pin, net in connections.items():
                macro_nets.setdefault(net, (name, pin))

    def source_of(net, stop):
        seen = 0
        while seen < 256:
            if net in input_ports:
                return ("port", net)
            if net not in driver:
                if net in macro_nets:
                    return ("macro", macro_nets[net][0])
                return ("none", net)
            name, _pin = driver[net]
            if stop(name):
                return ("cell", name)
            inputs = pins[name]
            net = inputs.get("A", inputs.get("CLK"))
            if net is None:
                return ("cell", name)
            seen += 1
        return ("none", net)

    # registers and their clocks
    port_rates = {name: rate for name, rate in rates.items() if name in input_ports}
    registers = {}
    gates = {}
    for name, (cell, internal, switching, leakage) in power.items():
        if not REGISTER_CELL.match(cell) or name.startswith("spare_"):
            continue
        output = "QN" if "QN" in pins[name] else "Q"
        clock_rate = rates.get(f"{name}.CLK")
        data_rate = rates.get(f"{name}.{output}")
        if clock_rate is None or data_rate is None:
            print(f"power_breakdown: no toggle rate for the clock or output of {name}", file=sys.stderr)
            return 1
        kind, root = source_of(pins[name].get("CLK", ""), lambda cell_name: cells[cell_name].startswith("ICG"))
        if kind == "port":
            domain = root
            clock = f"{root} tree (free-running)"
        elif kind == "cell":
            domain = source_of(pins[root].get("CLK", ""), lambda cell_name: False)[1]
            clock = f"{domain} behind {root}"
            gates[root] = domain
        else:
            domain, clock = None, f"undriven ({root})"
        cycles = port_rates.get(domain, clock_rate) / 2
        registers[name] = {
            "cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
            "clock_rate": clock_rate, "cycles": cycles,
            "toggles": data_rate / cycles if cycles > 0 else 0.0, "clock": clock,
        }

    # The clock-pin part of a register is the intercept of its cell's fit of internal energy a cycle
    # against Q toggles a cycle. A cell with fewer than 30 clocked registers takes the fit over all
    # registers of the level, because a few flops that barely toggle give a slope of any sign.
    def energy_points(cell):
        return [(register["toggles"], register["internal"] / (register["clock_rate"] / 2))
                for register in registers.values()
                if cell in (None, register["cell"]) and register["clock_rate"] > 0]

    pooled = (*fit_line(energy_points(None)), len(energy_points(None)), "all registers")
    fits = {}
    for cell in sorted({register["cell"] for register in registers.values()}):
        points = energy_points(cell)
        if len(points) < 30:
            fits[cell] = (*pooled[:3], len(points), "all registers")
        else:
            fits[cell] = (*fit_line(points), len(points), "own")
        resting = [energy for toggles, energy in points if toggles == 0]
        fits[cell] += (sum(resting) / len(resting) if resting else None, len(resting))
    for register in registers.values():
        energy = fits[register["cell"]][0]
        register["clock_part"] = energy * register["clock_rate"] / 2
        register["data_part"] = register["internal"] + register["switching"] - register["clock_part"]

    # causes
    causes = collections.OrderedDict()

    def add(key, value):
        causes[key] = causes.get(key, 0.0) + value

    macro_rows = 0.0
    hold_counts = collections.Counter()
    for name, (cell, internal, switching, leakage) in power.items():
        dynamic = internal + switching
        if not STD_CELL.search(cell):
            macro_rows += internal + switching + leakage
            continue
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
        vt = STD_CELL.search(cell).group(1)
        if name.startswith("spare_"):
            add(("h", "spare cells"), dynamic + leakage)
            continue
        add(("g", f"leakage, {vt}VT cells"), leakage)
        prefix = prefix_of(name)
        if name in registers:
            register = registers[name]
            if register["toggles"] >= STEADY_LIMIT:
                add(("a", "register clock pins, Q toggles on 1% of cycles or more"), register["clock_part"])
            else:
                add(("b", "register clock pins, Q steady (under 1% of cycles)"), register["clock_part"])
            add(("c", "register data toggles"), register["data_part"])
        elif base.startswith("ICG"):
            add(("d", "clock gates"), dynamic)
        elif prefix.startswith("clkbuf") or prefix.startswith("clkdelay"):
            add(("d", f"clock buffers ({prefix}*)"), dynamic)
        elif name.startswith("hold") or base.startswith("HB"):
            if name.startswith("hold") and hold_classes is not None and name in hold_classes:
                hold_class = hold_classes[name]
            elif hold_classes is None:
                hold_class = None
            else:
                hold_class = "unmapped"
            label = hold_labels.get(hold_class, "no class list given")
            if hold_class == "unmapped":
                label = f"HB cells named {prefix}*, not in the classifier's list"
            add(("e", f"hold cells, {label}"), dynamic)
            hold_counts[label] += 1
        elif prefix in ("input", "output"):
            add(("f", f"port buffers ({prefix}*)"), dynamic)
        elif prefix in REPAIR_KINDS:
            add(("f", f"repair buffers ({prefix}*)"), dynamic)
        elif PHYSICAL_CELL.match(base):
            add(("i", "fill and tap cells"), dynamic)
        else:
            add(("c", "combinational logic"), dynamic)

    total = sum(causes.values())
    out = []
    out.append(f"level {os.path.basename(os.path.normpath(args.run))}, power from {args.run}/power/instances.tsv (TT, full-load window)")
    out.append(f"std cells {total * 1e3:.4f} mW, memory rows left out {macro_rows * 1e3:.4f} mW (the report adds each memory's assumed figure)")
    out.append("")

    # by unit
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage) in power.items():
        if not STD_CELL.search(cell) or PHYSICAL_CELL.match(cell):
            continue
        unit = units[unit_of(name)]
        unit[0] += 1
        unit[1] += internal
        unit[2] += switching
        unit[3] += leakage
    rows = [(unit, values[0], values[1] * 1e3, values[2] * 1e3, values[3] * 1e6, sum(values[1:]) * 1e3)
            for unit, values in sorted(units.items(), key=lambda item: -sum(item[1][1:]))]
    rows.append(("total", sum(row[1] for row in rows), sum(row[2] for row in rows), sum(row[3] for row in rows),
                 sum(row[4] for row in rows), sum(row[5] for row in rows)))
    out.append("1. std cells by unit (fill and tap cells left out)")
    out.append("Gates that synthesis or the layout named without a hierarchy prefix count under (top level).")
    out.append(table(rows, ("unit", "cells", "internal mW", "switching mW", "leakage uW", "total mW"),
                     ("s", "d", ".4f", ".4f", ".3f", ".4f")))
    out.append("")

    # register split
    out.append("2. std cells by cause")
    out.append("Each register's clock-pin part is the intercept of a straight-line fit of its internal energy a clock")
    out.append("cycle against its Q toggles a cycle, over every clocked register of the same cell at this level, times")
    out.append("its own clock-pin rate. Its switching power and the internal power above that part count as data toggles.")
    rows = [(cell, fit[3], fit[4], fit[0] * 1e15, fit[1] * 1e15, fit[2],
             "-" if fit[5] is None else f"{fit[5] * 1e15:.3f} ({fit[6]})") for cell, fit in fits.items()]
    rows.append(("all registers", pooled[3], "-", pooled[0] * 1e15, pooled[1] * 1e15, pooled[2], "-"))
    out.append(table(rows, ("register cell", "clocked", "fit over", "fJ/cycle at rest", "fJ/Q toggle", "R2",
                            "mean fJ/cycle of Q-steady registers"),
                     ("s", "d", "s", ".3f", ".3f", ".3f", "s")))
    steady = sum(1 for register in registers.values() if register["toggles"] < STEADY_LIMIT)
    out.append(f"registers: {len(registers)}, of which {steady} toggle Q on fewer than {STEADY_LIMIT:.0%} of cycles")
    out.append("")
    order = "abcdefghi"
    rows = []
    for key in sorted(causes, key=lambda key: (order.index(key[0]), -causes[key])):
        rows.append((f"({key[0]}) {key[1]}", causes[key] * 1e3, causes[key] / total * 100))
    rows.append(("total", total * 1e3, 100.0))
    out.append(table(rows, ("cause", "mW", "%"), ("s", ".4f", ".2f")))
    if hold_counts:
        out.append("hold cells: " + ", ".join(f"{label} {count}" for label, count in hold_counts.most_common()))
    difference = (total * 1e3 - reported) / reported
    verdict = "PASS" if abs(difference) <= 0.001 else "FAIL"
    out.append(f"{verdict}: causes sum to {total * 1e3:.4f} mW against the report's std cells {reported:.4f} mW "
               f"(clock, sequential and combinational), {difference * 100:+.4f}%")
    out.append("")

    # register groups
    groups = collections.defaultdict(list)
    for name, register in registers.items():
        groups[group_of(name)].append(register)
    rows = []
    for group, members in groups.items():
        clocks = collections.Counter(member["clock"] for member in members)
        clock = ", ".join(f"{label} ({count})" if len(clocks) > 1 else label for label, count in clocks.most_common())
        rows.append((group, len(members), sum(member["toggles"] for member in members) / len(members),
                     sum(member["clock_part"] for member in members) * 1e3,
                     sum(member["data_part"] for member in members) * 1e3,
                     sum(member["internal"] + member["switching"] + member["leakage"] for member in members) * 1e3, clock))
    rows.sort(key=lambda row: -row[5])
    if args.groups:
        rows = rows[:args.groups]
    out.append("3. registers by group (bit indices removed)")
    gate_rows = []
    for gate, domain in sorted(gates.items()):
        behind = sum(1 for register in registers.values() if register["clock"].endswith(f"behind {gate}"))
        enable = duties.get(f"{gate}.ENA")
        gate_rows.append((gate, domain, behind, "-" if enable is None else f"{enable[1]:.5f}",
                          "-" if enable is None else f"{enable[0] / (port_rates.get(domain, 0) / 2 or 1):.5f}",
                          (power[gate][1] + power[gate][2]) * 1e3))
    if gate_rows:
        out.append(table(gate_rows, ("clock gate", "clock", "registers", "enable duty", "enable toggles/cycle", "gate mW"),
                         ("s", "s", "d", "s", "s", ".4f")))
        out.append("")
    out.append(table(rows, ("group", "bits", "Q toggles/cycle", "clock pin mW", "data mW", "total mW (with leakage)", "clock"),
                     ("s", "d", ".3f", ".4f", ".4f", ".4f", "s")))
    out.append("")

    # repair trees
    trees = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for name, (cell, internal, switching, leakage) in power.items():
        prefix = prefix_of(name)
        if prefix not in REPAIR_KINDS:
            continue
        kind, root = source_of(pins[name].get("A", ""), lambda cell_name: not BUFFER_CELL.match(cells[cell_name]))
        if kind == "cell" and root in registers:
            label = f"register {group_of(root)}"
        elif kind == "cell":
            label = "logic gate " + re.sub(r"_ASAP7_75t_.*", "", cells[root])
        elif kind == "port":
            label = "port " + re.sub(r"\[\d+\]", "", root)
        elif kind == "macro":
            label = f"{cells[root]} {root}"
        else:
            label = "undriven"
        tree = trees[label]
        tree[0] += 1
        tree[1] += internal + switching + leakage
        tree[2][prefix] += 1
    rows = [(label, values[0], values[1] * 1e3, " ".join(f"{kind} {count}" for kind, count in values[2].most_common()))
            for label, values in sorted(trees.items(), key=lambda item: -item[1][1])]
    shown = rows[:args.roots]
    rest = rows[args.roots:]
    if rest:
        shown.append((f"{len(rest)} other roots", sum(row[1] for row in rest), sum(row[2] for row in rest), ""))
    shown.append(("total", sum(row[1] for row in rows), sum(row[2] for row in rows), ""))
    out.append("4. repair buffers by the root driver of their tree (through buffers and inverters)")
    out.append(table(shown, ("root", "buffers", "mW", "kinds"), ("s", "d", ".4f", "s")))

    print("\n".join(out))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
