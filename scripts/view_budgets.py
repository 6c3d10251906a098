#!/usr/bin/env python3
# ==========================================================================
# view_budgets.py
# Port budgets against the block's timing models
# ==========================================================================

import argparse
import bisect
import fnmatch
import gzip
import re
import sys
import tomllib

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
ARRIVAL = re.compile(r"^views: reference arrival (\S+) (\S+) \S+ early (-?\d+(?:\.\d+)?) late (-?\d+(?:\.\d+)?) ps$")

# Port groups of the tables, in order
GROUPS = [
    ("north", ["win_*", "src_*", "cmd_*", "rst_n"]),
    ("south", ["res_*"]),
    ("pass-through", ["pt_*"]),
    ("ring", ["ring_in_*", "ring_out_*", "ring_rst_n"]),
    ("scan", ["scan_*"]),
]


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    # a simple attribute may end at the line instead of a semicolon
    text = re.sub(r"(?m)^(\s*\w+\s*:[^;{}\n]*[^;{}\s])\s*$", r"\1 ;", text)
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"liberty: cannot read at '{text[position:position + 40]}'")
            return
        position = match.end()
        quoted, punctuation, word = match.groups()
        if quoted is not None:
            yield ("word", quoted[1:-1])
        elif punctuation is not None:
            yield (punctuation, punctuation)
        else:
            yield ("word", word)


def parse_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        stream = list(tokens(handle.read()))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        kind, value = stream[index]
        if kind == "}":
            stack.pop()
            index += 1
            continue
        if kind != "word":
            raise CheckError(f"{path}: unexpected '{value}'")
        name = value
        kind, value = stream[index + 1]
        if kind == ":":
            words = []
            index += 2
            while stream[index][0] != ";":
                words.append(stream[index][1])
                index += 1
            stack[-1].attributes[name] = " ".join(words)
            index += 1
        elif kind == "(":
            args = []
            index += 2
            while stream[index][0] != ")":
                if stream[index][0] == "word":
                    args.append(stream[index][1])
                index += 1
            index += 1
            if index < len(stream) and stream[index][0] == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(name, args)
                if index < len(stream) and stream[index][0] == ";":
                    index += 1
        else:
            raise CheckError(f"{path}: unexpected '{value}' after {name}")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0], {"variables": [], "indices": []}) \
            if group.args[0] != "scalar" else {"variables": [], "indices": []}
        self.variables = list(template["variables"])
        self.indices = list(template["indices"])
        for position, key in enumerate(("index_1", "index_2")):
            if key in group.attributes:
                while len(self.indices) <= position:
                    self.indices.append([])
                self.indices[position] = numbers(group.attributes[key])
        rows = [numbers([row]) for row in group.attributes["values"]]
        self.values = rows if len(self.variables) == 2 else [[value for row in rows for value in row]]

    def at(self, point):
        def locate(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            high = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
            low = high - 1
            return low, high, (value - axis[low]) / (axis[high] - axis[low])

        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            low, high, weight = locate(self.indices[0], point[self.variables[0]])
            row = self.values[0]
            return row[low] + weight * (row[high] - row[low])
        row_low, row_high, row_weight = locate(self.indices[0], point[self.variables[0]])
        column_low, column_high, column_weight = locate(self.indices[1], point[self.variables[1]])

        def along(row):
            values = self.values[row]
            return values[column_low] + column_weight * (values[column_high] - values[column_low])

        return along(row_low) + row_weight * (along(row_high) - along(row_low))


def read_library(path):
    root = parse_liberty(path)
    library = root.children[0]
    if library.attributes.get("time_unit") != "1ps":
        raise CheckError(f"{path}: time unit is {library.attributes.get('time_unit')}, not 1ps")
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
        indices = [numbers(template.attributes[key]) for key in ("index_1", "index_2") if key in template.attributes]
        templates[template.args[0]] = {"variables": variables, "indices": indices}
    return library, templates


def arcs_of(timings, templates):
    arcs = []
    for timing in timings:
        tables = {child.kind: Table(child, templates) for child in timing.children
                  if child.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall",
                                    "rise_transition", "fall_transition")}
        arcs.append({"clock": timing.attributes.get("related_pin"),
                     "type": timing.attributes.get("timing_type"),
                     "early": "sdf_cond" in timing.attributes,
                     "tables": tables})
    return arcs


def read_model(path):
    library, templates = read_library(path)
    cells = [cell for cell in library.find("cell") if cell.args == ["ame"]]
    if not cells:
        raise CheckError(f"{path}: no cell ame")
    pins = {}

    def collect(group, inherited):
        for pin in group.find("pin"):
            capacitance = {edge: float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", 0)))
                           for edge in ("rise", "fall")}
            pins[pin.args[0]] = {"direction": pin.attributes.get("direction", group.attributes.get("direction")),
                                 "capacitance": capacitance,
                                 "arcs": arcs_of(inherited + pin.find("timing"), templates)}

    collect(cells[0], [])
    for bus in cells[0].find("bus"):
        collect(bus, bus.find("timing"))
    return pins


