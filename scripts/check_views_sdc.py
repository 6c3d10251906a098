#!/usr/bin/env python3
# ==========================================================================
# check_views_sdc.py
# Hand-off SDC read alone, against the sign-off SDC
# ==========================================================================

import argparse
import concurrent.futures
import gzip
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SLACKS = Path(__file__).with_name("port_slacks.tcl")

# Commands that a plain SDC must not hold
FORBIDDEN = [
    (re.compile(r"(^|[;\[{])\s*source\b", re.M), "sources a file"),
    (re.compile(r"(^|[;\[{])\s*proc\b", re.M), "defines a proc"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "calls the sign-off helper"),
    (re.compile(r"-quiet\b"), "hides unmatched names with -quiet"),
]


# The clock arc of the kit's clock gate holds only while this condition
# is true. OpenSTA passes no clock through the gate once case analysis
# holds its enable or test enable at 1, which shift mode does, so the
# registers behind every gate lose their clock. The sessions read copies
# of the libraries without the condition.
GATE_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n', re.M)


class CheckError(Exception):
    pass


def liberty_copies(libraries, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        text, count = GATE_CONDITION.subn("", text)
        if not count:
            copies.append(library)
            continue
        copy = folder / Path(library).name.removesuffix(".gz")
        copy.write_text(text)
        copies.append(str(copy))
    return copies


def text_problems(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.lstrip().startswith("#")]
    text = "\n".join(lines)
    return [f"{path} {reason}: {match.group(0).strip()}"
            for pattern, reason in FORBIDDEN for match in [pattern.search(text)] if match]


def run_sta(command, sdc, signoff, args, libraries, output, log):
    env = dict(os.environ, AME_CHECK_SDC=str(sdc), AME_CHECK_OUT=str(output),
               AME_CHECK_SIGNOFF="1" if signoff else "0", AME_CHECK_LIBS=" ".join(libraries),
               AME_CHECK_NETLIST=args.netlist, AME_CHECK_SPEF=args.spef)
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command) + ["-no_init", "-no_splash", "-threads", "1", "-exit",
                                                         str(SLACKS)], env=env, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        raise CheckError(f"{command} on {sdc} exited {result.returncode}, see {log}")
    return read_slacks(output)


def read_slacks(path):
    found = {"read_sdc": None, "messages": [], "sourced": [], "ports": {}, "constants": [], "clock_ports": [], "port_clocks": {},
             "references": {}}
    ended = False
    for line in Path(path).read_text().splitlines():
        words = line_words(line)
        if words[0] == "read_sdc":
            found["read_sdc"] = words[1:]
        elif words[0] == "message":
            found["messages"].append(words[1])
        elif words[0] == "sourced":
            found["sourced"].append(words[1])
        elif words[0] == "port":
            name, direction, late, early = words[1:]
            found["ports"][name] = (direction, number(late), number(early))
        elif words[0] == "port_clock":
            found["port_clocks"][words[1]] = words[2]
        elif words[0] == "clock_port":
            found["clock_ports"].append(words[1])
        elif words[0] == "constant":
            found["constants"].append(words[1])
        elif words[0] == "reference":
            clock, pin, early, late = words[1:]
            found["references"].setdefault(clock, []).append((pin, number(early), number(late)))
        elif words[0] == "end":
            ended = True
        else:
            raise CheckError(f"{path}: cannot read '{line}'")
    if not ended or found["read_sdc"] is None:
        raise CheckError(f"{path}: cut short")
    return found


# Tcl list of plain words and braced words, as the session writes it
def line_words(line):
    words, position = [], 0
    pattern = re.compile(r"\s*(?:\{((?:[^{}\\]|\\.)*)\}|(\S+))")
    while position < len(line.rstrip()):
        match = pattern.match(line, position)
        if not match:
            raise CheckError(f"cannot read '{line}'")
        words.append(match.group(1) if match.group(1) is not None else match.group(2).replace("\\", ""))
        position = match.end()
    return words


def number(text):
    if text in ("INF", "inf"):
        return math.inf
    if text in ("-INF", "-inf"):
        return -math.inf
    return float(text)


# Differences by port group, clock, direction and check. Both files count
# the budgets from a register near the mean clock arrival, but the sign-off
# helper picks its register again in each timer, among some thirty within
# 0.1 ps of the mean, so a whole group may shift by the two registers'
# difference in arrival. Within a group every port must shift alike, which
# shows that the budgets, clocks, derates and exceptions are the same, and
# the shift must not exceed the references' difference.
def compare(handoff, signoff, clocks, references, spread_limit):
    problems, groups = [], {}
    if set(handoff) != set(signoff):
        missing = sorted(set(signoff) ^ set(handoff))
        problems.append(f"ports differ: {', '.join(missing[:5])}")
    for port in sorted(set(handoff) & set(signoff)):
        for index, kind in ((1, "setup"), (2, "hold")):
            ours, theirs = handoff[port][index], signoff[port][index]
            if math.isinf(ours) or math.isinf(theirs):
                if ours != theirs:
                    problems.append(f"{port} {kind}: {ours} against {theirs} at sign-off")
                continue
            gap = ours - theirs
            key = (re.sub(r"_.*|\[.*", "", port), clocks.get(port, "-"), handoff[port][0], kind)
            low, high, count = groups.get(key, (math.inf, -math.inf, 0))
            groups[key] = (min(low, gap), max(high, gap), count + 1)
    for (group, clock, direction, kind), (low, high, count) in sorted(groups.items()):
        if high - low > spread_limit:
            problems.append(f"{group} {clock} {direction} {kind}: slacks shift by {low:+.3f} to {high:+.3f} ps, "
                            f"not alike (limit {spread_limit:g} ps)")
        # the clock ports themselves have no clock of their own
        bound = references.get(clock, max(references.values(), default=None) if clock == "-" else None)
        if bound is None:
            problems.append(f"{group} {clock} {direction} {kind}: no reference register to bound the shift")
        elif max(abs(low), abs(high)) > bound + spread_limit:
            problems.append(f"{group} {clock} {direction} {kind}: shift {max(abs(low), abs(high)):.3f} ps exceeds "
                            f"the references' difference of {bound:.3f} ps")
    return problems, groups


