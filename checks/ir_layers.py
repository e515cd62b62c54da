#!/usr/bin/env python3
import argparse
import bisect
import collections
import csv
import heapq
import os
import pathlib
import re
import subprocess
import sys

NAME = "ir_layers"
BUCKET = 5000
TOLERANCE = 0.05
REACH = 1000


def finish(verdict):
    print(verdict)
    sys.exit(0 if verdict.startswith("PASS") else 1)


def tcl_list(text, variable):
    match = re.search(r"^set ::so::%s (.*)$" % variable, text, re.M)
    if not match:
        finish(f"FAIL {NAME}: the analysis script sets no {variable}")
    return match.group(1)


def level(lower, upper):
    return f"{lower}-{upper}"


parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
parser.add_argument("--net", action="append", required=True)
parser.add_argument("--db", help="the layout the analysis read; default: the run's layout/final.odb")
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--script", default="checks/ir_shapes.tcl")
parser.add_argument("--shapes", help="the net's shapes as ir_shapes.tcl writes them, instead of reading the layout")
parser.add_argument("--path", action="store_true", help="list every segment of the worst path")
arguments = parser.parse_args()

ir = pathlib.Path(arguments.ir)
database = pathlib.Path(arguments.db) if arguments.db else ir.parent / "layout" / "final.odb"
failed = []
if arguments.shapes and len(arguments.net) != 1:
    finish(f"FAIL {NAME}: --shapes serves one net")