# The budget's driver at a port: delay and output slew for each edge, from
# an ideal input transition into the port's pin capacitance
def read_driver(path, name):
    library, templates = read_library(path)
    cells = [cell for cell in library.find("cell") if cell.args == [name]]
    if not cells:
        raise CheckError(f"{path}: no cell {name}")
    outputs = [pin for pin in cells[0].find("pin") if pin.attributes.get("direction") == "output"]
    arcs = arcs_of(outputs[0].find("timing"), templates) if len(outputs) == 1 else []
    if len(arcs) != 1 or arcs[0]["type"] not in (None, "combinational"):
        raise CheckError(f"{path}: {name} is not a one-arc buffer")
    tables = arcs[0]["tables"]

    def drive(edge, load):
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
        return tables[f"cell_{edge}"].at(point), tables[f"{edge}_transition"].at(point)

    return drive


# Global cell derates of the constraints. The model's delay arcs are written
# without them, as a top applies its own to every cell, while its check
# arcs already hold them.
def read_derates(path):
    derates = {}
    for line in open(path):
        match = re.match(r"^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+(\d+(?:\.\d+)?)\s*$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise CheckError(f"{path}: no early and late cell derate for the whole design")
    return derates


def read_arrivals(path, corner):
    arrivals = {}
    for line in open(path):
        match = ARRIVAL.match(line.strip())
        if match and match.group(1) == corner:
            arrivals[match.group(2)] = (float(match.group(3)), float(match.group(4)))
    if not arrivals:
        raise CheckError(f"{path}: no reference arrival at {corner}")
    return arrivals


# --------------------------------------------------------------------------
# Budgets of the sign-off configuration
# --------------------------------------------------------------------------

def read_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    entries = {"clock": [], "port": []}
    for included in config.get("include", []):
        with open(included, "rb") as handle:
            part = tomllib.load(handle)
        for key in entries:
            entries[key] += part.get("timing", {}).get(key, [])
    for key in entries:
        entries[key] += config.get("timing", {}).get(key, [])
    return entries


def matching(entries, key, name, mode):
    for entry in entries:
        if key not in entry or ("modes" in entry and mode not in entry["modes"]):
            continue
        patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return entry[key]
    return None


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def compare(pins, arrivals, entries, mode, load, driver, derate, corner, unmodelled, late):
    rows, problems = [], []
    clocks = {}
    for port, pin in sorted(pins.items()):
        if pin["direction"] not in ("input", "output"):
            continue
        key = "input_ns" if pin["direction"] == "input" else "output_ns"
        budget = matching(entries["port"], key, port, mode)
        if budget is None:
            if pin["direction"] == "input" and any(arc["type"] == "min_pulse_width" for arc in pin["arcs"]):
                continue
            problems.append(f"{port}: no {key} budget in mode {mode}")
            continue
        if pin["direction"] == "input":
            wanted = "setup_rising" if late else "hold_rising"
            arcs = [arc for arc in pin["arcs"] if arc["type"] == wanted]
        else:
            arcs = [arc for arc in pin["arcs"] if arc["type"] == "rising_edge" and arc["early"] != late]
        if not arcs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in unmodelled):
                problems.append(f"{port}: no {'setup' if late else 'hold'} arc in the {corner} model")
            rows.append({"port": port, "direction": pin["direction"], "clock": None, "budget": budget})
            continue
        for arc in arcs:
            clock = arc["clock"]
            if clock not in clocks:
                period = matching(entries["clock"], "period_ns", clock, mode)
                uncertainty = matching(entries["clock"], "uncertainty_ns", clock, mode)
                if period is None or uncertainty is None or clock not in arrivals:
                    raise CheckError(f"clock {clock}: no period, uncertainty or reference arrival")
                clocks[clock] = (period * 1000, uncertainty[0] * 1000, uncertainty[1] * 1000, arrivals[clock])
            period, hold_margin, setup_margin, (early, late_arrival) = clocks[clock]
            # An input launches at the reference register's late arrival for
            # setup and its early one for hold; an output is captured the
            # other way round.
            arrival = late_arrival if late == (pin["direction"] == "input") else early
            pick = max if late else min
            # The clock pin is taken at an ideal transition, as the reference
            # arrival was measured, so the clock's own driver cancels.
            if pin["direction"] == "input":
                figures = []
                for edge in ("rise", "fall"):
                    table = arc["tables"].get(f"{edge}_constraint")
                    if table is None:
                        continue
                    delay, slew = driver(edge, pin["capacitance"][edge])
                    delay *= derate
                    value = table.at({"related_pin_transition": 0.0, "constrained_pin_transition": slew})
                    figures.append((value + delay if late else value - delay, value, delay))
                if not figures:
                    raise CheckError(f"{port}: {arc['type']} arc without a constraint table")
                _, value, delay = max(figures)
                if late:
                    room = period - setup_margin - value - delay - arrival
                    slack = room - budget[1] * 1000
                else:
                    room = arrival + delay - hold_margin - value
                    slack = room + budget[0] * 1000
            else:
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
                values = [arc["tables"][kind].at(point) for kind in ("cell_rise", "cell_fall") if kind in arc["tables"]]
                if not values:
                    raise CheckError(f"{port}: {arc['type']} arc without a delay table")
                value, delay = pick(values), None
                if late:
                    room = period + arrival - setup_margin - value * derate
                    slack = room - budget[1] * 1000
                else:
                    room = value * derate - arrival - hold_margin
                    slack = room + budget[0] * 1000
            rows.append({"port": port, "direction": pin["direction"], "clock": clock, "budget": budget,
                         "value": value, "driver": delay, "room": room, "slack": slack})
            if slack < 0:
                problems.append(f"{port} on {clock}: {'setup' if late else 'hold'} figure {value:.1f} ps "
                                f"leaves {room:.1f} ps against a budget of "
                                f"{budget[1 if late else 0] * 1000:.0f} ps")
    return rows, problems, clocks


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return "other"


