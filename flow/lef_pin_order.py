#!/usr/bin/env python3
"""Puts the PIN blocks of an abstract in the order of a reference abstract, as the release's LEF has
them. A database read from DEF holds its ports in the DEF's order, supply pins first, so the abstract of
a changed layout would otherwise list the same pins in another order."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--lef", required=True)
arguments = parser.parse_args()

pin = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S)
order = [match.group(1) for match in pin.finditer(open(arguments.reference).read())]
text = open(arguments.lef).read()
blocks = {match.group(1): match.group(0) for match in pin.finditer(text)}
if sorted(blocks) != sorted(order):
    sys.exit(f"lef pin order: {arguments.lef} and {arguments.reference} have different pins")
spans = [match.span() for match in pin.finditer(text)]
start, end = spans[0][0], spans[-1][1]
if text[start:end] != "".join(text[a:b] for a, b in spans):
    sys.exit(f"lef pin order: the PIN blocks of {arguments.lef} are not contiguous")
open(arguments.lef, "w").write(text[:start] + "".join(blocks[name] for name in order) + text[end:])
print(f"lef pin order: {len(order)} pins of {arguments.lef} in the order of {arguments.reference}")