# Largest difference in early or late arrival between the two files'
# reference registers, a clock
def reference_gaps(ours, theirs):
    gaps = {}
    for clock in set(ours) & set(theirs):
        if len(ours[clock]) == 1 and len(theirs[clock]) == 1:
            (_, early, late), (_, other_early, other_late) = ours[clock][0], theirs[clock][0]
            gaps[clock] = max(abs(early - other_early), abs(late - other_late))
    return gaps


def worst_slack(ports, index, skip):
    finite = [(values[index], name) for name, values in ports.items()
              if not math.isinf(values[index]) and name not in skip]
    return min(finite) if finite else (math.inf, "-")


def main():
    parser = argparse.ArgumentParser(description="Read each hand-off SDC alone and compare its port slacks "
                                                 "with those of the sign-off SDC.")
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("NAME", "HANDOFF", "SIGNOFF"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the cells and macros, one corner")
    parser.add_argument("--corner", default="SS", help="name of the libraries' corner, for the report")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--spread", type=float, default=0.05,
                        help="ps that the slack shift may vary within a port group")
    parser.add_argument("--timeout", type=int, default=1800, help="s, each session")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.spef, *args.libs, *[file for mode in args.mode for file in mode[1:]]]:
        if not Path(path).is_file():
            print(f"check_views_sdc: no file {path}")
            return 1
    libraries = liberty_copies(args.libs, work / "liberty")

    report, failed = [], False
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        sessions = {}
        for name, handoff, signoff in args.mode:
            for role, sdc in (("handoff", handoff), ("signoff", signoff)):
                stem = work / f"{name}_{role}"
                sessions[name, role] = pool.submit(run_sta, args.sta, sdc, role == "signoff", args, libraries,
                                                   stem.with_suffix(".txt"), stem.with_suffix(".log"))

        for name, handoff, signoff in args.mode:
            problems = text_problems(handoff)
            try:
                ours = sessions[name, "handoff"].result()
                theirs = sessions[name, "signoff"].result()
            except (CheckError, OSError, subprocess.TimeoutExpired, ValueError) as error:
                report += [f"{name}: {error}", ""]
                failed = True
                continue

            status, message = ours["read_sdc"][0], ours["read_sdc"][1] if len(ours["read_sdc"]) > 1 else ""
            if status != "done":
                problems.append(f"read_sdc failed: {message}")
            problems += [f"read_sdc: {line}" for line in ours["messages"]]
            problems += [f"sources {file}" for file in ours["sourced"]]
            if theirs["read_sdc"][0] != "done":
                problems.append(f"the sign-off SDC could not be read: {theirs['read_sdc'][1:]}")

            if sorted(ours["constants"]) != sorted(theirs["constants"]):
                problems.append(f"ports held by case analysis differ: {ours['constants']} against {theirs['constants']}")
            report.append(f"{name}: {handoff} read alone, against {signoff} with the helper, at {args.corner}")
            report.append(f"  read_sdc: {len(ours['messages'])} messages, {len(ours['sourced'])} files sourced")
            for role, found in (("hand-off", ours), ("sign-off", theirs)):
                for clock, pins in sorted(found["references"].items()):
                    for pin, early, late in pins:
                        report.append(f"  {role} reference of {clock}: {pin}, early {early:.2f} late {late:.2f} ps")
                if set(found["references"]) != {"clk", "ring_clk"} or \
                        any(len(pins) != 1 for pins in found["references"].values()):
                    problems.append(f"the {role} file does not count from one register a clock")
            references = reference_gaps(ours["references"], theirs["references"])
            for clock, gap in sorted(references.items()):
                report.append(f"  references of {clock} differ by at most {gap:.3f} ps in arrival")
            gaps, groups = compare(ours["ports"], theirs["ports"], ours["port_clocks"], references, args.spread)
            problems += gaps
            report.append(f"  ports compared: {len(set(ours['ports']) & set(theirs['ports']))}, "
                          f"held constant: {', '.join(ours['constants']) or 'none'}")
            for index, kind in ((1, "setup"), (2, "hold")):
                slack, port = worst_slack(ours["ports"], index, ours["clock_ports"])
                other, other_port = worst_slack(theirs["ports"], index, theirs["clock_ports"])
                report.append(f"  worst {kind} port slack {slack:.2f} ps at {port} "
                              f"(sign-off SDC {other:.2f} ps at {other_port})")
            report.append("  hand-off less sign-off slack by port group and clock, ps (least, most, ports):")
            for (group, clock, direction, kind), (low, high, count) in sorted(groups.items()):
                report.append(f"    {group:<6} {clock:<9} {direction:<6} {kind:<5} {low:+8.3f} {high:+8.3f} {count:5d}")
            if problems:
                failed = True
                report.append(f"  FAIL, {len(problems)} problems:")
                report += [f"    {problem}" for problem in problems[:20]]
                if len(problems) > 20:
                    report.append(f"    and {len(problems) - 20} more")
            else:
                report.append("  PASS")
            report.append("")

    report.append("FAIL" if failed else "PASS")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
