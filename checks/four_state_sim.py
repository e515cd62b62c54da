#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

NAME = "four_state_sim"
CONTROL = re.compile(r"(_valid|^cpu_tvalid|^cpu_tlast|^desc_kind)$")

# times in ns: both resets from the start, checks once the reset has reached every register
CPU_PERIOD = 4.0
RESET_NS = 40.0
CHECK_FROM_NS = 24.0
RUN_CYCLES = 300


def finish(verdict):
    print(verdict)
    sys.exit(0 if verdict.startswith("PASS") else 1)


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        finish(f"FAIL {NAME}: cannot read {path}: {error.strerror}")


# [(direction, width, name)] of a module's ports
def ports(path, module):
    match = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule", read(path), re.S | re.M)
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
parser.add_argument("--work", required=True)
parser.add_argument("--period-ns", type=float, required=True, help="clk_core's period")
parser.add_argument("--register", action="append", default=[], help="an instance whose QN must be known after reset too")
arguments = parser.parse_args()

top_ports = None
for netlist in arguments.netlist:
    if re.search(rf"^\s*module\s+{arguments.top}\b", read(netlist), re.M):
        top_ports = ports(netlist, arguments.top)
if top_ports is None:
    finish(f"FAIL {NAME}: no netlist holds {arguments.top}")
controls = [port for direction, _, port in top_ports if direction == "output" and CONTROL.search(port)]
if not controls:
    finish(f"FAIL {NAME}: {arguments.top} has no control outputs")
names = {port for _, _, port in top_ports}
if "clk_core" not in names:
    finish(f"FAIL {NAME}: {arguments.top} has no clk_core")

# functional mode from an unknown start: inputs low, no header, the CPU ready
lines = ["`timescale 1ns/1ps", "module four_state_tb;"]
for direction, width, port in top_ports:
    vector = f"[{width - 1}:0] " if width > 1 else ""
    if direction == "output":
        lines.append(f"  wire {vector}{port};")
    elif port in ("clk_core", "clk_cpu"):
        lines.append(f"  logic {port} = 1'b0;")
    elif port == "cpu_tready":
        lines.append(f"  logic {port} = 1'b1;")
    else:
        lines.append(f"  logic {vector}{port} = '0;")
lines += [f"  {arguments.top} dut (.*);",
          "  int checks = 0;",
          "  int unknown = 0;",
          f"  always #{arguments.period_ns / 2:.4f} clk_core = ~clk_core;"]
if "clk_cpu" in names:
    lines.append(f"  always #{CPU_PERIOD / 2:.4f} clk_cpu = ~clk_cpu;")
lines += ["  task automatic look();",
          f"    if ($realtime >= {CHECK_FROM_NS}) begin",
          "      checks++;"]
for port in controls:
    lines += [f"      if ($isunknown({port})) begin",
              "        unknown++;",
              "        if (unknown <= 20)",
              f'          $display("UNKNOWN {port} %b at %0.3f ns", {port}, $realtime);',
              "      end"]
for register in arguments.register:
    reference = f"dut.\\{register} .QN" if re.search(r"[^\w]", register) else f"dut.{register}.QN"
    lines += [f"      if ($isunknown({reference})) begin",
              "        unknown++;",
              "        if (unknown <= 20)",
              f'          $display("UNKNOWN {register}/QN %b at %0.3f ns", {reference}, $realtime);',
              "      end"]
lines += ["    end",
          "  endtask",
          "  always @(negedge clk_core) look();"]
if "clk_cpu" in names:
    lines.append("  always @(negedge clk_cpu) look();")
resets = [port for port in names if port.startswith("rst_")]
lines += ["  initial begin"]
lines += [f"    {port} = 1'b0;" for port in resets]
lines += [f"    #{RESET_NS};"]
lines += [f"    {port} = 1'b1;" for port in resets]
lines += [f"    repeat ({RUN_CYCLES}) @(posedge clk_core);",
          '    $display("CHECKS %0d UNKNOWN %0d", checks, unknown);',
          "    $finish;",
          "  end",
          "endmodule"]
work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
bench = work / "four_state_tb.sv"
bench.write_text("\n".join(lines) + "\n")

command = shlex.split(arguments.sim) + [str(bench)] + arguments.netlist + [arguments.cells] + arguments.model
log = work / "sim.log"
try:
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
except subprocess.TimeoutExpired:
    finish(f"FAIL {NAME}: the simulation ran out of time, see {log}")
text = read(log)
summary = re.search(r"^CHECKS (\d+) UNKNOWN (\d+)$", text, re.M)
if result.returncode != 0 or not summary:
    finish(f"FAIL {NAME}: the simulation ended with {result.returncode} and no summary, see {log}")
checks, unknown = int(summary.group(1)), int(summary.group(2))
if checks == 0:
    finish(f"FAIL {NAME}: no output was sampled, see {log}")

print(f"{NAME}: {arguments.top} from unknown registers and memories, resets low for {RESET_NS:.0f} ns, "
      f"then {RUN_CYCLES} clk_core cycles")
print(f"controls: {', '.join(controls)}")
if arguments.register:
    print(f"registers: {', '.join(arguments.register)}")
print(f"sampled at {checks} clock edges from {CHECK_FROM_NS:.0f} ns, {unknown} unknown")
for port, value, time in re.findall(r"^UNKNOWN (\S+) (\S+) at (\S+) ns$", text, re.M)[:5]:
    print(f"unknown: {port} is {value} at {time} ns")
if unknown:
    finish(f"FAIL {NAME}: {unknown} unknown control outputs or registers after reset")
finish(f"PASS {NAME}")
