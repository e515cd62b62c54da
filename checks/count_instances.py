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


def finish(verdict):
    print(verdict)
    sys.exit(0 if verdict.startswith("PASS") else 1)


# (name, master) of the placed components of a DEF; a spare cell must be fixed
def placed_masters(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        finish(f"FAIL {NAME}: cannot read {path}: {error.strerror}")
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
    return masters


# standard cells and memories, taps, fill and decap left out
def count(components):
    cells = sum(1 for _, m in components if CELL.search(m) and not PHYSICAL.match(m))
    macros = sum(1 for _, m in components if not CELL.search(m) and m != "eic_pipe")
    return cells, macros


# spare cells by kind, counted among the standard cells too
def spares(components):
    return collections.Counter(CELL.sub("", m) for name, m in components if name.startswith(SPARE))


parser = argparse.ArgumentParser()
parser.add_argument("--pipe-def", required=True)
parser.add_argument("--top-def", required=True)
arguments = parser.parse_args()

pipe_components = placed_masters(arguments.pipe_def)
pipe_cells, pipe_macros = count(pipe_components)
pipe_spares = spares(pipe_components)
top_components = placed_masters(arguments.top_def)
top_cells, top_macros = count(top_components)
top_spares = spares(top_components)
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
print(f"note: the design is {size} the plan's estimate. The count is reported, not bounded, because that figure "
      f"was an estimate and no logic is added or taken out to reach a size.")
print(f"memories: {macros}, required {MACROS}")

if copies != 4:
    finish(f"FAIL {NAME}: {copies} partitions placed at the top, not 4")
if macros != MACROS:
    finish(f"FAIL {NAME}: {macros} memories, not {MACROS}")
finish(f"PASS {NAME}")
