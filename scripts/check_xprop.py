#!/usr/bin/env python3
# ==========================================================================
# check_xprop.py
# Four-state reset check of the RTL or a netlist
# ==========================================================================
"""Run the four-state reset bench on the RTL, or on a netlist with cell
models made from Liberty, and pass only when the simulator exits 0 and the
bench reports no unknown control output. The simulator command is a
template from --sim or AME_SIM, in which {files} and {top} are replaced."""

import argparse
import os
import pathlib
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cell_models  # noqa: E402
import liberty  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "ame_xprop_tb"


def read_list(path, root):
    """Source paths of a file list, relative ones taken from root."""
    paths = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].split("#", 1)[0].strip()
        if not line:
            continue
        if line.startswith("-") or line.startswith("+"):
            raise ValueError(f"{path}: options are not supported in the list ({line})")
        entry = pathlib.Path(line)
        paths.append(entry if entry.is_absolute() else (root / entry).resolve())
    return paths


def run(command, log, seconds):
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        pathlib.Path(log).write_text(f"{error}\n")
        code = "not started"
    return code, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", help="gate-level netlist of ame (default: the RTL)")
    parser.add_argument("--sim", default=os.environ.get("AME_SIM"), help="simulator command template")
    parser.add_argument("--sources", default=str(ROOT / "rtl" / "files.f"), help="RTL file list")
    parser.add_argument("--bench", default=str(ROOT / "tests" / "xprop" / "files.f"), help="bench file list")
    parser.add_argument("--build", help="work folder (default: build/checks/xprop_rtl or xprop_NETLIST)")
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--liberty", nargs="*", help="Liberty files for the cell models")
    args = parser.parse_args()

    subject = args.netlist or "RTL"
    if not args.sim:
        print(f"FAIL xprop {subject}: no simulator command (--sim or AME_SIM)")
        return 1
    stem = pathlib.Path(args.netlist).name.split(".")[0] if args.netlist else "rtl"
    build = pathlib.Path(args.build or ROOT / "build" / "checks" / f"xprop_{stem}")
    build.mkdir(parents=True, exist_ok=True)

    try:
        bench = read_list(args.bench, ROOT)
        if args.netlist:
            netlist = pathlib.Path(args.netlist).resolve()
            if not netlist.is_file():
                raise ValueError(f"no netlist {netlist}")
            paths = args.liberty or liberty.default_paths()
            cells = liberty.read(paths)
            models = build / "cells.v"
            cell_models.write(cells, models, [pathlib.Path(path).name for path in paths])
            # the bench's own clock-gate model gives way to the generated one
            bench = [path for path in bench if path.stem not in cells or cells[path.stem].macro]
            sources = [netlist, models.resolve()]
        else:
            sources = read_list(args.sources, ROOT)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL xprop {subject}: {error}")
        return 1
    missing = [str(path) for path in sources + bench if not path.is_file()]
    if missing:
        print(f"FAIL xprop {subject}: missing {' '.join(missing)}")
        return 1

    file_list = build / "run.f"
    file_list.write_text("".join(f"{path}\n" for path in sources + bench))
    try:
        command = shlex.split(args.sim.format(files=file_list, top=TOP))
    except (KeyError, IndexError, ValueError) as error:
        print(f"FAIL xprop {subject}: simulator command template: {error}")
        return 1
    log = build / "sim.log"
    code, seconds = run(command, log, args.timeout)

    lines = log.read_text(errors="replace").splitlines()
    reports = [line for line in lines if "XPROP" in line]
    passed = code == 0 and any(line.startswith("XPROP PASS") for line in reports) \
        and not any("XPROP FAIL" in line for line in reports)
    for line in reports:
        print(line)
    if passed:
        print(f"PASS xprop {subject}: {seconds:.1f} s, log {log}")
        return 0
    if not reports:
        for line in lines[-20:]:
            print(line)
    print(f"FAIL xprop {subject}: simulator exit {code}, {seconds:.1f} s, log {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
