#!/usr/bin/env python3
# ==========================================================================
# check_mutants.py
# Listed RTL mutants against the unit benches
# ==========================================================================
"""Apply each listed mutation to a copy of the RTL and run its unit bench on
it. Every unit bench must pass on the unchanged RTL, and every mutant must
make its bench fail. The simulator command is a template from --sim or
AME_SIM, in which {files} and {top} are replaced."""

import argparse
import concurrent.futures
import difflib
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed\s*$")


# --------------------------------------------------------------------------
# List and sources
# --------------------------------------------------------------------------

def read_config(path):
    config = tomllib.loads(pathlib.Path(path).read_text())
    units = {}
    for unit in config.get("unit", []):
        for key in ("name", "files", "top"):
            if key not in unit:
                raise ValueError(f"{path}: a unit has no {key}")
        units[unit["name"]] = unit
    mutants = config.get("mutant", [])
    if not mutants:
        raise ValueError(f"{path}: no mutant listed")
    names = set()
    for mutant in mutants:
        for key in ("name", "file", "line", "original", "mutated", "unit"):
            if key not in mutant:
                raise ValueError(f"{path}: mutant {mutant.get('name', '?')} has no {key}")
        if not (ROOT / mutant["file"]).resolve().is_relative_to(RTL):
            raise ValueError(f"{path}: mutant {mutant['name']} is not in rtl/ ({mutant['file']})")
        if mutant["unit"] not in units:
            raise ValueError(f"{path}: mutant {mutant['name']} names no listed unit ({mutant['unit']})")
        if mutant["name"] in names:
            raise ValueError(f"{path}: mutant {mutant['name']} listed twice")
        names.add(mutant["name"])
    return units, mutants


def read_list(path):
    """Sources of a unit's file list. The entries count from the list's
    folder when the first one is found there, else from the root. A copy of
    the sources below the root finds the root's own files from the root."""
    path = ROOT / path
    entries = []
    for line in path.read_text().splitlines():
        line = line.split("//", 1)[0].split("#", 1)[0].strip()
        if not line:
            continue
        if line.startswith("-") or line.startswith("+"):
            raise ValueError(f"{path}: options are not supported in the list ({line})")
        entries.append(line)
    if not entries:
        raise ValueError(f"{path}: empty list")
    base = path.parent if (path.parent / entries[0]).is_file() else ROOT
    return [(base / entry).resolve() for entry in entries]


def mutate(mutant, copy):
    """Apply the mutation to the copy of its file. The original text must
    stand exactly once in the file; a line other than the listed one is
    reported but allowed, since edits elsewhere move it. Where the text
    stands on several lines, 'after' names text that must stand on the
    nearest line above the mutated one that holds any of it, and the hit
    must be the only one that follows it."""
    source = ROOT / mutant["file"]
    text = source.read_text()
    lines = text.splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines, 1) if mutant["original"] in line]
    if "after" in mutant:
        anchors = [number for number, line in enumerate(lines, 1) if mutant["after"] in line]
        if len(anchors) != 1:
            raise ValueError(f"'{mutant['after']}' stands on {len(anchors)} lines of {mutant['file']}, not one")
        hits = [number for number in hits if number > anchors[0]][:1]
        if not hits or any(line.strip() == "" for line in lines[anchors[0]:hits[0] - 1]):
            raise ValueError(f"'{mutant['original']}' does not follow '{mutant['after']}' "
                             f"in one block of {mutant['file']}")
    elif len(hits) != 1 or text.count(mutant["original"]) != 1:
        raise ValueError(f"'{mutant['original']}' stands {text.count(mutant['original'])} times "
                         f"in {mutant['file']}, not once")
    number = hits[0]
    lines[number - 1] = lines[number - 1].replace(mutant["original"], mutant["mutated"])
    target = copy / source.relative_to(ROOT)
    target.write_text("".join(lines))
    diff = difflib.unified_diff(text.splitlines(keepends=True), lines,
                                f"a/{mutant['file']}", f"b/{mutant['file']}")
    return number, "".join(diff)


# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

def wrapper(unit, folder):
    """A top that sets the bench's parameters, so that no simulator option
    is needed for them."""
    parameters = unit.get("parameters") or {}
    if not parameters:
        return None, unit["top"]
    name = unit["top"] + "".join(f"_{key}{value}" for key, value in sorted(parameters.items()))
    settings = ", ".join(f".{key}({value})" for key, value in sorted(parameters.items()))
    path = folder / f"{name}.sv"
    path.write_text(f"module {name};\n  {unit['top']} #({settings}) bench ();\nendmodule\n")
    return path, name


def simulate(sim, unit, sources, vectors, folder, seconds):
    """Run one unit bench in its own folder. Returns the exit code (or
    'time-out', 'not started'), the bench's summary line and the seconds."""
    folder.mkdir(parents=True, exist_ok=True)
    top_file, top = wrapper(unit, folder)
    files = sources + ([top_file] if top_file else [])
    file_list = folder / "run.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    command = shlex.split(sim.format(files=file_list, top=top))
    command += [word.format(vectors=vectors) for word in unit.get("plusargs", [])]
    (folder / "run.cmd").write_text(shlex.join(command) + "\n")
    log = folder / "sim.log"
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=folder, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=seconds)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        log.write_text(f"{error}\n")
        code = "not started"
    elapsed = time.monotonic() - start
    summary = None
    first_error = None
    for line in log.read_text(errors="replace").splitlines():
        if SUMMARY.match(line.strip()):
            summary = SUMMARY.match(line.strip())
        elif first_error is None and re.search(r"\b(ERROR|FAIL|FATAL|Error)\b", line):
            first_error = line.strip()
    return code, summary, first_error, elapsed, log


