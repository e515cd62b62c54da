#!/usr/bin/env python3
import argparse
import fnmatch
import os
import pathlib
import re
import shlex
import subprocess
import sys

NAME = "check_views"
GRID = 0.0005
CHECK_LIMIT = 0.5
DELAY_LIMIT = 1.0
# The view's clock-to-output arcs are table lookups, which read up to 0.16% high on the top's longest
# output paths, so the limit grows with the delay.
DELAY_SHARE = 0.002
PERIOD_LIMIT = 0.05
SAMPLES = 12
LOAD = 5.0
EDGES = ("west", "east", "south", "north")


def finish(verdict):
    print(verdict)
    sys.exit(0 if verdict.startswith("PASS") else 1)


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        finish(f"FAIL {NAME}: cannot read {path}: {error.strerror}")


def um(value, units):
    return int(value) / units


# layout: die, pins, supply stripes, components and tracks of a DEF
def read_def(path, strap_layers=()):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        finish(f"FAIL {NAME}: no units or die area in {path}")
    units = int(units.group(1))
    layout = {"die": tuple(um(value, units) for value in die.groups()), "pins": {}, "tracks": {}, "components": [],
              "straps": {}}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        layout["tracks"].setdefault((layer, axis), (um(start, units), int(count), um(step, units)))

    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        finish(f"FAIL {NAME}: no PINS section in {path}")
    statements = [s for s in section.group(2).split(";") if s.strip()]
    if len(statements) != int(section.group(1)):
        finish(f"FAIL {NAME}: {path} declares {section.group(1)} pins and holds {len(statements)}")
    for statement in statements:
        name = re.match(r"\s*-\s+(\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        ports = statement.split("+ PORT")[1:] or [statement]
        shapes = []
        for port in ports:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not name or not placed:
                finish(f"FAIL {NAME}: cannot read the pin '{statement.strip()[:60]}' in {path}")
            x, y = um(placed.group(1), units), um(placed.group(2), units)
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [place(um(x1, units), um(y1, units), x, y, placed.group(3)),
                           place(um(x2, units), um(y2, units), x, y, placed.group(3))]
                shapes.append((layer, normal(corners)))
        layout["pins"][name.group(1)] = {"direction": direction.group(1) if direction else "INOUT", "shapes": shapes}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section:
        for instance, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
            layout["components"].append((instance, master, um(x, units), um(y, units), orient))

    # supply stripes without end extension, as pdngen writes them
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section and strap_layers:
        for net, body in re.findall(r"^\s*- (\S+) (.*?);\s*$", section.group(1), re.S | re.M):
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", body):
                if layer not in strap_layers:
                    continue
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                half = int(width) / 2
                if x1 == x2:
                    box = (int(x1) - half, min(int(y1), int(y2)), int(x1) + half, max(int(y1), int(y2)))
                else:
                    box = (min(int(x1), int(x2)), int(y1) - half, max(int(x1), int(x2)), int(y1) + half)
                layout["straps"].setdefault(net, []).append((layer, tuple(value / units for value in box)))
    return layout


# a point of a pin shape, moved by the pin's placement and orientation
def place(dx, dy, x, y, orient):
    moves = {"N": (dx, dy), "S": (-dx, -dy), "E": (dy, -dx), "W": (-dy, dx),
             "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx)}
    if orient not in moves:
        finish(f"FAIL {NAME}: unknown orientation {orient}")
    mx, my = moves[orient]
    return x + mx, y + my


def normal(corners):
    (x1, y1), (x2, y2) = corners
    return (round(min(x1, x2), 4), round(min(y1, y2), 4), round(max(x1, x2), 4), round(max(y1, y2), 4))


# abstract: size, pins with their shapes, and obstructions by layer
def read_lef(path):
    text = read(path)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        finish(f"FAIL {NAME}: no SIZE in {path}")
    abstract = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "obstructions": {}}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", body)
        abstract["pins"][name] = {"direction": direction.group(1) if direction else "INOUT", "shapes": shapes_of(body)}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.S | re.M)
    if obstruction:
        for layer, box in shapes_of(obstruction.group(1)):
            abstract["obstructions"].setdefault(layer, []).append(box)
    return abstract