def summary(rows, late):
    table = {}
    for row in rows:
        key = (group_of(row["port"]), row["direction"], row["clock"] or "-",
               row["budget"][1 if late else 0] * 1000)
        entry = table.setdefault(key, {"ports": set(), "worst": None})
        entry["ports"].add(base_name(row["port"]))
        if row["clock"] is None:
            continue
        if entry["worst"] is None or row["slack"] < entry["worst"]["slack"]:
            entry["worst"] = row
    order = [name for name, _ in GROUPS] + ["other"]
    return sorted(table.items(), key=lambda item: (order.index(item[0][0]), item[0][1], item[0][2]))


def format_table(title, head, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return "\n".join(text + [rule, ""])


def render(table, late, corner):
    head = ["Group", "Dir", "Clock", "Budget", f"{corner} figure", "Driver", "Room", "Margin", "Worst port"]
    lines = []
    for (group, direction, clock, budget), entry in table:
        worst = entry["worst"]
        if worst is None:
            lines.append([group, direction[:3], clock, f"{budget:.0f}", "no arc", "-", "-", "-",
                          ", ".join(sorted(entry["ports"]))])
            continue
        driver = "-" if worst["driver"] is None else f"{worst['driver']:.1f}"
        lines.append([group, direction[:3], clock, f"{budget:.0f}", f"{worst['value']:.1f}", driver,
                      f"{worst['room']:.1f}", f"{worst['slack']:.1f}", worst["port"]])
    kind = "setup (inputs) and latest clock-to-output" if late else "hold (inputs) and earliest clock-to-output"
    return format_table(f"{corner}: {kind}, ps", head, lines)


def main():
    parser = argparse.ArgumentParser(description="Compare the port budgets with the block's timing models.")
    parser.add_argument("--config", default="signoff/ame.toml")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow", nargs=3, metavar=("MODEL", "LOG", "DRIVER_LIB"), required=True,
                        help="SS model, its session log and the Liberty of the ports' driver at SS")
    parser.add_argument("--fast", nargs=3, metavar=("MODEL", "LOG", "DRIVER_LIB"))
    parser.add_argument("--sdc", required=True, help="constraints that the models were written from")
    parser.add_argument("--unmodelled", default="", help="ports that may have no arc, comma separated")
    args = parser.parse_args()

    try:
        entries = read_config(args.config)
        load = matching(entries["port"], "load_ff", "*", args.mode)
        driver_name = matching(entries["port"], "driver", "*", args.mode)
        if load is None or driver_name is None:
            raise CheckError(f"{args.config}: no port driver or load_ff")
        unmodelled = [pattern for pattern in args.unmodelled.split(",") if pattern]
        derates = read_derates(args.sdc)
        text = [f"Models {args.slow[0]}" + (f" and {args.fast[0]}" if args.fast else "")
                + f", mode {args.mode}. Inputs are driven by {driver_name} from an ideal edge, outputs"
                + f" load {load:g} fF, and the clock pin has an ideal edge. Delays take the cell derates"
                + f" of {args.sdc} (early {derates['early']:g}, late {derates['late']:g}).", ""]
        problems = []
        for files, corner, late in ((args.slow, "SS", True), (args.fast, "FF", False)):
            if files is None:
                continue
            model, log, driver_lib = files
            pins = read_model(model)
            arrivals = read_arrivals(log, corner)
            driver = read_driver(driver_lib, driver_name)
            rows, found, clocks = compare(pins, arrivals, entries, args.mode, load, driver,
                                          derates["late" if late else "early"], corner, unmodelled, late)
            problems += found
            text.append(f"Reference arrivals at {corner}, early and late: "
                        + ", ".join(f"{clock} {values[3][0]:.1f} and {values[3][1]:.1f} ps"
                                    for clock, values in sorted(clocks.items())) + ".")
            text.append("")
            text.append(render(summary(rows, late), late, corner))
    except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"view_budgets: {error}")
        return 1

    report = "\n".join(text)
    if problems:
        report += "\nFAIL\n" + "\n".join(f"  {problem}" for problem in problems) + "\n"
    else:
        report += "\nPASS\n"
    print(report, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
