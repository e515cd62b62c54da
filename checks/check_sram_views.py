#!/usr/bin/env python3
import argparse
import re
import sys

NAME = "check_sram_views"
POWER = {"internal_power", "leakage_power", "cell_leakage_power"}
TOKENS = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Statement:
    def __init__(self, name, arguments, value=None, children=None):
        self.name = name
        self.arguments = arguments
        self.value = value
        self.children = children

    def label(self):
        return f"{self.name}({', '.join(self.arguments)})" if self.arguments else self.name


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKENS.match(text, position)
        if not match:
            raise ValueError(f"unreadable text at offset {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith(("/*", "//", "\\")):
            continue
        tokens.append(token)
    return tokens


def parse(tokens, index, closing):
    statements = []
    while True:
        if index >= len(tokens):
            if closing:
                raise ValueError("a group is not closed")
            return statements, index
        if tokens[index] == "}":
            if not closing:
                raise ValueError("a brace closes no group")
            return statements, index + 1
        name = tokens[index]
        index += 1
        if index < len(tokens) and tokens[index] == ":":
            end = index + 1
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            statements.append(Statement(name, [], value=tokens[index + 1:end]))
            index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            arguments = [token for token in tokens[index + 1:end] if token != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                children, index = parse(tokens, index + 1, True)
                statements.append(Statement(name, arguments, children=children))
            else:
                statements.append(Statement(name, arguments, value=[]))
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise ValueError(f"no attribute or group at '{name}'")


def read(path):
    with open(path) as handle:
        statements, _ = parse(tokenize(handle.read()), 0, False)
    return statements


def power_in(statements, path=""):
    found = []
    for statement in statements:
        where = f"{path}/{statement.label()}"
        if statement.name in POWER:
            found.append(where)
        elif statement.children:
            found += power_in(statement.children, where)
    return found


def without_power(statements):
    return [statement for statement in statements if statement.name not in POWER]


def compare(kit, view, path=""):
    kit = without_power(kit)
    view = without_power(view)
    for position in range(max(len(kit), len(view))):
        if position >= len(kit):
            return f"{path}/{view[position].label()} is not in the kit's view"
        if position >= len(view):
            return f"{path}/{kit[position].label()} is missing"
        ours, theirs = view[position], kit[position]
        where = f"{path}/{theirs.label()}"
        if (ours.name, ours.arguments) != (theirs.name, theirs.arguments):
            return f"{path}/{ours.label()} stands where the kit has {theirs.label()}"
        if (ours.children is None) != (theirs.children is None):
            return f"{where} is a group in one view and an attribute in the other"
        if theirs.children is None:
            if ours.value != theirs.value:
                return f"{where} is {' '.join(ours.value)}, the kit's is {' '.join(theirs.value)}"
        else:
            difference = compare(theirs.children, ours.children, where)
            if difference:
                return difference
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("KIT", "VIEW"),
                    help="a kit's Liberty and the view derived from it")
arguments = parser.parse_args()

failed = False
for kit_path, view_path in arguments.pair:
    try:
        kit, view = read(kit_path), read(view_path)
    except (OSError, ValueError) as error:
        print(f"{NAME}: cannot read {kit_path} and {view_path}: {error}")
        failed = True
        continue
    kit_power = power_in(kit)
    left = power_in(view)
    difference = compare(kit, view)
    if not kit_power:
        print(f"{NAME}: {kit_path} has no power to leave out")
        failed = True
    elif left:
        print(f"{NAME}: {view_path} still has power at {left[0]} and {len(left) - 1} more")
        failed = True
    elif difference:
        print(f"{NAME}: {view_path} differs from the kit beyond power: {difference}")
        failed = True
    else:
        print(f"{NAME}: {view_path} equals {kit_path} but for {len(kit_power)} power entries")
print(f"FAIL {NAME}" if failed else f"PASS {NAME}")
sys.exit(1 if failed else 0)
