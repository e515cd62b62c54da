#!/usr/bin/env python3
"""Print the top's IR-drop feed points as a [power] table for the sign-off configuration.

usage: bump_sources.py DEF

Each rail's bumps lie on a square grid of BUMP_PITCH, the VSS grid shifted by half a pitch in
x and y, both centred on the die. Every M9 strap of a bump's rail that passes under the bump's
pad gets points at the pad's centre row and at its upper and lower quarter rows.
"""
import re
import sys

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
LAYER = "M9"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width, height = (int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    straps = {}
    for net in ("VDD", "VSS"):
        block = re.search(r"- %s \+ NET %s .*?FIXED \( (-?\d+) (-?\d+) \)" % (net, net), pins, re.S)
        if not block:
            sys.exit("bump_sources: no %s pin in %s" % (net, path))
        origin_x, origin_y = int(block.group(1)), int(block.group(2))
        shapes = re.findall(r"LAYER %s \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % LAYER, block.group(0))
        if not shapes:
            sys.exit("bump_sources: no %s shape on the %s pin" % (LAYER, net))
        straps[net] = [((origin_x + int(x1)) / units, (origin_y + int(y1)) / units,
                        (origin_x + int(x2)) / units, (origin_y + int(y2)) / units)
                       for x1, y1, x2, y2 in shapes]
    return width, height, straps


def bump_centres(width, height, shift):
    def axis(length):
        count = int(length // BUMP_PITCH) + 1
        first = (length - (count - 1) * BUMP_PITCH) / 2 + shift
        return [first + i * BUMP_PITCH for i in range(count) if 0 < first + i * BUMP_PITCH < length]
    return [(x, y) for x in axis(width) for y in axis(height)]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    width, height, straps = read_def(sys.argv[1])
    print("# feed points, from flow/bump_sources.py on the top's final DEF")
    print("[power.sources]")
    for net, shift in (("VDD", 0.0), ("VSS", BUMP_PITCH / 2)):
        points = []
        bumps = bump_centres(width, height, shift)
        for bump_x, bump_y in bumps:
            for x1, y1, x2, y2 in straps[net]:
                centre = (x1 + x2) / 2
                if abs(centre - bump_x) > PAD_SIZE / 2:
                    continue
                for row in (-PAD_SIZE / 4, 0.0, PAD_SIZE / 4):
                    y = bump_y + row
                    if y1 <= y <= y2:
                        points.append((centre, y))
        if not points:
            sys.exit("bump_sources: no %s strap under any bump" % net)
        sys.stderr.write("%s: %d bumps, %d points\n" % (net, len(bumps), len(points)))
        entries = ", ".join('["%s", %.3f, %.3f]' % (LAYER, x, y) for x, y in points)
        print("%s = [%s]" % (net, entries))


main()