def shapes_of(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match:
            shapes.append((layer, normal([(float(match.group(1)), float(match.group(2))),
                                          (float(match.group(3)), float(match.group(4)))])))
    return shapes


# preferred direction, width and spacing of each routing layer in the technology LEF
def read_layers(path):
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", read(path), re.S | re.M):
        if "TYPE ROUTING" not in body:
            continue
        direction = re.search(r"DIRECTION (\S+) ;", body)
        width = re.search(r"^\s*WIDTH (\S+) ;", body, re.M)
        spacing = re.search(r"^\s*SPACING (\S+) ;", body, re.M)
        if direction and width and spacing:
            layers[name] = (direction.group(1), float(width.group(1)), float(spacing.group(1)))
    return layers


def area(boxes):
    # union area by slabs between the boxes' x edges
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def overlaps(a, b):
    return a[0] < b[2] - GRID and a[2] > b[0] + GRID and a[1] < b[3] - GRID and a[3] > b[1] + GRID


def clip(box, bound):
    return (max(box[0], bound[0]), max(box[1], bound[1]), min(box[2], bound[2]), min(box[3], bound[3]))


# one track in four of a layer's own grid, with the clearance that a minimum-width wire on it needs
def reserved_holes(layer, tracks, layers, bound, origin):
    direction, width, spacing = layers[layer]
    axis = "X" if direction == "VERTICAL" else "Y"
    if (layer, axis) not in tracks:
        finish(f"FAIL {NAME}: no {layer} tracks along {axis}")
    start, count, step = tracks[(layer, axis)]
    clearance = width / 2 + spacing
    holes = []
    for index in range(0, count, 4):
        centre = start + index * step
        if axis == "X":
            centre += origin[0]
            hole = (centre - clearance, bound[1], centre + clearance, bound[3])
        else:
            centre += origin[1]
            hole = (bound[0], centre - clearance, bound[2], centre + clearance)
        hole = clip(hole, bound)
        if hole[0] < hole[2] and hole[1] < hole[3]:
            holes.append(hole)
    return holes


def edge_of(box, die):
    x1, y1, x2, y2 = die
    touching = [edge for edge, touches in zip(EDGES, (box[0] <= x1 + GRID, box[2] >= x2 - GRID,
                                                       box[1] <= y1 + GRID, box[3] >= y2 - GRID)) if touches]
    return touching[0] if len(touching) == 1 else None


def check_abstract(arguments, failures):
    layout = read_def(arguments.def_file, arguments.strap_layer)
    abstract = read_lef(arguments.lef)
    layers = read_layers(arguments.tech_lef)
    die = layout["die"]
    print(f"{NAME}: {arguments.level} abstract {arguments.lef} against {arguments.def_file}")

    width, height = die[2] - die[0], die[3] - die[1]
    if die[:2] != (0.0, 0.0) or abs(abstract["size"][0] - width) > GRID or abs(abstract["size"][1] - height) > GRID:
        failures.append(f"size {abstract['size'][0]} x {abstract['size'][1]} um, the layout's die is {die}")
    print(f"size: {abstract['size'][0]:.3f} x {abstract['size'][1]:.3f} um, die {width:.3f} x {height:.3f} um")

    missing = sorted(set(layout["pins"]) - set(abstract["pins"]))
    extra = sorted(set(abstract["pins"]) - set(layout["pins"]))
    for name in missing[:5]:
        failures.append(f"pin {name} is in the layout and not in the abstract")
    for name in extra[:5]:
        failures.append(f"pin {name} is in the abstract and not in the layout")
    if len(missing) + len(extra) > 10:
        failures.append(f"{len(missing)} pins missing and {len(extra)} more in the abstract")

    # signal pins: direction, layer, shape and edge as placed
    by_edge = {}
    moved = 0
    supplies = [name for name, pin in layout["pins"].items() if name in arguments.supply]
    for name in sorted(set(layout["pins"]) & set(abstract["pins"])):
        if name in supplies:
            continue
        placed, written = layout["pins"][name], abstract["pins"][name]
        if placed["direction"] != written["direction"]:
            failures.append(f"pin {name} is {written['direction']} in the abstract, {placed['direction']} in the layout")
        if sorted(placed["shapes"]) != sorted(written["shapes"]):
            moved += 1
            if moved <= 5:
                failures.append(f"pin {name}: {written['shapes']} in the abstract, {placed['shapes']} in the layout")
            continue
        for layer, box in placed["shapes"]:
            edge = edge_of(box, die)
            if edge is None:
                failures.append(f"pin {name} on {layer} at {box} is on no single die edge")
            by_edge.setdefault((edge, layer), 0)
            by_edge[(edge, layer)] += 1
    if moved > 5:
        failures.append(f"{moved} pins differ in all")
    signal_count = len(layout["pins"]) - len(supplies)
    print(f"signal pins: {signal_count} in the layout, {len(abstract['pins']) - len(supplies)} in the abstract, "
          + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(by_edge.items(), key=str)))

    # supply pins: the layout's pin shapes and its stripes on the strap layers
    for name in arguments.supply:
        if name not in layout["pins"] or name not in abstract["pins"]:
            failures.append(f"supply {name} is not a pin of both the layout and the abstract")
            continue
        expected = sorted(set(layout["pins"][name]["shapes"] + [(layer, normal([box[:2], box[2:]]))
                                                                for layer, box in layout["straps"].get(name, [])]))
        written = sorted(set(abstract["pins"][name]["shapes"]))
        if expected != written:
            failures.append(f"supply {name}: {len(written)} shapes in the abstract, {len(expected)} in the layout, "
                            f"first difference {sorted(set(expected) ^ set(written))[0]}")
        counts = {}
        for layer, box in written:
            counts[layer] = counts.get(layer, 0) + 1
        print(f"supply {name}: " + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(counts.items())))

    # obstructions: closed layers covered but for the reserved tracks, open layers left free
    holes = {layer: [] for layer in arguments.closed_layer}
    if arguments.reserved_layer:
        holes[arguments.reserved_layer] = reserved_holes(arguments.reserved_layer, layout["tracks"], layers, die, (0.0, 0.0))
    if arguments.partition_master:
        partition_size = read_lef(arguments.partition_lef)["size"]
        partition_tracks = read_def(arguments.partition_def)["tracks"]
        for instance, master, x, y, orient in layout["components"]:
            if master != arguments.partition_master:
                continue
            if orient not in ("N", "FN"):
                failures.append(f"partition {instance} stands {orient}, and its tracks would not follow its origin")
                continue
            bound = (x, y, x + partition_size[0], y + partition_size[1])
            holes[arguments.partition_layer] += reserved_holes(arguments.partition_layer, partition_tracks, layers,
                                                               bound, (x, y))
    for layer in arguments.closed_layer:
        boxes = abstract["obstructions"].get(layer, [])
        crossing = [(box, hole) for box in boxes for hole in holes[layer] if overlaps(box, hole)]
        expected = width * height - area(holes[layer])
        covered = area(boxes)
        if crossing:
            failures.append(f"{layer}: {len(crossing)} obstructions reach into a reserved track, first {crossing[0]}")
        if abs(covered - expected) > 0.01:
            failures.append(f"{layer}: obstructions cover {covered:.3f} um2, the die less the reserved tracks is {expected:.3f}")
        if holes[layer]:
            print(f"{layer}: {len(boxes)} obstructions over {covered:.1f} um2, {len(holes[layer])} reserved tracks open")
    for layer in arguments.open_layer:
        if abstract["obstructions"].get(layer):
            failures.append(f"{layer}: {len(abstract['obstructions'][layer])} obstructions on a layer left to the chip")


