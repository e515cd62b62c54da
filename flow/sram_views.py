#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def group_end(text, start):
    depth = 0
    index = start
    while index < len(text):
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        character = text[index]
        if character == '"':
            index = text.index('"', index + 1)
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def strip_power(text):
    groups = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS), re.M)
    while True:
        match = groups.search(text)
        if not match:
            break
        end = group_end(text, match.end() - 1)
        if text[end:end + 1] == "\n":
            end += 1
        text = text[:match.start()] + text[end:]
    attributes = re.compile(r"^[ \t]*(%s)\s*:[^;]*;[ \t]*\n" % "|".join(POWER_ATTRIBUTES), re.M)
    return attributes.sub("", text)


parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="the kit's Liberty of one memory")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

try:
    text = pathlib.Path(arguments.kit).read_text()
    view = strip_power(text)
except (OSError, ValueError) as error:
    sys.exit(f"sram_views: {arguments.kit}: {error}")
pathlib.Path(arguments.out).write_text(view)
print(f"sram_views: {arguments.out}, {len(text.splitlines()) - len(view.splitlines())} lines of power left out")
