#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

NAME = "idle_power"
LIMIT = 15.0
FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")


def finish(verdict):
    print(verdict)
    sys.exit(0 if verdict.startswith("PASS") else 1)


def run(command, log, environment=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=7200, env=environment)
    except subprocess.TimeoutExpired:
        finish(f"FAIL {NAME}: {command[0]} ran out of time, see {log}")
    except OSError as error:
        finish(f"FAIL {NAME}: cannot run {command[0]}: {error.strerror}")
    return result.returncode, pathlib.Path(log).read_text(errors="replace")


parser = argparse.ArgumentParser()
parser.add_argument("--sim", required=True, help="the simulator's command")
parser.add_argument("--pnr", required=True, help="the command that runs an OpenROAD script")
parser.add_argument("--bench", action="append", required=True)
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--window-module", required=True)
parser.add_argument("--power-script", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--top-spef", required=True)
parser.add_argument("--pipe-spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--period-ns", required=True, help="clk_core's period in the workload run")
parser.add_argument("--estimated", default="", help="the levels whose parasitics are estimates from placement")
parser.add_argument("--limits", action="append", required=True, help="a limits file with the memories' assumed power")
arguments = parser.parse_args()

inputs = arguments.bench + arguments.netlist + arguments.model + [
    arguments.cells, arguments.window_module, arguments.power_script, arguments.top_spef, arguments.pipe_spef, arguments.sdc]
inputs += arguments.libs.split() + arguments.limits
for path in inputs:
    if not os.access(path, os.R_OK):
        finish(f"FAIL {NAME}: cannot read {path}")

# The memories' Liberty carries no power, so each counts at its assumed figure.
assumed = {}
for path in arguments.limits:
    with open(path, "rb") as handle:
        assumed.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
if not assumed:
    finish(f"FAIL {NAME}: no [power.macro_mw] in {', '.join(arguments.limits)}")
work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
sources = arguments.bench + arguments.netlist + [arguments.cells] + arguments.model
plusargs = ["+test=workload", f"+seed={arguments.seed}", f"+period_ns={arguments.period_ns}"]

# the workload on the netlist, for its windows
status, text = run(shlex.split(arguments.sim) + sources + plusargs, work / "workload.log")
figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, re.M))
if "BENCH PASS" not in text or status != 0:
    finish(f"FAIL {NAME}: the workload run on the netlist did not pass (exit {status}), see {work / 'workload.log'}")
missing = [figure for figure in FIGURES if figure not in figures]
if missing:
    finish(f"FAIL {NAME}: the workload run printed no {', '.join(missing)}")
windows = {"load": (float(figures["load_start_ns"]), float(figures["load_end_ns"])),
           "idle": (float(figures["idle_start_ns"]), float(figures["idle_end_ns"]))}
for window, (start, end) in windows.items():
    if end <= start:
        finish(f"FAIL {NAME}: the {window} window ends at {end} ns, before its start at {start} ns")

# one dump of the cells' pins for each window
dumps = []
for window, (start, end) in windows.items():
    dump = work / f"{window}.vcd"
    dump.unlink(missing_ok=True)
    window_args = [f"+window_vcd={dump.resolve()}", f"+window_from_ns={start}", f"+window_to_ns={end}"]
    status, text = run(shlex.split(arguments.sim) + sources + [arguments.window_module] + plusargs + window_args,
                       work / f"{window}.log")
    if not re.search(r"^WINDOW ", text, re.M) or not dump.is_file():
        finish(f"FAIL {NAME}: the {window} window was not dumped, see {work / (window + '.log')}")
    dumps += [window, str(dump.resolve())]

# power of each window
environment = dict(os.environ,
                   POWER_LIBS=arguments.libs,
                   POWER_NETLISTS=" ".join(arguments.netlist),
                   POWER_TOP_SPEF=arguments.top_spef,
                   POWER_PIPE_SPEF=arguments.pipe_spef,
                   POWER_SDC=arguments.sdc,
                   POWER_MEMORIES=" ".join(sorted(assumed)),
                   POWER_WINDOWS=" ".join(dumps))
status, text = run(shlex.split(arguments.pnr) + [arguments.power_script], work / "power.log", environment)
power = {}
for window, cells, sequential, combinational, clock, macros in re.findall(
        r"^POWER (\w+) cells (\S+) sequential (\S+) combinational (\S+) clock (\S+) macros (\S+)$", text, re.M):
    power[window] = [float(value) for value in (cells, sequential, combinational, clock, macros)]
if status != 0 or set(power) != set(windows):
    finish(f"FAIL {NAME}: the power analysis ended with {status} and {len(power)} of 2 windows, see {work / 'power.log'}")
memories = {master: int(count) for master, count in re.findall(r"^MEMORY (\w+) (\d+)$", text, re.M)}
if set(memories) != set(assumed) or not all(memories.values()):
    finish(f"FAIL {NAME}: memories found {memories}, against the assumed figures of {sorted(assumed)}")
memory_mw = sum(count * assumed[master] for master, count in memories.items())

# The dumps take gigabytes at full size, so they go once they are read.
for window in windows:
    (work / f"{window}.vcd").unlink()

for window, (start, end) in windows.items():
    cells, sequential, combinational, clock, macros = power[window]
    print(f"{window}: {start:.1f} to {end:.1f} ns, standard cells {1e3 * cells:.3f} mW (sequential {1e3 * sequential:.3f}, "
          f"combinational {1e3 * combinational:.3f}, clock {1e3 * clock:.3f}), {sum(memories.values())} memories "
          f"at {memory_mw:.1f} mW assumed, left out")
if power["load"][0] <= 0:
    finish(f"FAIL {NAME}: no standard-cell power under load")
share = 100.0 * power["idle"][0] / power["load"][0]
estimated = " and ".join(arguments.estimated.split())
print(f"idle over full load: {share:.1f}%, limit {LIMIT:.0f}%, typical corner"
      + (f", parasitics of {estimated} estimated from placement" if estimated else ""))
if share > LIMIT:
    finish(f"FAIL {NAME}: idle standard-cell power is {share:.1f}% of full load")
finish(f"PASS {NAME}")
