#!/usr/bin/env python3
import argparse
import collections
import re
import sys

NAME = "count_instances"
PLANNED_INSTANCES = 110000
MACROS = 29
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
SPARE = "spare_"
CLUSTER_CELL = re.compile(r"^(spare_c\d+)_[a-z0-9]+$")


def finish(verdict):
    print(verdict)
    sys.exit(0 if verdict.startswith("PASS") else 1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        finish(f"FAIL {NAME}: cannot read {path}: {error.strerror}")


# {master: {pin: (direction, use)}} of the cells in LEF files
def lef_pins(paths):
    pins = {}
    for path in paths:
        master = pin = None
        for line in read_text(path).splitlines():
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) > 1:
                master = fields[1]
                pins[master] = {}
            elif fields[0] == "PIN" and master and len(fields) > 1:
                pin = fields[1]
                pins[master][pin] = ["INPUT", "SIGNAL"]
            elif fields[0] in ("DIRECTION", "USE") and pin and len(fields) > 1:
                pins[master][pin][0 if fields[0] == "DIRECTION" else 1] = fields[1]
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == master:
                    master = None
    return pins


# (name, master) of the placed components of a DEF, and the DEF's text; a spare cell must be fixed
def placed_masters(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        finish(f"FAIL {NAME}: no COMPONENTS section in {path}")
    masters = []
    statements = [s for s in section.group(2).split(";") if s.strip()]
    for statement in statements:
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            finish(f"FAIL {NAME}: cannot read the component '{statement.strip()[:60]}' in {path}")
        status = re.search(r"\+\s*(PLACED|FIXED|COVER)\b", statement)
        if fields[1].startswith(SPARE) and (not status or status.group(1) != "FIXED"):
            finish(f"FAIL {NAME}: the spare cell {fields[1]} in {path} is not fixed")
        if status:
            masters.append((fields[1], fields[2]))
    if len(statements) != int(section.group(1)):
        finish(f"FAIL {NAME}: {path} declares {section.group(1)} components and holds {len(statements)}")
    return masters, text


# {instance: {pin: net}} of the spare cells, and the pins on each tie net, from the DEF's nets
def spare_connections(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        finish(f"FAIL {NAME}: no NETS section in {path}")
    nets = text[text.index(";", start) + 1:end]
    statements = set()
    for match in re.finditer(SPARE, nets):
        statements.add((nets.rfind(";", 0, match.start()) + 1, nets.find(";", match.start())))
    pins = collections.defaultdict(dict)
    tie_pins = {}
    for start, end in sorted(statements):
        statement = nets[start:end]
        head = statement.split(" + ", 1)[0]
        fields = head.split()
        if len(fields) < 2 or fields[0] != "-":
            finish(f"FAIL {NAME}: cannot read the net '{statement.strip()[:60]}' in {path}")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for inst, pin in connections:
            if inst.startswith(SPARE):
                pins[inst][pin] = fields[1]
        if fields[1].startswith(SPARE):
            tie_pins[fields[1]] = connections
    return pins, tie_pins


def and_list(names):
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


# Spares by use: a spare is used once any of its inputs has left its cluster's tie net or its output is
# connected. The tie cell drives that net from the start, so it counts as used only when the net reaches
# a pin outside its cluster or it drives another net. A used flop must be clocked, enabled and stitched
# like any other.
def spare_census(components, text, path, lef):
    pins, tie_pins = spare_connections(text, path)
    unused = collections.Counter()
    used = collections.Counter()
    faults = []
    for name, master in components:
        match = CLUSTER_CELL.match(name)
        if not match:
            continue
        cluster = match.group(1)
        tie = cluster + "_low"
        if master not in lef:
            finish(f"FAIL {NAME}: no LEF gives the pins of {master}, the cell of the spare {name} in {path}")
        outside = any(inst == "PIN" or not inst.startswith(cluster + "_") for inst, _ in tie_pins.get(tie, []))
        in_use = False
        for pin, (direction, use) in lef[master].items():
            net = pins[name].get(pin, "")
            if use in ("POWER", "GROUND"):
                continue
            if direction == "INPUT" and net != tie:
                in_use = True
            if direction == "OUTPUT" and net and (net != tie or outside):
                in_use = True
        kind = CELL.sub("", master)
        if not in_use:
            unused[kind] += 1
            continue
        used[kind] += 1
        if not any(direction == "INPUT" and use == "CLOCK" for direction, use in lef[master].values()):
            continue
        tied = [pin for pin in ("CLK", "SE", "SI") if pin in lef[master] and pins[name].get(pin) == tie]
        open_pins = [pin for pin in ("CLK", "SE", "SI") if pin in lef[master] and pin not in pins[name]]
        parts = ([f"{and_list(tied)} on its tie net {tie}"] if tied else []) + \
            ([f"{and_list(open_pins)} open"] if open_pins else [])
        if parts:
            faults.append(f"used spare flop {name} has {' and '.join(parts)} in {path}")
    return unused, used, faults


# standard cells and memories, taps, fill and decap left out
def count(components):
    cells = sum(1 for _, m in components if CELL.search(m) and not PHYSICAL.match(m))
    macros = sum(1 for _, m in components if not CELL.search(m) and m != "eic_pipe")
    return cells, macros


parser = argparse.ArgumentParser()
parser.add_argument("--pipe-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the pins of the spare cells")
arguments = parser.parse_args()

# Unused spares are counted among the standard cells and stated apart, by kind. Used ones count as logic.
pipe_components, pipe_text = placed_masters(arguments.pipe_def)
top_components, top_text = placed_masters(arguments.top_def)
lef = lef_pins(arguments.lef)
pipe_cells, pipe_macros = count(pipe_components)
pipe_spares, pipe_used, pipe_faults = spare_census(pipe_components, pipe_text, arguments.pipe_def, lef)
top_cells, top_macros = count(top_components)
top_spares, top_used, top_faults = spare_census(top_components, top_text, arguments.top_def, lef)
copies = sum(1 for _, m in top_components if m == "eic_pipe")
cells = copies * pipe_cells + top_cells
macros = copies * pipe_macros + top_macros
instances = cells + macros
spare_cells = copies * sum(pipe_spares.values()) + sum(top_spares.values())

print(f"eic_pipe: {pipe_cells} standard cells ({sum(pipe_spares.values())} spares) and {pipe_macros} memories, "
      f"placed {copies} times")
print(f"eic_top: {top_cells} standard cells ({sum(top_spares.values())} spares) and {top_macros} memories of its own")
ratio = instances / PLANNED_INSTANCES
size = "far smaller than" if ratio < 0.8 else "smaller than" if ratio < 1.0 else "larger than"
print(f"all levels: {instances} placed instances ({cells} standard cells, {spare_cells} of them spares, "
      f"{macros} memories), {100.0 * ratio:.0f}% of the plan's estimate of about {PLANNED_INSTANCES}")
for level, kinds in (("eic_pipe", pipe_spares), ("eic_top", top_spares)):
    print(f"spares of {level}: " + (", ".join(f"{n} {kind}" for kind, n in sorted(kinds.items())) or "none"))
for level, kinds in (("eic_pipe", pipe_used), ("eic_top", top_used)):
    print(f"used spares of {level}, counted as logic: "
          + (", ".join(f"{n} {kind}" for kind, n in sorted(kinds.items())) or "none"))
print(f"note: the design is {size} the plan's estimate. The count is reported, not bounded, because that figure "
      f"was an estimate and no logic is added or taken out to reach a size.")
print(f"memories: {macros}, required {MACROS}")

faults = pipe_faults + top_faults
for fault in faults:
    print(f"spare fault: {fault}")
if faults:
    more = f" ({len(faults) - 1} more used spare flops alike)" if len(faults) > 1 else ""
    finish(f"FAIL {NAME}: {faults[0]}{more}")
if copies != 4:
    finish(f"FAIL {NAME}: {copies} partitions placed at the top, not 4")
if macros != MACROS:
    finish(f"FAIL {NAME}: {macros} memories, not {MACROS}")
finish(f"PASS {NAME}")