# Liberty: each group as (kind, arguments, attributes, groups)
def read_liberty(path):
    text = read(path).replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = re.findall(r'"[^"]*"|[^\s{}():;,"]+|[{}():;,]', text)
    position = 0

    def group():
        nonlocal position
        kind = tokens[position]
        arguments = []
        position += 2
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        attributes, groups = {}, []
        if tokens[position] != "{":
            return kind, arguments, attributes, groups
        position += 1
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                attributes[tokens[position]] = tokens[position + 2].strip('"')
                position += 4 if tokens[position + 3] == ";" else 3
            elif tokens[position + 1] == "(":
                child = group()
                if tokens[position] == ";":
                    position += 1
                    attributes[child[0]] = child[1]
                else:
                    groups.append(child)
            else:
                position += 1
        position += 1
        return kind, arguments, attributes, groups

    try:
        return group()
    except IndexError:
        finish(f"FAIL {NAME}: {path} ends inside a group")


def liberty_cell(path):
    library = read_liberty(path)
    templates = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "lu_table_template":
            templates[arguments[0]] = attributes
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        finish(f"FAIL {NAME}: {path} holds {len(cells)} cells")
    pins = {}

    def collect(groups):
        for kind, arguments, attributes, children in groups:
            if kind == "pin":
                pins[arguments[0]] = (attributes, [child for child in children if child[0] == "timing"])
            elif kind == "bus":
                collect(children)

    collect(cells[0][3])
    return templates, pins