def generate(unit, build):
    """Vectors of a unit from its generator, once for all its runs."""
    vectors = build / "vectors" / unit["name"]
    if not unit.get("generator"):
        return vectors
    vectors.parent.mkdir(parents=True, exist_ok=True)
    log = build / "vectors" / f"{unit['name']}.log"
    with open(log, "w") as handle:
        result = subprocess.run([sys.executable, str(ROOT / unit["generator"]), str(vectors)],
                                cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"generator of {unit['name']} exited {result.returncode}, see {log}")
    return vectors


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    global ROOT, RTL
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("list", nargs="?", default=str(ROOT / "tests" / "unit" / "mutants.toml"),
                        help="units and mutants (default: tests/unit/mutants.toml)")
    parser.add_argument("--sim", default=os.environ.get("AME_SIM"), help="simulator command template")
    parser.add_argument("--build", default=str(ROOT / "build" / "mutants"), help="work folder")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--timeout", type=float, default=900, help="seconds a run may take")
    parser.add_argument("--only", nargs="*", help="mutant names to run (default: all)")
    parser.add_argument("--root", help="source tree whose rtl/ and tests/ the list names (default: this one)")
    args = parser.parse_args()

    # a patched copy of the sources has its own tree
    if args.root:
        ROOT = pathlib.Path(args.root).resolve()
        RTL = ROOT / "rtl"

    if not args.sim:
        print("FAIL mutants: no simulator command (--sim or AME_SIM)")
        return 1
    try:
        units, mutants = read_config(args.list)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL mutants: {error}")
        return 1
    if args.only:
        unknown = set(args.only) - {mutant["name"] for mutant in mutants}
        if unknown:
            print(f"FAIL mutants: not listed: {' '.join(sorted(unknown))}")
            return 1
        mutants = [mutant for mutant in mutants if mutant["name"] in args.only]

    # Only the folders that this script writes are cleared, so that a
    # mistyped --build removes nothing else.
    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    used = sorted({mutant["unit"] for mutant in mutants})
    own = [build / "vectors"] + [build / f"original_{name}" for name in used] \
        + [build / mutant["name"] for mutant in mutants]
    for folder in own:
        if folder.exists():
            shutil.rmtree(folder)

    # vectors and file lists
    try:
        vectors = {name: generate(units[name], build) for name in used}
        sources = {name: read_list(units[name]["files"]) for name in used}
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL mutants: {error}")
        return 1
    missing = [str(path) for name in used for path in sources[name] if not path.is_file()]
    if missing:
        print(f"FAIL mutants: missing {' '.join(missing)}")
        return 1

    # mutated copies of the RTL
    jobs = []
    failures = 0
    for mutant in mutants:
        folder = build / mutant["name"]
        copy = folder / "src"
        if (ROOT / mutant["file"]).resolve() not in sources[mutant["unit"]]:
            print(f"FAIL {mutant['name']}: {mutant['file']} is not a source of unit {mutant['unit']}")
            failures += 1
            continue
        shutil.copytree(RTL, copy / "rtl")
        try:
            number, diff = mutate(mutant, copy)
        except (OSError, ValueError) as error:
            print(f"FAIL {mutant['name']}: {error}")
            failures += 1
            continue
        (folder / "mutation.diff").write_text(diff)
        if number != mutant["line"]:
            print(f"note: {mutant['name']}: the text stands on line {number}, listed as {mutant['line']}")
        mutated = [copy / path.relative_to(ROOT) if path.is_relative_to(RTL) else path
                   for path in sources[mutant["unit"]]]
        jobs.append((mutant, mutated, folder / "run"))

    # Each unit also runs on the unchanged RTL and must pass there. A mutant
    # counts as killed only when its bench ran to its summary and failed.
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        originals = {name: pool.submit(simulate, args.sim, units[name], sources[name], vectors[name],
                                       build / f"original_{name}", args.timeout)
                     for name in used}
        runs = [(mutant, pool.submit(simulate, args.sim, units[mutant["unit"]], files,
                                     vectors[mutant["unit"]], folder, args.timeout))
                for mutant, files, folder in jobs]

        for name in used:
            code, summary, first_error, elapsed, log = originals[name].result()
            if code == 0 and summary and int(summary.group(2)) == 0:
                print(f"PASS original {name}: {summary.group(0)}, {elapsed:.1f} s")
            else:
                verdict = summary.group(0) if summary else "no summary"
                print(f"FAIL original {name}: exit {code}, {verdict}, {elapsed:.1f} s, log {log}")
                failures += 1

        for mutant, future in runs:
            code, summary, first_error, elapsed, log = future.result()
            if code == "time-out" or code == "not started" or summary is None:
                print(f"FAIL {mutant['name']}: no verdict (exit {code}), {elapsed:.1f} s, log {log}")
                failures += 1
            elif code != 0 and int(summary.group(2)) > 0:
                print(f"KILLED {mutant['name']} by {mutant['unit']}: {summary.group(0)}, "
                      f"{elapsed:.1f} s; first: {first_error}")
            elif code != 0:
                print(f"KILLED {mutant['name']} by {mutant['unit']}: exit {code} with {summary.group(0)}, "
                      f"{elapsed:.1f} s; first: {first_error}")
            else:
                print(f"SURVIVED {mutant['name']} in {mutant['unit']}: {summary.group(0)}, "
                      f"{elapsed:.1f} s, log {log}")
                failures += 1

    if failures:
        print(f"FAIL mutants: {failures} of {len(mutants) + len(used)} checks not met")
        return 1
    print(f"PASS mutants: {len(mutants)} killed, {len(used)} unit benches pass unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
