#!/usr/bin/env python3
"""Write a copy of a Liberty file without one cell's timing groups from one related pin."""
import argparse
import gzip
import re


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--related-pin", required=True)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    text = read(args.source)
    cell = re.search(r"\bcell\s*\(\s*%s\s*\)" % re.escape(args.cell), text)
    if not cell:
        raise SystemExit(f"drop_arcs.py: no cell {args.cell} in {args.source}")
    cell_end = group_end(text, cell.start())
    body = text[cell.start():cell_end]

    kept = []
    position = 0
    dropped = 0
    related = re.compile(r'related_pin\s*:\s*"?%s"?\s*;' % re.escape(args.related_pin))
    for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
        if timing.start() < position:
            continue
        end = group_end(body, timing.start())
        if related.search(body[timing.start():end]):
            kept.append(body[position:timing.start()])
            position = end
            dropped += 1
    kept.append(body[position:])
    if not dropped:
        raise SystemExit(f"drop_arcs.py: {args.cell} has no timing group from {args.related_pin}")

    with open(args.output, "w") as handle:
        handle.write(text[:cell.start()] + "".join(kept) + text[cell_end:])
    print(f"drop_arcs.py: {dropped} timing groups of {args.cell} from {args.related_pin} left out of {args.output}")


if __name__ == "__main__":
    main()
