#!/usr/bin/env python3
"""Wires of a metal-only ECO, on DEF text.

prune: each touched net keeps its released wire but for the stub that reached a pin it lost, cut back to
the last junction or to the last via below the layers that the change may use. A cut end that is left
open is listed as an attach point, where the router must join the new branch.
splice: the router's new branches are added to the pruned nets, and the result is checked against the
start: the same components, and new or removed shapes only on the layers that the change may use.
"""
import argparse
import collections
import re
import sys

VIA_NAME = re.compile(r"^VIA(\d)(\d)")


def fail(message):
    sys.exit(f"eco wires: FAIL {message}")


def sections(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"no {name} section")
    return start, end


def net_entries(text):
    """Map each net's name to the (start, end) of its entry in the NETS section."""
    start, end = sections(text, "NETS")
    entries = {}
    for match in re.finditer(r"\n    - (\S+) (.*?;)(?=\n)", text[start:end + 1], re.S):
        entries[match.group(1)] = (start + match.start() + 1, start + match.end())
    return entries


def split_entry(entry):
    """The connections part of a net entry and its routing statements, each a list of tokens."""
    head, _, routing = entry.partition("+ ROUTED")
    if not routing:
        return head.rstrip(" \n;"), []
    routing = routing.rstrip().rstrip(";")
    statements = []
    for part in re.split(r"\n\s+NEW ", " " + routing):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if tokens:
            statements.append(tokens)
    return head.rstrip(), statements


def via_layers(name):
    match = VIA_NAME.match(name)
    if not match:
        fail(f"via {name} is not a routing via")
    return f"M{match.group(1)}", f"M{match.group(2)}", f"V{match.group(1)}"


def parse_statement(tokens):
    """(layer, points, via, rect): points with '*' resolved; via at the last point; rect at the first."""
    layer = tokens[0]
    points = []
    via = None
    rect = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if rect is not None and rect == "pending":
                rect = tuple(int(value) for value in values)
            else:
                x = values[0] if values[0] != "*" else points[-1][0]
                y = values[1] if values[1] != "*" else points[-1][1]
                points.append((int(x), int(y)))
            index = close + 1
        elif token == "RECT":
            rect = "pending"
            index += 1
        elif token == "MASK":
            index += 2
        else:
            via = token
            index += 1
    return layer, points, via, rect


def layer_number(layer):
    return int(layer[1:])


class Wire:
    """A net's wire as nodes (layer, x, y) joined by segments and vias."""

    def __init__(self, statements):
        self.statements = statements
        self.edges = []
        self.patches = collections.defaultdict(list)
        for number, tokens in enumerate(statements):
            layer, points, via, rect = parse_statement(tokens)
            if rect is not None:
                self.patches[(layer, *points[0])].append(number)
            for first, second in zip(points, points[1:]):
                self.edges.append((number, layer, (layer, *first), (layer, *second)))
            if via:
                bottom, top, cut = via_layers(via)
                x, y = points[-1]
                self.edges.append((number, cut, (bottom, x, y), (top, x, y)))
        self.split_junctions()

    def split_junctions(self):
        """A node inside a segment of its layer joins it there."""
        nodes = collections.defaultdict(set)
        for _, _, first, second in self.edges:
            nodes[first[0]].update([first, second])
        for node in self.patches:
            nodes[node[0]].add(node)
        split = []
        for number, layer, first, second in self.edges:
            if first[0] != second[0]:
                split.append((number, layer, first, second))
                continue
            inside = [node for node in nodes[first[0]]
                      if node not in (first, second) and on_segment(node, first, second)]
            inside.sort(key=lambda node: abs(node[1] - first[1]) + abs(node[2] - first[2]))
            chain = [first, *inside, second]
            split.extend((number, layer, a, b) for a, b in zip(chain, chain[1:]))
        self.edges = split

    def adjacency(self, alive):
        graph = collections.defaultdict(list)
        for index in alive:
            _, _, first, second = self.edges[index]
            graph[first].append(index)
            graph[second].append(index)
        return graph


def on_segment(node, first, second):
    _, x, y = node
    _, x1, y1 = first
    _, x2, y2 = second
    if x1 == x2 == x:
        return min(y1, y2) < y < max(y1, y2)
    if y1 == y2 == y:
        return min(x1, x2) < x < max(x1, x2)
    return False


