#!/usr/bin/env python3
# ==========================================================================
# fit_compare.py
# Fit bench cycles per CTU against the cycle model
# ==========================================================================
"""Compare the "CTU k cycles N" lines of a fit bench log, run with a forced
pattern, with one or more files of model predictions in the same form. Any
difference fails, as do a CTU missing from either side, a CTU given twice, a
line that starts like a figure but does not parse, a log of a run without a
pattern and a log without its summary line.

Usage: fit_compare.py LOG PREDICTIONS [PREDICTIONS ...]"""

import argparse
import pathlib
import re
import sys

CTU_LINE = re.compile(r"^CTU (\d+) cycles (\d+)$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
FORCED = re.compile(r"^PATTERN (\d+) CTUs timed, (\d+) entries not checked$")


def read_cycles(path, errors, log=False):
    """Cycles by CTU. Bench logs hold other lines, predictions do not."""
    cycles = {}
    summary = forced = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        match = CTU_LINE.match(text)
        if match:
            ctu, value = int(match.group(1)), int(match.group(2))
            if ctu in cycles:
                errors.append(f"{path}:{number}: CTU {ctu} given twice")
            cycles[ctu] = value
        elif text.startswith("CTU") or (not log and text):
            errors.append(f"{path}:{number}: unparsed line '{text}'")
        elif log and SUMMARY.match(text):
            summary = SUMMARY.match(text)
        elif log and FORCED.match(text):
            forced = FORCED.match(text)

    if log:
        if summary is None:
            errors.append(f"{path}: no summary line")
        elif int(summary.group(2)) != 0:
            errors.append(f"{path}: the bench reports {summary.group(2)} failures")
        if forced is None:
            errors.append(f"{path}: not a run with a forced pattern")
        elif int(forced.group(1)) != len(cycles):
            errors.append(f"{path}: {forced.group(1)} CTUs timed, {len(cycles)} figure lines")
    if not cycles:
        errors.append(f"{path}: no CTU figures")
    elif sorted(cycles) != list(range(len(cycles))):
        errors.append(f"{path}: CTU numbers are not 0 to {len(cycles) - 1}")
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("log", type=pathlib.Path)
    parser.add_argument("predictions", type=pathlib.Path, nargs="+")
    args = parser.parse_args()

    errors = []
    try:
        measured = read_cycles(args.log, errors, log=True)
        predicted = {path: read_cycles(path, errors) for path in args.predictions}
    except OSError as error:
        sys.exit(f"fit_compare: {error}")

    # compare
    for path, cycles in predicted.items():
        for ctu in sorted(set(measured) | set(cycles)):
            if ctu not in measured:
                errors.append(f"CTU {ctu}: in {path.name} but not in {args.log.name}")
            elif ctu not in cycles:
                errors.append(f"CTU {ctu}: in {args.log.name} but not in {path.name}")
            elif measured[ctu] != cycles[ctu]:
                errors.append(f"CTU {ctu}: bench {measured[ctu]} cycles, "
                              f"{path.name} {cycles[ctu]}")

    for error in errors:
        print(f"MISMATCH {error}")
    names = ", ".join(path.name for path in args.predictions)
    if errors:
        print(f"FAIL {args.log.name} against {names}: {len(errors)} "
              f"mismatch{'es' if len(errors) > 1 else ''}")
        sys.exit(1)
    print(f"PASS {args.log.name}: {len(measured)} CTUs equal in {names}, "
          f"worst {max(measured.values())} cycles")


if __name__ == "__main__":
    main()
