#!/usr/bin/env python3
import argparse
import re
import sys

NAME = "check_vt"
LIMIT = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def finish(verdict):
    print(verdict)
    sys.exit(0 if verdict.startswith("PASS") else 1)


# masters of the placed components of a DEF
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
        if re.search(r"\+\s*(PLACED|FIXED|COVER)\b", statement):
            masters.append(fields[2])
    if len(statements) != int(section.group(1)):
        finish(f"FAIL {NAME}: {path} declares {section.group(1)} components and holds {len(statements)}")
    return masters


# cells of each flavour, without taps, fill and decap
def flavours(masters):
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for master in masters:
        match = FLAVOUR.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    return counts


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else None


parser = argparse.ArgumentParser()
parser.add_argument("--pipe-def", required=True)
parser.add_argument("--top-def", required=True)
arguments = parser.parse_args()

pipe = flavours(placed_masters(arguments.pipe_def))
top_masters = placed_masters(arguments.top_def)
top = flavours(top_masters)
copies = top_masters.count("eic_pipe")
if copies == 0:
    finish(f"FAIL {NAME}: no eic_pipe in {arguments.top_def}")
block = {flavour: copies * pipe[flavour] + top[flavour] for flavour in pipe}

print(f"{NAME}: SLVT share of standard cells, taps, fill and decap left out, limit {LIMIT:.0f}%")
failures = []
for level, counts in (("eic_pipe", pipe), ("eic_top own", top), (f"block ({copies} partitions)", block)):
    slvt = share(counts)
    if slvt is None:
        failures.append(f"{level} has no standard cells")
        continue
    print(f"{level}: {sum(counts.values())} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, "
          f"SRAM {counts['SRAM']}, SLVT {slvt:.1f}%")
    if slvt > LIMIT:
        failures.append(f"{level} has {slvt:.1f}% SLVT")

if failures:
    finish(f"FAIL {NAME}: " + "; ".join(failures))
finish(f"PASS {NAME}")
