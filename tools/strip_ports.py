#!/usr/bin/env python3
"""Copies a flat netlist from stdin to stdout without the named output ports, for eqcheck."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

def keep_port(match):
    ports = [p.strip() for p in match.group(2).split(",")]
    kept = [p for p in ports if p not in names]
    return match.group(1) + ",\n    ".join(kept) + ");"

text = re.sub(r"(module\s+\w+\s*\()([^;]*)\);", keep_port, text, count=1)
for name in names:
    text, declared = re.subn(r"^\s*output\s+(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;\n", "", text, flags=re.M)
    if declared != 1:
        sys.exit(f"strip_ports.py: output {name} declared {declared} times")
    text = re.sub(r"^\s*assign\s+" + re.escape(name) + r"(\[\d+\])?\s*=.*;\n", "", text, flags=re.M)
    if re.search(r"\b" + re.escape(name) + r"\b(\[\d+\])?", text):
        sys.exit(f"strip_ports.py: {name} is still read or driven inside the netlist")
sys.stdout.write(text)
