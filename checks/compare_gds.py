#!/usr/bin/env python3
"""Compare two GDSII streams record by record, leaving out only the time stamps
of the BGNLIB and BGNSTR records, which a stream writer sets to the time of
writing. Used to compare the layouts of two builds:

    python3 checks/compare_gds.py BUILD_A/eic_pipe/6_final.gds BUILD_B/eic_pipe/6_final.gds

Prints SAME with the record count, or DIFF with the first differing record and
exits 1. A stream that can't be read exits 2."""
import sys

TIME_STAMPED = (0x01, 0x05)   # BGNLIB, BGNSTR


def records(path):
    try:
        data = open(path, "rb").read()
    except OSError as error:
        print(f"ERROR compare_gds: {error}")
        sys.exit(2)
    i = 0
    while i < len(data):
        length = int.from_bytes(data[i:i + 2], "big")
        if length < 4:
            if data[i:].strip(b"\0") == b"":
                break
            print(f"ERROR compare_gds: record of length {length} at byte {i} of {path}")
            sys.exit(2)
        kind = data[i + 2]
        body = b"" if kind in TIME_STAMPED else data[i + 4:i + length]
        yield i, kind, body
        i += length


if len(sys.argv) != 3:
    print("usage: compare_gds.py A.gds B.gds")
    sys.exit(2)
a = list(records(sys.argv[1]))
b = list(records(sys.argv[2]))
if not a or a[-1][1] != 0x04 or not b or b[-1][1] != 0x04:
    print("ERROR compare_gds: a stream does not end in ENDLIB")
    sys.exit(2)
for (offset_a, kind_a, body_a), (offset_b, kind_b, body_b) in zip(a, b):
    if kind_a != kind_b or body_a != body_b:
        print(f"DIFF compare_gds: record at byte {offset_a} of A and {offset_b} of B, types {kind_a:#04x} and {kind_b:#04x}")
        sys.exit(1)
if len(a) != len(b):
    print(f"DIFF compare_gds: {len(a)} records in A, {len(b)} in B")
    sys.exit(1)
stamps = sum(1 for _, kind, _ in a if kind in TIME_STAMPED)
print(f"SAME compare_gds: {len(a)} records, {stamps} time stamps left out")
