#!/usr/bin/env python3
"""Check that the top's IR-drop feed points in the sign-off configuration match its final layout."""
import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config", required=True)
args = parser.parse_args()

try:
    result = subprocess.run([sys.executable, "flow/bump_sources.py", args.def_file],
                            capture_output=True, text=True, check=True)
except subprocess.CalledProcessError as error:
    print(error.stderr.strip())
    print("FAIL check_bump_sources: the feed points could not be generated")
    sys.exit(1)

expected = {}
for line in result.stdout.splitlines():
    match = re.match(r"(VDD|VSS) = (.*)$", line)
    if match:
        expected[match.group(1)] = match.group(2)

written = {}
for line in open(args.config):
    match = re.match(r"(?:sources\.)?(VDD|VSS) = (.*)$", line.strip())
    if match:
        written[match.group(1)] = match.group(2)

failed = False
for net in ("VDD", "VSS"):
    points = expected.get(net, "").count("[\"")
    if net not in written:
        print("check_bump_sources: %s has no feed points in %s" % (net, args.config))
        failed = True
    elif written[net] != expected.get(net):
        print("check_bump_sources: %s feed points in %s differ from those of %s" % (net, args.config, args.def_file))
        failed = True
    else:
        print("check_bump_sources: %s, %d points on the M9 straps" % (net, points))
print("FAIL check_bump_sources" if failed else "PASS check_bump_sources")
sys.exit(1 if failed else 0)
