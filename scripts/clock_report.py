#!/usr/bin/env python3
# ==========================================================================
# clock_report.py
# Table of clock arrival by group and corner
# ==========================================================================

import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
CLOCK_LINE = re.compile(
    rf"clock (\S+) period ({NUMBER}) mean ({NUMBER}) budget_mean ({NUMBER})$")
GROUP_LINE = re.compile(
    rf"group (\S+) (sram|port|scan|other|all) pins (\d+) min ({NUMBER}) mean ({NUMBER}) "
    rf"max ({NUMBER}) skew ({NUMBER}) off_mean ({NUMBER}) at (\S+)$")
SOURCE_LINE = re.compile(r"(corner|database|parasitics|constraints) (\S+)$")

CORNERS = ("SS", "TT", "FF")
GROUPS = ("sram", "port", "scan", "other", "all")


class ReportError(Exception):
    pass


# Port registers may arrive this far from their clock's mean on ASAP7: the
# larger of 5% of the period and 30 ps
def port_limit(period):
    return max(0.05 * period, 30.0)


def read_report(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")

    sources = {}
    clocks = {}
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if ended:
            raise ReportError(f"{where}: text after the end line")
        if not line.strip() or line.startswith("#"):
            continue
        if line == "end":
            ended = True
            continue
        match = SOURCE_LINE.match(line)
        if match:
            if match[1] in sources:
                raise ReportError(f"{where}: second {match[1]} line")
            sources[match[1]] = match[2]
            continue
        match = CLOCK_LINE.match(line)
        if match:
            name = match[1]
            if name in clocks:
                raise ReportError(f"{where}: clock {name} given twice")
            clocks[name] = {
                "period": float(match[2]),
                "mean": float(match[3]),
                "budget_mean": float(match[4]),
                "groups": {},
            }
            continue
        match = GROUP_LINE.match(line)
        if match:
            clock, group = match[1], match[2]
            if clock not in clocks:
                raise ReportError(f"{where}: group of {clock} ahead of its clock line")
            if group in clocks[clock]["groups"]:
                raise ReportError(f"{where}: group {group} of {clock} given twice")
            values = [float(value) for value in match.groups()[3:8]]
            clocks[clock]["groups"][group] = {
                "pins": int(match[3]),
                "min": values[0],
                "mean": values[1],
                "max": values[2],
                "skew": values[3],
                "off": values[4],
                "pin": match[9],
            }
            continue
        raise ReportError(f"{where}: line not understood: {line}")

    if not ended:
        raise ReportError(f"{path}: no end line, the report is cut short")
    for key in ("corner", "database", "parasitics", "constraints"):
        if key not in sources:
            raise ReportError(f"{path}: no {key} line")
    if sources["corner"] not in CORNERS:
        raise ReportError(f"{path}: unknown corner {sources['corner']}")
    for name in ("clk", "ring_clk"):
        if name not in clocks:
            raise ReportError(f"{path}: no section for clock {name}")

    # a built tree: every group of every clock has pins, all arriving late.
    # The chain ends may all be port registers already.
    for name, clock in clocks.items():
        groups = clock["groups"]
        needed = ["port", "other", "all"] + (["sram"] if name == "clk" else [])
        for group in needed:
            if group not in groups:
                raise ReportError(f"{path}: no {group} group for {name}")
        for group, entry in groups.items():
            if entry["pins"] == 0:
                raise ReportError(f"{path}: no {group} clock pins of {name}")
            if entry["min"] <= 0.0:
                raise ReportError(f"{path}: {group} pins of {name} arrive at {entry['min']} ps, an ideal clock")
        parts = sum(entry["pins"] for group, entry in groups.items() if group != "all")
        if parts != groups["all"]["pins"]:
            raise ReportError(f"{path}: groups of {name} hold {parts} pins, the clock {groups['all']['pins']}")
    return sources, clocks


def write_table(reports, out):
    out.write("Clock arrival by group, in ps, written by scripts/clock_report.py\n"
              "from the reports of flow/7_clock_report.tcl.\n\n"
              "Arrival is the midpoint of the early and late rise arrival at a clock\n"
              "pin, with propagated clocks and the functional constraints. A clock's\n"
              "mean counts its flop and SRAM clock pins but not the lockup latch, as\n"
              "the port budgets do. 'Off mean' is the largest distance of a group's\n"
              "pins from that mean. Registers on paths from or to a port (port), or\n"
              "only from scan_in or to scan_out (scan, the chain ends), may be at most\n"
              "the larger of 5% of the period and 30 ps off, and 'Margin' is what is\n"
              "left of that.\n\n")

    header = ("Corner", "Clock", "Group", "Pins", "Min", "Mean", "Max", "Skew",
              "Off mean", "Limit", "Margin", "Farthest pin")
    rows = []
    for sources, clocks in reports:
        for name, clock in clocks.items():
            for group in GROUPS:
                entry = clock["groups"].get(group)
                if entry is None:
                    continue
                limit = margin = "-"
                if group in ("port", "scan"):
                    bound = port_limit(clock["period"])
                    limit = f"{bound:.1f}"
                    margin = f"{bound - entry['off']:.1f}"
                rows.append((sources["corner"], name, group, str(entry["pins"]),
                             f"{entry['min']:.1f}", f"{entry['mean']:.1f}", f"{entry['max']:.1f}",
                             f"{entry['skew']:.1f}", f"{entry['off']:.1f}", limit, margin, entry["pin"]))

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    def line(row):
        cells = [row[column].ljust(widths[column]) if column in (0, 1, 2, 11)
                 else row[column].rjust(widths[column]) for column in range(len(row))]
        return "  ".join(cells).rstrip() + "\n"
    out.write(line(header))
    out.write("  ".join("-" * width for width in widths) + "\n")
    previous = None
    for row in rows:
        if previous is not None and row[0] != previous:
            out.write("\n")
        previous = row[0]
        out.write(line(row))

    out.write("\nClock means, in ps, own and as the port budgets compute them:\n\n")
    for sources, clocks in reports:
        for name, clock in clocks.items():
            out.write(f"{sources['corner']}  {name:<9} period {clock['period']:7.1f}  "
                      f"mean {clock['mean']:7.2f}  budget mean {clock['budget_mean']:7.2f}\n")

    out.write("\nInputs:\n\n")
    for sources, _ in reports:
        out.write(f"{sources['corner']}  database {sources['database']}, parasitics {sources['parasitics']}, "
                  f"constraints {sources['constraints']}\n")


def main():
    parser = argparse.ArgumentParser(description="Tabulate the clock reports of each corner.")
    parser.add_argument("reports", nargs="+", help="report of flow/7_clock_report.tcl, one a corner")
    parser.add_argument("-o", "--output", required=True, help="table to write")
    options = parser.parse_args()

    try:
        reports = [read_report(path) for path in options.reports]
    except ReportError as error:
        print(f"clock_report: {error}", file=sys.stderr)
        return 1
    corners = [sources["corner"] for sources, _ in reports]
    if len(set(corners)) != len(corners):
        print(f"clock_report: a corner is given twice: {' '.join(corners)}", file=sys.stderr)
        return 1
    reports.sort(key=lambda report: CORNERS.index(report[0]["corner"]))

    with open(options.output, "w") as out:
        write_table(reports, out)
    print(f"clock_report: {' '.join(sorted(corners, key=CORNERS.index))} written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