def indices(table, templates, number):
    values = table[2].get(f"index_{number}") or templates[table[1][0]].get(f"index_{number}")
    return [float(value) for value in values[0].split(",")] if values else []


def table_value(table, row, column):
    rows = [[float(value) for value in item.split(",")] for item in table[2]["values"]]
    return rows[row][column]


def table_of(timing, kind):
    for table in timing[3]:
        if table[0] == kind:
            return table
    return None


def sample(names):
    names = sorted(names)
    if len(names) <= SAMPLES:
        return names
    return [names[round(index * (len(names) - 1) / (SAMPLES - 1))] for index in range(SAMPLES)]


def run(command, log, environment):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600, env=environment)
    except subprocess.TimeoutExpired:
        finish(f"FAIL {NAME}: {command[0]} ran out of time, see {log}")
    except OSError as error:
        finish(f"FAIL {NAME}: cannot run {command[0]}: {error.strerror}")
    return result.returncode, pathlib.Path(log).read_text(errors="replace")


def check_timing(arguments, corner, work, failures):
    liberty = arguments.liberty[corner]
    templates, pins = liberty_cell(liberty)
    print(f"{NAME}: {arguments.level} {corner} view {liberty} against the layout's own timing")

    # requests: each clock pin's period, and a spread of ports of each kind and clock
    requests, expected = [], {}
    clocks = [name for name, (attributes, _) in pins.items() if attributes.get("clock") == "true"]
    for clock in clocks:
        attributes, timings = pins[clock]
        periods = [timing for timing in timings if timing[2].get("timing_type") == "minimum_period"]
        if not periods:
            failures.append(f"{corner}: clock pin {clock} has no minimum_period")
            continue
        expected[("period", clock)] = float(table_of(periods[0], "rise_constraint")[2]["values"][0])
        if float(attributes.get("max_transition", "nan")) != arguments.clock_slew:
            failures.append(f"{corner}: clock pin {clock} allows {attributes.get('max_transition')} ps of slew, "
                            f"not {arguments.clock_slew}")
        requests.append(f"period {clock}")

    candidates = {}
    for name, (attributes, timings) in pins.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.skip_port):
            continue
        for timing in timings:
            timing_type, clock = timing[2].get("timing_type"), timing[2].get("related_pin")
            if timing_type in ("setup_rising", "hold_rising"):
                candidates.setdefault((timing_type.split("_")[0], clock), {})[name] = timing
            elif timing_type == "rising_edge":
                side = "early" if "sdf_cond" in timing[2] else "late"
                candidates.setdefault(("output", clock), {}).setdefault(name, {})[side] = timing
    for (kind, clock), ports in sorted(candidates.items()):
        for name in sample(ports):
            if kind == "output":
                arcs = ports[name]
                if set(arcs) != {"early", "late"}:
                    failures.append(f"{corner}: {name} lacks an early or late arc from {clock}")
                    continue
                # The tables' load index counts the port net's own wire, which the view gives as the pin's
                # capacitance, so the layout is loaded with the rest.
                wire = float(pins[name][0].get("capacitance", "0"))
                loads, values = [], {}
                for side, delay in (("late", "max"), ("early", "min")):
                    for edge in ("rise", "fall"):
                        table = table_of(arcs[side], f"cell_{edge}")
                        slews, capacitances = indices(table, templates, 1), indices(table, templates, 2)
                        if slews[0] != 0.0:
                            finish(f"FAIL {NAME}: {name}'s table starts at a clock slew of {slews[0]}")
                        column = min(range(len(capacitances)), key=lambda index: abs(capacitances[index] - wire - LOAD))
                        loads.append(max(0.0, capacitances[column] - wire))
                        values[f"{delay}{edge}"] = table_value(table, 0, column)
                expected[("output", name, clock)] = values
                requests.append(f"output {name} {clock} " + " ".join(str(load) for load in loads))
            else:
                values = {}
                for edge in ("rise", "fall"):
                    table = table_of(ports[name], f"{edge}_constraint")
                    if indices(table, templates, 1)[0] != 0.0 or indices(table, templates, 2)[0] != 0.0:
                        finish(f"FAIL {NAME}: {name}'s {kind} table does not start at slews of 0")
                    values[edge] = table_value(table, 0, 0)
                expected[(kind, name, clock)] = values
                requests.append(f"{kind} {name} {clock}")

    request_file = work / f"requests_{corner}.txt"
    request_file.write_text("\n".join(requests) + "\n")
    environment = dict(os.environ, CHECK_DB=arguments.db, CHECK_LIBS=arguments.libs[corner], CHECK_LEFS=arguments.lefs,
                       CHECK_SDC=arguments.sdc, CHECK_SPEF=arguments.spef[corner], CHECK_REQUESTS=str(request_file),
                       CHECK_CLOCK_SLEW=str(int(arguments.clock_slew)))
    log = work / f"timing_{corner}.log"
    status, text = run(shlex.split(arguments.pnr) + [arguments.script], log, environment)
    if status != 0 or not re.search(r"^PASS ", text, re.M):
        finish(f"FAIL {NAME}: the timing run at {corner} ended with {status}, see {log}")

    # the layout's figures against the view's
    compared, worst = 0, {}
    for line in re.findall(r"^RESULT (.*)$", text, re.M):
        fields = line.split()
        if fields[0] == "period":
            clock, own, macros = fields[1], float(fields[3]), float(fields[5])
            written = expected.pop(("period", clock))
            layout = max(own, macros)
            print(f"{corner} {clock}: minimum period {written:.3f} ps in the view, {own:.2f} ps from the level's own paths "
                  f"and {macros:.3f} ps from the macros and partitions")
            if abs(written - layout) > PERIOD_LIMIT:
                failures.append(f"{corner}: {clock} minimum period {written:.3f} ps in the view, {layout:.3f} ps in the layout")
            compared += 1
            continue
        kind, name, clock = fields[:3]
        written = expected.pop((kind, name, clock))
        measured = dict(zip(fields[3::2], fields[4::2]))
        for key, value in written.items():
            if measured.get(key, "none") == "none":
                failures.append(f"{corner}: {kind} {name} from {clock} has no {key} path in the layout")
                continue
            difference = float(measured[key]) - value
            if abs(difference) > abs(worst.get(kind, (0.0,))[0]):
                worst[kind] = (difference, name, key, value, float(measured[key]))
            limit = max(DELAY_LIMIT, DELAY_SHARE * abs(value)) if kind == "output" else CHECK_LIMIT
            if abs(difference) > limit:
                failures.append(f"{corner}: {kind} {key} of {name} from {clock} is {value:.2f} ps in the view, "
                                f"{float(measured[key]):.2f} ps in the layout")
            compared += 1
    if expected:
        failures.append(f"{corner}: {len(expected)} requests got no figure, first {next(iter(expected))}")
    for kind, (difference, name, key, value, measured) in sorted(worst.items()):
        print(f"{corner} {kind}: worst difference {difference:+.2f} ps at {name} {key} ({value:.2f} in the view, "
              f"{measured:.2f} in the layout)")
    print(f"{corner}: {compared} figures compared, limits {CHECK_LIMIT} ps on setup and hold, {DELAY_LIMIT} ps "
          f"or {DELAY_SHARE:.1%} on clock-to-output and {PERIOD_LIMIT} ps on periods")
    if compared == 0:
        failures.append(f"{corner}: nothing compared")