for net in arguments.net:
    names = {kind: ir / f"{net}.{kind}" for kind in ("tcl", "log", "current.csv", "voltage.csv")}
    for path in list(names.values()) + [pathlib.Path(arguments.shapes) if arguments.shapes else database]:
        if not path.is_file():
            finish(f"FAIL {NAME}: cannot read {path}")
    script = names["tcl"].read_text()
    supply = float(tcl_list(script, "volts").strip('"'))
    ohms = re.findall(r'"(\w+)" "([-\d.e]+)"', tcl_list(script, "ohms"))
    ohms = {layer: float(value) for layer, value in ohms}
    sources = [(layer, [int(value) for value in re.findall(r"\d+", box)])
               for layer, box in re.findall(r'\[list "(\w+)" \[list ([\d" ]+)\]\]', tcl_list(script, "sources"))]
    report = names["log"].read_text()
    solved = re.search(r"Worstcase IR drop: ([\d.e+-]+) V", report)
    rail = re.search(r"Supply voltage\s*: ([\d.e+-]+) V", report)
    if not solved or not rail:
        finish(f"FAIL {NAME}: {names['log']} gives no worst drop")
    solved = float(solved.group(1))
    ground = float(rail.group(1)) == 0.0

    # the net's shapes, from the layout that the analysis read
    shapes_file = pathlib.Path(arguments.shapes) if arguments.shapes else ir / f"{net}.shapes.txt"
    if not arguments.shapes:
        environment = dict(os.environ, SHAPES_DB=str(database), SHAPES_NET=net, SHAPES_FILE=str(shapes_file))
        result = subprocess.run([arguments.openroad, "-no_splash", "-no_init", "-exit", arguments.script],
                                capture_output=True, text=True, env=environment)
        if result.returncode != 0 or "ir_shapes: done" not in result.stdout:
            finish(f"FAIL {NAME}: the shapes of {net} were not written: {result.stdout[-300:]}{result.stderr[-300:]}")
    rectangles = collections.defaultdict(lambda: collections.defaultdict(list))
    vias = collections.defaultdict(lambda: collections.defaultdict(list))
    via_boxes = []
    block_pins = []
    dbu = 1000
    for line in shapes_file.read_text().splitlines():
        fields = line.split()
        if fields[0] == "DBU":
            dbu = int(fields[1])
            continue
        if fields[0] == "V":
            lower, upper, cuts = fields[1], fields[2], int(fields[3])
            box = tuple(int(value) for value in fields[4:8])
            index = vias[level(lower, upper)]
            entry = (box, cuts, len(via_boxes))
            via_boxes.append(entry)
        else:
            box = tuple(int(value) for value in fields[2:6])
            index = rectangles[fields[1]]
            entry = box
            if fields[0] == "P":
                block_pins.append((fields[1], box, fields[6].replace("\\", "")))
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                index[(bx, by)].append(entry)

    def inside(box, point, slack=1):
        return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack

    def wire_ohms(layer, start, end):
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        if length == 0:
            return 0.0
        widths = []
        for box in rectangles[layer][(start[0] // BUCKET, start[1] // BUCKET)]:
            if inside(box, start) and inside(box, end):
                widths.append(min(box[2] - box[0], box[3] - box[1]))
        if not widths:
            return None
        return ohms[layer] * length / max(widths)

    cut_layers = {}
    for name in ohms:
        match = re.fullmatch(r"V(\d+)", name)
        if match:
            cut_layers[level(f"M{match.group(1)}", f"M{int(match.group(1)) + 1}")] = name

    # The solver joins a via to the nearest nodes of its two layers, which need not lie on the via itself,
    # and splits a long via array among the nodes along it. So a via segment takes its share of the cuts,
    # plus the upper layer's wire over the offset between its nodes, which matched the solver's pins best.
    def find_via(lower, upper, start, end):
        key = level(lower, upper)
        if key not in cut_layers:
            return None
        best = None
        for point in (start, end):
            for bx in range(point[0] // BUCKET - 1, point[0] // BUCKET + 2):
                for by in range(point[1] // BUCKET - 1, point[1] // BUCKET + 2):
                    for box, cuts, number in vias[key][(bx, by)]:
                        distance = min(max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3]) for x, y in (start, end))
                        if cuts and (best is None or distance < best[0]):
                            best = (distance, number)
        if best is None or best[0] > REACH:
            return None
        return best[1]

    # every segment with its resistance and current
    segments = []
    shared = collections.Counter()
    with open(names["current.csv"]) as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            start = (row[0], round(float(row[1]) * dbu), round(float(row[2]) * dbu))
            end = (row[3], round(float(row[4]) * dbu), round(float(row[5]) * dbu))
            current = abs(float(row[6]))
            if start[0] == end[0]:
                kind = start[0]
                resistance = wire_ohms(start[0], start[1:], end[1:])
                via = None
            else:
                lower, upper = sorted((start[0], end[0]), key=lambda name: int(name[1:]))
                kind = level(lower, upper)
                via = find_via(lower, upper, start[1:], end[1:])
                resistance = None
                if via is not None:
                    shared[via] += 1
            segments.append((start, end, kind, current, resistance, via))

    graph = collections.defaultdict(list)
    unknown = collections.Counter()
    for start, end, kind, current, resistance, via in segments:
        if via is not None:
            box, cuts, number = via_boxes[via]
            resistance = ohms[cut_layers[kind]] * shared[via] / cuts
            lower, upper = (start, end) if start[0] == kind.split("-")[0] else (end, start)
            lateral = wire_ohms(upper[0], upper[1:], lower[1:])
            resistance += lateral or 0.0
        if resistance is None:
            unknown[kind] += 1
            resistance = 0.0
        drop = current * resistance
        graph[start].append((end, drop, kind, current, resistance))
        graph[end].append((start, drop, kind, current, resistance))

    # Each segment drops |I| R, and a path along the current is monotone, so the shortest path from the
    # feed points gives every node's drop and the path that the current takes to it.
    distance = {}
    previous = {}
    queue = []
    for layer, box in sources:
        for node in graph:
            if node[0] == layer and inside(box, node[1:]):
                distance[node] = 0.0
                queue.append((0.0, node))
    if not queue:
        finish(f"FAIL {NAME}: no node of {net} lies on a feed point")
    heapq.heapify(queue)
    done = set()
    while queue:
        value, node = heapq.heappop(queue)
        if node in done:
            continue
        done.add(node)
        for other, drop, kind, current, resistance in graph[node]:
            if value + drop < distance.get(other, float("inf")):
                distance[other] = value + drop
                previous[other] = (node, drop, kind, current, resistance)
                heapq.heappush(queue, (value + drop, other))

    # the solver's drop at each pin against the drop rebuilt here, at the nearest node on the pin's row
    rows_of = collections.defaultdict(list)
    for node in distance:
        rows_of[(node[0], node[2])].append(node[1])
    for row in rows_of.values():
        row.sort()

    def nearest(layer, x, y):
        row = rows_of.get((layer, y))
        if not row:
            return None
        position = bisect.bisect_left(row, x)
        found = min(row[max(position - 1, 0):position + 1], key=lambda other: abs(other - x))
        return (layer, found, y) if abs(found - x) <= REACH else None

    def rows_nodes(layer, box):
        for (row_layer, y), row in rows_of.items():
            if row_layer == layer and box[1] <= y <= box[3]:
                for x in row[bisect.bisect_left(row, box[0]):bisect.bisect_right(row, box[2])]:
                    yield (layer, x, y)

    # A memory's or partition's terminal is one node of the solver's, joined to all of its pin shapes
    # and not listed among the segments, so it is traced to the worst node under its pins.
    under = collections.defaultdict(list)
    for layer, box, instance in block_pins:
        under[instance] += [node for node in rows_nodes(layer, box)]

    pins = []
    error = 0.0
    with open(names["voltage.csv"]) as handle:
        for row in csv.DictReader(handle):
            drop = float(row["Voltage"]) if ground else supply - float(row["Voltage"])
            instance = row["Instance"].replace("\\", "")
            if instance in under:
                node = max(under[instance], key=distance.get, default=None)
            else:
                node = nearest(row["Layer"], round(float(row["X location"]) * dbu), round(float(row["Y location"]) * dbu))
            if node is None:
                continue
            pins.append((drop, node, instance, instance in under))
            if instance not in under:
                error = max(error, abs(distance[node] - drop))
    cells = [pin for pin in pins if not pin[3]]
    if not cells:
        finish(f"FAIL {NAME}: no pin of {names['voltage.csv']} lies on a node of the grid")
    rebuilt = max(distance.values())
    print(f"{net}: {len(segments)} segments, {len(pins)} pins matched, {sum(unknown.values())} segments without a shape"
          + (f" ({', '.join(f'{kind} {count}' for kind, count in sorted(unknown.items()))})" if unknown else ""))
    print(f"{net}: solver's worst drop {1e3 * solved:.2f} mV ({100 * solved / supply:.2f}%), largest node drop rebuilt "
          f"here {1e3 * rebuilt:.2f} mV, largest difference at a cell's pin {1e3 * error:.3f} mV")

    # a pin's path from its feed point, by layer and via level
    def report(title, pin):
        drop, node, instance, lumped = pin
        split = collections.Counter()
        path = []
        while node in previous:
            upstream, step, kind, current, resistance = previous[node]
            split[kind] += step
            path.append((upstream, node, kind, current, resistance, step))
            node = upstream
        total = sum(split.values())
        if lumped:
            split["terminal"] = drop - total
        order = sorted(split, key=lambda kind: [int(number) for number in re.findall(r"\d+", kind)] or [99])
        end = pin[1]
        print(f"{net}: {title}, {instance} {end[0]} ({end[1] / dbu:.3f}, {end[2] / dbu:.3f}), solver {1e3 * drop:.2f} mV "
              f"({100 * drop / supply:.2f}%), path {1e3 * total:.2f} mV over {len(path)} segments")
        print(f"  {'layer or via':<14} {'mV':>8} {'share':>7}")
        for kind in order:
            print(f"  {kind:<14} {1e3 * split[kind]:8.3f} {100 * split[kind] / drop if drop else 0:6.1f}%")
        if arguments.path:
            for upstream, node, kind, current, resistance, step in reversed(path):
                print(f"  {kind:<6} {upstream[0]} ({upstream[1] / dbu:.3f}, {upstream[2] / dbu:.3f}) to {node[0]} "
                      f"({node[1] / dbu:.3f}, {node[2] / dbu:.3f}) {1e3 * current:.3f} mA {resistance:.3f} ohm {1e3 * step:.3f} mV")
        return total

    worst = max(pins, key=lambda pin: pin[0])
    worst_cell = max(cells, key=lambda pin: pin[0])
    if worst[3]:
        report("worst pin, a lumped terminal whose last step is the solver's own", worst)
    total = report("worst cell pin", worst_cell)

    if abs(total - worst_cell[0]) > TOLERANCE * worst_cell[0]:
        failed.append(f"{net}'s drop rebuilt from its segments differs from the solver's at the worst cell pin by more "
                      f"than {100 * TOLERANCE:.0f}%")
    if not worst[3] and abs(rebuilt - solved) > TOLERANCE * solved:
        failed.append(f"{net}'s largest drop rebuilt from its segments differs from the solver's by more than "
                      f"{100 * TOLERANCE:.0f}%")

finish(f"FAIL {NAME}: " + "; ".join(failed) if failed else f"PASS {NAME}")
