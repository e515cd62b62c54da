#!/usr/bin/env python3
import argparse
import collections
import pathlib
import random
import re
import shlex
import subprocess
import sys

NAME = "scan_shift_sim"
MARGIN = 64


def finish(verdict):
    print(verdict)
    sys.exit(0 if verdict.startswith("PASS") else 1)


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        finish(f"FAIL {NAME}: cannot read {path}: {error.strerror}")


# {chain: flops} from a stitching report of lines 'chain instance'
def chain_lengths(path):
    lengths = collections.Counter()
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            finish(f"FAIL {NAME}: {path} line {number} is no 'chain instance' pair")
        lengths[int(fields[0])] += 1
    return lengths


# [(direction, width, name)] of a module's ports
def ports(path, module):
    text = read(path)
    match = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        finish(f"FAIL {NAME}: no module {module} in {path}")
    found = []
    for direction, msb, lsb, port in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;",
                                                 match.group(1), re.M):
        found.append((direction, abs(int(msb) - int(lsb)) + 1 if msb else 1, port))
    if not found:
        finish(f"FAIL {NAME}: no ports read of {module} in {path}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--sim", required=True, help="the simulator's command")
parser.add_argument("--top", required=True, choices=["eic_pipe", "eic_top"])
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--pipe-chains", required=True)
parser.add_argument("--top-chains")
parser.add_argument("--work", required=True)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

# expected lengths: a partition's own chains, and at the top its own and those through each copy
pipe = chain_lengths(arguments.pipe_chains)
if sorted(pipe) != list(range(8)):
    finish(f"FAIL {NAME}: the partition's report names chains {sorted(pipe)}, not 0 to 7")
if arguments.top == "eic_pipe":
    lengths = dict(pipe)
else:
    if not arguments.top_chains:
        finish(f"FAIL {NAME}: the top's stitching report is not given")
    own = chain_lengths(arguments.top_chains)
    if sorted(own) != list(range(32, 36)):
        finish(f"FAIL {NAME}: the top's report names chains {sorted(own)}, not 32 to 35")
    lengths = {8 * copy + chain: pipe[chain] for copy in range(4) for chain in range(8)}
    lengths.update(own)
chains = len(lengths)

top_ports = None
for netlist in arguments.netlist:
    if re.search(rf"^\s*module\s+{arguments.top}\b", read(netlist), re.M):
        top_ports = ports(netlist, arguments.top)
if top_ports is None:
    finish(f"FAIL {NAME}: no netlist holds {arguments.top}")
widths = {port: width for _, width, port in top_ports}
if widths.get("scan_in") != chains or widths.get("scan_out") != chains:
    finish(f"FAIL {NAME}: {arguments.top} has {widths.get('scan_in')} scan inputs for {chains} chains")
clocks = [port for port in ("clk_core", "clk_cpu") if port in widths]

# patterns: each chain gets random bits, and the scan inputs are unknown before the first
cycles = max(lengths.values()) + MARGIN + 1
generator = random.Random(arguments.seed)
patterns = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
pattern_file = work / "patterns.txt"
pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in patterns))

# shift mode: scan_en and test_mode high, resets released, both clocks at 100 MHz in phase
lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
for direction, width, port in top_ports:
    vector = f"[{width - 1}:0] " if width > 1 else ""
    if direction == "output":
        lines.append(f"  wire {vector}{port};")
    elif port in clocks:
        lines.append(f"  logic {port} = 1'b0;")
    elif port == "scan_in":
        lines.append(f"  logic {vector}{port} = 'x;")
    elif port in ("scan_en", "test_mode") or port.startswith("rst_"):
        lines.append(f"  logic {vector}{port} = '1;")
    else:
        lines.append(f"  logic {vector}{port} = '0;")
lines += [f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];",
          f"  {arguments.top} dut (.*);"]
lines += [f"  always #5 {clock} = ~{clock};" for clock in clocks]
lines += ["  initial begin",
          f'    $readmemb("{pattern_file.resolve()}", pattern);',
          f"    for (int t = 0; t < {cycles}; t++) begin",
          f"      @(negedge {clocks[0]});",
          '      $display("SHIFT %0d %b", t, scan_out);',
          "      scan_in = pattern[t];",
          "    end",
          "    $finish;",
          "  end",
          "endmodule"]
bench = work / "scan_shift_tb.sv"
bench.write_text("\n".join(lines) + "\n")

command = shlex.split(arguments.sim) + [str(bench)] + arguments.netlist + [arguments.cells] + arguments.model
log = work / "sim.log"
try:
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
except subprocess.TimeoutExpired:
    finish(f"FAIL {NAME}: the simulation ran out of time, see {log}")
samples = {}
for line in read(log).splitlines():
    match = re.match(r"SHIFT (\d+) ([01xzXZ]+)$", line)
    if match:
        samples[int(match.group(1))] = match.group(2).lower()[::-1]
if result.returncode != 0 or len(samples) != cycles:
    finish(f"FAIL {NAME}: the simulation ended with {result.returncode} after {len(samples)} of {cycles} cycles, see {log}")

# Each flop's QN feeds the next one's SI, so a chain of L flops delivers its input inverted when L is odd.
# The output is unknown until the flops' unknown start has left the chain, so it must turn known after
# exactly L cycles and then carry the pattern.
failures = []
for chain, length in sorted(lengths.items()):
    inversion = length % 2
    early = samples[length - 1][chain]
    if early != "x":
        failures.append(f"chain {chain} shows {early} at cycle {length - 1}, before its {length} flops can have filled")
        continue
    expected = [patterns[t - length][chain] ^ inversion for t in range(length, length + MARGIN)]
    seen = [samples[t][chain] for t in range(length, length + MARGIN)]
    if seen != [str(bit) for bit in expected]:
        inverted = [str(bit ^ 1) for bit in expected]
        reason = "the pattern with the wrong polarity" if seen == inverted else "no copy of the pattern"
        failures.append(f"chain {chain} of {length} flops gives {reason} from cycle {length} on")

through = sum(1 for chain in lengths if arguments.top == "eic_top" and chain < 32)
print(f"{NAME}: {arguments.top}, {chains} chains ({through} through the partitions), "
      f"{min(lengths.values())} to {max(lengths.values())} flops, {cycles} shift cycles at 100 MHz")
print("chains checked: out after exactly their length, unknown one cycle before, inverted where the length is odd")
for failure in failures[:10]:
    print(f"chain fault: {failure}")
if failures:
    finish(f"FAIL {NAME}: {len(failures)} of {chains} chains wrong")
finish(f"PASS {NAME}")
