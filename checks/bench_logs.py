#!/usr/bin/env python3
"""Compare the bench logs of a sign-off run with a reference list of their digests."""
import argparse
import hashlib
import pathlib
import re
import sys

# the simulator's own report at the end of each run carries wall and cpu times
REPORT_PREFIXES = ("- S i m u l a t i o n", "- Verilator:")

# the simulator names the bench by its path where it finishes, which depends on the checkout
FINISH = re.compile(r"^- \S*?(tb/[^/\s]+:\d+: Verilog \$finish)$")


def digest(path):
    lines = path.read_text().splitlines()
    kept = [FINISH.sub(r"- \1", line) for line in lines if not line.startswith(REPORT_PREFIXES)]
    if not any(line.startswith("SIGNOFF ") or line.strip() for line in kept):
        raise SystemExit(f"FAIL bench_logs: {path} holds no bench output")
    return hashlib.sha256("\n".join(kept).encode()).hexdigest(), len(kept)


def run_logs(folder):
    logs = sorted(folder.glob("run.*.log"))
    if not logs:
        raise SystemExit(f"FAIL bench_logs: no run logs in {folder}")
    return {log.name: digest(log) for log in logs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, type=pathlib.Path, help="a sign-off run's bench folder")
    parser.add_argument("--reference", required=True, type=pathlib.Path)
    parser.add_argument("--write", action="store_true", help="write the reference from this run")
    parser.add_argument("--source", default="", help="the run that the written reference comes from")
    args = parser.parse_args()

    found = run_logs(args.bench)
    if args.write:
        with args.reference.open("w") as out:
            out.write(f"# written by checks/bench_logs.py --write from {args.source}\n")
            for name, (sha, count) in found.items():
                out.write(f"{name}\t{sha}\t{count}\n")
        print(f"bench_logs: {len(found)} logs written to {args.reference}")
        return

    expected = {}
    for line in args.reference.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"FAIL bench_logs: unparsed line in {args.reference}: {line}")
        expected[fields[0]] = (fields[1], int(fields[2]))

    failures = []
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            failures.append(f"{name} missing from {args.bench}")
        elif name not in expected:
            failures.append(f"{name} not in {args.reference}")
        elif found[name] != expected[name]:
            failures.append(f"{name} differs ({found[name][1]} lines against {expected[name][1]})")
    for failure in failures:
        print(f"bench_logs: {failure}")
    if failures:
        print(f"FAIL bench_logs: {len(failures)} of {len(expected)} runs differ from {args.reference}")
        sys.exit(1)
    print(f"PASS bench_logs: {len(found)} runs equal {args.reference}")


if __name__ == "__main__":
    main()