def inside(node, box):
    _, x, y = node
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def read_touched(path):
    touched = collections.defaultdict(lambda: collections.defaultdict(list))
    for line in open(path):
        fields = line.split()
        if len(fields) != 7:
            fail(f"{path}: unread line {line.strip()}")
        net, state, pin = (field.strip("{}") for field in fields[:3])
        touched[net][state].append((pin, tuple(int(v) for v in fields[3:])))
    if not touched:
        fail(f"{path} lists no net")
    return touched


def prune(arguments):
    text = open(arguments.def_file).read()
    touched = read_touched(arguments.touched)
    top_layer = layer_number(arguments.top_layer)
    entries = net_entries(text)
    replacements = {}
    attach = []
    for net, pins in touched.items():
        if net not in entries:
            fail(f"net {net} is not in {arguments.def_file}")
        start, end = entries[net]
        head, statements = split_entry(text[start:end])
        wire = Wire(statements)
        alive = set(range(len(wire.edges)))
        graph = wire.adjacency(alive)
        kept_boxes = [box for _, box in pins["kept"]]
        removed_nodes = set()
        for pin, box in pins["removed"]:
            # a pin with an M2 shape (the scan flop's D) may be reached on M2 without a via
            ends = [node for node in graph if node[0] == "M1" and inside(node, box)] or \
                [node for node in graph if node[0] == "M2" and inside(node, box)]
            if not ends:
                fail(f"no wire of {net} reaches its removed pin {pin}")
            removed_nodes.update(ends)

        # walk back from each lost pin while the wire leads nowhere else
        open_ends = []
        queue = list(removed_nodes)
        while queue:
            node = queue.pop()
            if any(node[0] == "M1" and inside(node, box) for box in kept_boxes):
                continue
            edges = [index for index in graph[node] if index in alive]
            if len(edges) != 1:
                continue
            index = edges[0]
            _, layer, first, second = wire.edges[index]
            if layer_number(layer) > top_layer or (layer.startswith("V") and layer_number(layer) >= top_layer):
                open_ends.append(node)
                continue
            alive.discard(index)
            queue.append(second if node == first else first)

        # statements that keep an edge stay; a patch stays with a node that stays
        graph = wire.adjacency(alive)
        live_statements = {wire.edges[index][0] for index in alive}
        for node, numbers in wire.patches.items():
            if graph.get(node):
                live_statements.update(numbers)
        removed = [tokens for number, tokens in enumerate(statements) if number not in live_statements]
        for tokens in removed:
            layer = tokens[0]
            via = parse_statement(tokens)[2]
            layers = [layer] + (list(via_layers(via)) if via else [])
            if any(layer_number(name) > top_layer for name in layers if name.startswith("M")) or \
                    (via and layer_number(via_layers(via)[2]) >= top_layer):
                fail(f"{net}: pruning would remove {' '.join(tokens)} above the change's layers")
        kept = [tokens for number, tokens in enumerate(statements) if number in live_statements]
        replacements[net] = (start, end, routed_entry(head, kept))
        print(f"prune: {net}: {len(removed)} of {len(statements)} wire statements removed, "
              f"{len(open_ends)} open ends")

        # where the router joins the new branch: the open ends, or else the kept pin nearest the new pins
        added = [box for _, box in pins["added"]]
        if not added:
            if open_ends:
                fail(f"{net} has open ends but no new pin to join")
            continue
        for node in open_ends:
            attach.append((net, "end", *node, node_via(wire, node)))
        if open_ends:
            continue

        # no open end: the kept node on the routing layers nearest the new pins, else the kept pin
        cx = sum((box[0] + box[2]) / 2 for box in added) / len(added)
        cy = sum((box[1] + box[3]) / 2 for box in added) / len(added)
        nodes = [node for node in graph if graph[node] and 2 <= layer_number(node[0]) <= top_layer]
        if nodes:
            node = min(nodes, key=lambda node: abs(node[1] - cx) + abs(node[2] - cy))
            attach.append((net, "end", *node, node_via(wire, node)))
        elif pins["kept"]:
            pin, box = min(pins["kept"], key=lambda item: abs((item[1][0] + item[1][2]) / 2 - cx)
                           + abs((item[1][1] + item[1][3]) / 2 - cy))
            attach.append((net, "pin", pin, 0, 0, "-"))

    for net, (start, end, entry) in sorted(replacements.items(), key=lambda item: -item[1][0]):
        text = text[:start] + entry + text[end:]
    open(arguments.output, "w").write(text)
    with open(arguments.attach, "w") as handle:
        for row in attach:
            handle.write(" ".join(str(value) for value in row) + "\n")