def corner_option(text):
    corner, _, value = text.partition("=")
    if not corner or not value:
        raise argparse.ArgumentTypeError(f"{text} is not CORNER=VALUE")
    return corner, value


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--supply", action="append", default=[])
parser.add_argument("--strap-layer", action="append", default=[], help="layers whose supply stripes are pins too")
parser.add_argument("--closed-layer", action="append", default=[])
parser.add_argument("--open-layer", action="append", default=[])
parser.add_argument("--reserved-layer", help="the level's own layer with one track in four kept free")
parser.add_argument("--partition-master")
parser.add_argument("--partition-layer")
parser.add_argument("--partition-lef")
parser.add_argument("--partition-def")
parser.add_argument("--liberty", action="append", type=corner_option, default=[])
parser.add_argument("--libs", action="append", type=corner_option, default=[])
parser.add_argument("--spef", action="append", type=corner_option, default=[])
parser.add_argument("--db")
parser.add_argument("--lefs", help="technology, cell and block LEFs of the timing runs")
parser.add_argument("--sdc")
parser.add_argument("--clock-slew", type=float)
parser.add_argument("--skip-port", action="append", default=[], help="ports under path exceptions that the view leaves out")
parser.add_argument("--pnr", required=True, help="the command that runs an OpenROAD script")
parser.add_argument("--script", required=True)
parser.add_argument("--work", required=True)
arguments = parser.parse_args()
for option in ("liberty", "libs", "spef"):
    setattr(arguments, option, dict(getattr(arguments, option)))
