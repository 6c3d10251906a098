#!/usr/bin/env python3
# ==========================================================================
# check_bench.py
# Every bench run of design.json in Verilator
# ==========================================================================
"""Build the top-level testbench in Verilator and run it once for each
plusargs entry of design.json. A run passes when it exits 0, prints no
BENCH FAIL or %Error and its last line is BENCH PASS."""

import argparse
import json
import re
import pathlib
import subprocess
import sys
import time


def build(design, build_dir, threads):
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--assert",
               "-j", str(threads), "--top-module", bench["top"],
               "-Mdir", str(build_dir / "obj"), "-o", bench["top"]]
    for folder in design.get("inc") or []:
        command.append(f"+incdir+{folder}")
    for folder in bench.get("inc") or []:
        command.append(f"+incdir+{folder}")
    for name, value in (bench.get("defines") or {}).items():
        command.append(f"+define+{name}={value}")
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    command += design["files"] + bench["files"]
    log = build_dir / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        print(f"FAIL bench build, see {log}")
        return None
    return build_dir / "obj" / bench["top"]


def run(binary, plusargs, period_ns, seconds, log):
    words = plusargs.split() + [f"+period_ns={period_ns}"]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(binary)] + words, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=seconds)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    elapsed = time.monotonic() - start
    # The simulator's own report after $finish starts with "- "
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if not line.startswith("- ")]
    last = lines[-1].strip() if lines else ""
    failed = any("BENCH FAIL" in line or "%Error" in line for line in lines)
    passed = code == 0 and not failed and last == "BENCH PASS"
    return passed, code, elapsed, last


def check_figures(log, name, limits):
    """Count the figure limits that a run misses; a figure not printed is a miss."""
    figures = {}
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = int(words[2])
    misses = 0
    for figure, limit in limits.items():
        value = figures.get(figure)
        if value is None:
            print(f"FAIL  {name}: no FIGURE {figure} printed")
            misses += 1
        elif value > limit:
            print(f"FAIL  {name}: {figure} {value} is above {limit}")
            misses += 1
        else:
            print(f"      {name}: {figure} {value}, limit {limit}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/flow/bench")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--plusargs", action="append",
                        help="run these plusargs instead of the design's list (repeatable)")
    parser.add_argument("--figure-max", action="append", default=[], metavar="NAME=VALUE",
                        help="every run must print FIGURE NAME at or below VALUE (repeatable)")
    args = parser.parse_args()
    limits = {}
    for item in args.figure_max:
        name, _, value = item.partition("=")
        limits[name] = int(value)

    design = json.loads(pathlib.Path(args.design).read_text())
    build_dir = pathlib.Path(args.build)
    build_dir.mkdir(parents=True, exist_ok=True)
    binary = build(design, build_dir, args.threads)
    if binary is None:
        return 1

    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    seconds = bench.get("seconds") or 40
    failures = 0
    total = 0.0
    runs = args.plusargs or bench["plusargs"]
    for plusargs in runs:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        log = build_dir / f"{re.sub(r'[^A-Za-z0-9.-]+', '_', name)}.log"
        passed, code, elapsed, last = run(binary, plusargs, period_ns, seconds, log)
        total += elapsed
        failures += not passed
        verdict = "PASS" if passed else "FAIL"
        print(f"{verdict:4}  {name:28} {elapsed:6.1f} s  exit {code}  {last[:60]}")
        failures += check_figures(log, name, limits)
    print(f"{len(runs) - failures} of {len(runs)} runs passed, {total:.1f} s in all")
    if total > seconds:
        print(f"FAIL the runs took {total:.1f} s together, over {seconds} s")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