def node_via(wire, node):
    """The via that stands on a node, or '-' where only wires meet there."""
    for number, layer, first, second in wire.edges:
        if layer.startswith("V") and node in (first, second):
            return parse_statement(wire.statements[number])[2]
    return "-"


def routed_entry(head, statements):
    if not statements:
        return head + " ;"
    lines = [head, "      + ROUTED " + " ".join(statements[0])]
    lines += ["      NEW " + " ".join(tokens) for tokens in statements[1:]]
    return "\n".join(lines) + " ;"


def segment_statement(layer, first, second):
    return [layer, "(", str(first[0]), str(first[1]), ")", "(", str(second[0]), str(second[1]), ")"]


def join_branches(kept, new):
    """Joins the router's branches to the kept wire at shared points.

    The router may run a branch along a kept wire of its net or end it inside one. The part of a new
    segment that lies on a kept segment is dropped, a via that the kept wire has already is dropped, and
    each segment is split where another ends inside it, so that every join is a point of both.
    """
    def segments(statements):
        result = []
        others = []
        for tokens in statements:
            layer, points, via, rect = parse_statement(tokens)
            if rect is None and via is None and len(points) == 2:
                result.append((layer, points[0], points[1]))
            elif rect is None and len(points) > 2:
                fail(f"unexpected wire statement {' '.join(tokens)}")
            else:
                others.append(tokens)
        return result, others

    kept_segments, kept_others = segments(kept)
    new_segments, new_others = segments(new)

    # new segments less their overlap with kept ones
    trimmed = []
    for layer, first, second in new_segments:
        pieces = [(first, second)]
        for kept_layer, a, b in kept_segments:
            if kept_layer != layer:
                continue
            pieces = [piece for start, end in pieces for piece in subtract(start, end, a, b)]
        trimmed.extend((layer, start, end) for start, end in pieces)
    kept_vias = {tuple(tokens) for tokens in kept_others}
    new_others = [tokens for tokens in new_others if tuple(tokens) not in kept_vias]

    # every end point and via point splits the segments that it lies inside
    points = collections.defaultdict(set)
    for layer, first, second in kept_segments + trimmed:
        points[layer].update([first, second])
    for tokens in kept_others + new_others:
        layer, statement_points, via, rect = parse_statement(tokens)
        points[layer].add(statement_points[0])
        if via:
            bottom, top, _ = via_layers(via)
            points[top].add(statement_points[0])

    def split(items):
        result = []
        for layer, first, second in items:
            inner = sorted((point for point in points[layer]
                            if on_segment((layer, *point), (layer, *first), (layer, *second))),
                           key=lambda point: abs(point[0] - first[0]) + abs(point[1] - first[1]))
            chain = [first, *inner, second]
            result.extend(segment_statement(layer, a, b) for a, b in zip(chain, chain[1:]))
        return result

    return split(kept_segments) + kept_others, split(trimmed) + new_others


def subtract(start, end, a, b):
    """The parts of segment start-end that a collinear segment a-b does not cover."""
    if start[0] == end[0] == a[0] == b[0]:
        axis = 1
    elif start[1] == end[1] == a[1] == b[1]:
        axis = 0
    else:
        return [(start, end)]
    low, high = sorted((start[axis], end[axis]))
    cover_low, cover_high = sorted((a[axis], b[axis]))
    if cover_high <= low or cover_low >= high:
        return [(start, end)]

    def point(value):
        return (value, start[1]) if axis == 0 else (start[0], value)

    parts = []
    if low < cover_low:
        parts.append((point(low), point(cover_low)))
    if cover_high < high:
        parts.append((point(cover_high), point(high)))
    return parts


def components(text):
    start, end = sections(text, "COMPONENTS")
    return text[start:end]