if not arguments.liberty or set(arguments.liberty) != set(arguments.libs) or set(arguments.liberty) != set(arguments.spef):
    finish(f"FAIL {NAME}: each corner needs --liberty, --libs and --spef")
if None in (arguments.db, arguments.lefs, arguments.sdc, arguments.clock_slew):
    finish(f"FAIL {NAME}: --db, --lefs, --sdc and --clock-slew are needed")
if arguments.partition_master and None in (arguments.partition_layer, arguments.partition_lef, arguments.partition_def):
    finish(f"FAIL {NAME}: --partition-master needs --partition-layer, --partition-lef and --partition-def")
inputs = [arguments.def_file, arguments.lef, arguments.tech_lef, arguments.db, arguments.sdc, arguments.script]
inputs += list(arguments.liberty.values()) + list(arguments.spef.values()) + arguments.lefs.split()
inputs += [path for paths in arguments.libs.values() for path in paths.split()]
for path in inputs:
    if not os.access(path, os.R_OK):
        finish(f"FAIL {NAME}: cannot read {path}")
work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)

failures = []
check_abstract(arguments, failures)
for corner in arguments.liberty:
    check_timing(arguments, corner, work, failures)
for failure in failures[:20]:
    print(f"  {failure}")
if failures:
    finish(f"FAIL {NAME}: {arguments.level}, {len(failures)} differences between the views and the layout")
finish(f"PASS {NAME}: {arguments.level}")