def splice(arguments):
    text = open(arguments.def_file).read()
    # the router's DEFs, one a pass, listed in a file of their names, or a single DEF
    listed = open(arguments.routed).read()
    paths = listed.split() if not listed.lstrip().startswith(("VERSION", "#")) and "DESIGN" not in listed[:2000] \
        else [arguments.routed]
    passes = []
    for path in paths:
        routed = open(path).read()
        passes.append((routed, net_entries(routed)))
    touched = read_touched(arguments.touched)
    top_layer = layer_number(arguments.top_layer)
    entries = net_entries(text)
    replacements = []
    new_wires = []
    for net in touched:
        start, end = entries[net]
        head, statements = split_entry(text[start:end])
        new = []
        for routed, routed_entries in passes:
            if net in routed_entries:
                _, new = split_entry(routed[slice(*routed_entries[net])])
                if new:
                    break
        for tokens in new:
            layer, _, via, _ = parse_statement(tokens)
            names = [layer] + (list(via_layers(via)) if via else [])
            if any(layer_number(name) > top_layer for name in names if name.startswith("M")) or \
                    (via and layer_number(via_layers(via)[2]) >= top_layer):
                fail(f"{net}: the router drew {' '.join(tokens)} above the change's layers")
        kept, new = join_branches(statements, new)
        replacements.append((start, end, routed_entry(head, kept + new)))
        for tokens in new:
            layer, points, via, rect = parse_statement(tokens)
            if via:
                layer = via_layers(via)[2]
            if rect is None:
                new_wires.append((net, layer, *points[0], *points[-1]))
        print(f"splice: {net}: {len(kept)} kept and {len(new)} new wire statements")
    for start, end, entry in sorted(replacements, key=lambda item: -item[0]):
        text = text[:start] + entry + text[end:]

    start_text = open(arguments.start).read()
    if components(start_text) != components(text):
        fail(f"the components differ from {arguments.start}")
    print(f"splice: components equal {arguments.start}'s, {len(touched)} nets rewired")
    open(arguments.output, "w").write(text)
    with open(arguments.new_wires, "w") as handle:
        for row in new_wires:
            handle.write(" ".join(str(value) for value in row) + "\n")


def spef_drop(arguments):
    touched = set(read_touched(arguments.touched))
    text = open(arguments.spef).read()
    names = {}
    start = max(text.find("*NAME_MAP"), 0)
    for line in text[start:text.find("*D_NET")].splitlines()[1:]:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0]] = fields[1].replace("\\", "")
    kept = []
    dropped = 0
    position = 0
    while True:
        begin = text.find("*D_NET ", position)
        if begin < 0:
            kept.append(text[position:])
            break
        finish = text.find("*END", begin)
        if finish < 0:
            fail(f"{arguments.spef}: a net without *END")
        finish = text.find("\n", finish) + 1
        kept.append(text[position:begin])
        name = text[begin:text.find("\n", begin)].split()[1]
        if names.get(name, name).replace("\\", "") in touched:
            dropped += 1
        else:
            kept.append(text[begin:finish])
        position = finish
    missing = len({name.replace("\\", "") for name in touched}) - dropped
    print(f"spef: {dropped} touched nets left out, {missing} of them new")
    open(arguments.output, "w").write("".join(kept))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("prune")
command.add_argument("--def-file", required=True)
command.add_argument("--touched", required=True)
command.add_argument("--top-layer", required=True, help="highest metal that the change may use, as M3")
command.add_argument("--output", required=True)
command.add_argument("--attach", required=True)
command.set_defaults(run=prune)
command = commands.add_parser("splice")
command.add_argument("--def-file", required=True, help="the pruned DEF")
command.add_argument("--routed", required=True, help="the router's DEF of the new branches")
command.add_argument("--touched", required=True)
command.add_argument("--start", required=True, help="the released DEF")
command.add_argument("--top-layer", required=True)
command.add_argument("--output", required=True)
command.add_argument("--new-wires", required=True, help="list of the new segments and vias, for the picture")
command.set_defaults(run=splice)
command = commands.add_parser("spef-drop")
command.add_argument("--spef", required=True, help="the released parasitics")
command.add_argument("--touched", required=True)
command.add_argument("--output", required=True)
command.set_defaults(run=spef_drop)
arguments = parser.parse_args()
arguments.run(arguments)
