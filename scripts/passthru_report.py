#!/usr/bin/env python3
# ==========================================================================
# passthru_report.py
# Pass-through stages, slack and crossing wires from sign-off output
# ==========================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import liberty  # noqa: E402
import netlist as netlist_reader  # noqa: E402
from path_groups import (ReportError, classify, decompose, endpoint_worst, heading, instance_of,  # noqa: E402
                         limited_by, literal, paragraph, parse_report, project_path, read_facts,
                         read_session, read_text, slack_ps, table, tcl_list, TOLERANCE_NS)

STAGES = {"west": "u_pt_west.", "east": "u_pt_east."}
DIRECTIONS = {
    "beat": {"first": "west", "second": "east", "name": "Beat"},
    "credit": {"first": "east", "second": "west", "name": "Credit"},
}
SEGMENTS = (
    ("beat_in", "beat", "in", "pt_in_* to west stage"),
    ("beat_cross", "beat", "cross", "west to east stage"),
    ("beat_out", "beat", "out", "east stage to pt_out_*"),
    ("credit_in", "credit", "in", "pt_credit_in to east stage"),
    ("credit_cross", "credit", "cross", "east to west stage"),
    ("credit_out", "credit", "out", "west stage to pt_credit_out"),
)
CHECKS = (("setup", "max", "SS"), ("hold", "min", "SS"), ("hold", "min", "FF"))
CORNERS = ("SS", "FF")
REPEATER_PREFIX = "pt_repeater"

# The own session prints slack with six decimals, as sta.tsv holds it
SAME_NS = 1.5e-6

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_disable_timing", "set_case_analysis", "set_clock_groups")


def sta_name(name):
    return name[1:] if name.startswith("\\") else name


def def_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def stage_of(instance_name):
    name = sta_name(instance_name)
    for stage, prefix in STAGES.items():
        if name.startswith(prefix):
            return stage
    return None


# --------------------------------------------------------------------------
# Cell functions
# --------------------------------------------------------------------------

def evaluate(function, values, where):
    if re.search(r"[\^']", function):
        raise ReportError(f"{where}: function '{function}' is not understood")
    text = function
    for symbol, word in (("!", " not "), ("*", " and "), ("&", " and "), ("+", " or "), ("|", " or ")):
        text = text.replace(symbol, word)
    for word in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text):
        if word not in values and word not in ("and", "or", "not"):
            raise ReportError(f"{where}: function '{function}' names {word}")
    if not re.fullmatch(r"[A-Za-z0-9_ ()]*", text):
        raise ReportError(f"{where}: function '{function}' is not understood")
    try:
        return bool(eval(text, {"__builtins__": {}}, dict(values)))
    except SyntaxError:
        raise ReportError(f"{where}: function '{function}' is not understood")


def repeater_kind(design, instance):
    """'buffer' or 'inverter' for a one-input cell that repeats its input, else None."""
    if instance.cell is None:
        return "buffer"
    cell = design.cells[instance.cell]
    if cell.sequential or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", cell.outputs[0].function or "")
    name = cell.inputs[0].name
    if function == name:
        return "buffer"
    if function in ("!" + name, name + "'"):
        return "inverter"
    return None


def output_net(design, instance):
    if instance.cell is None:
        return instance.pins.get("Y")
    return instance.pins.get(design.cells[instance.cell].outputs[0].name)


def register_roles(design, instance, held):
    """Role of each input pin of a register or clock gate, with the scan enable held at 0."""
    cell = design.cells[instance.cell]
    where = f"{sta_name(instance.name)} ({instance.cell})"
    inputs = [pin.name for pin in cell.inputs]
    held_pins = [pin for pin in inputs if (instance.name, pin) in held]
    roles = {pin: ("held", False) for pin in held_pins}
    if cell.clock_gate:
        gated = [pin for pin in cell.outputs if pin.function]
        if len(gated) != 1:
            raise ReportError(f"{where}: clock gate without one gated output")
        clocks = [pin for pin in inputs if re.search(rf"\b{pin}\b", gated[0].function)]
        if len(clocks) != 1:
            raise ReportError(f"{where}: clock gate without one clock input")
        for pin in inputs:
            if pin not in roles:
                roles[pin] = ("clock", False) if pin == clocks[0] else ("enable", False)
        return roles, gated[0].name, clocks[0]
    if not cell.ff or not cell.ff.get("next_state") or not cell.ff.get("clocked_on"):
        raise ReportError(f"{where}: not a flip-flop with a next state and a clock")
    clock = re.sub(r"[\s()]", "", cell.ff["clocked_on"])
    if clock not in inputs:
        raise ReportError(f"{where}: clock '{cell.ff['clocked_on']}' is not an input pin")
    roles[clock] = ("clock", False)
    free = [pin for pin in inputs if pin not in roles]
    table_rows = []
    for number in range(1 << len(free)):
        values = {pin: bool(number >> index & 1) for index, pin in enumerate(free)}
        values.update({pin: False for pin in held_pins})
        table_rows.append((values, evaluate(cell.ff["next_state"], values, where)))
    used = [pin for pin in free
            if any(state != evaluate(cell.ff["next_state"], {**values, pin: not values[pin]}, where)
                   for values, state in table_rows)]
    if len(used) != 1:
        raise ReportError(f"{where}: with the scan enable held, the next state depends on "
                          f"{', '.join(used) or 'no pin'}, not one data pin")
    data = used[0]
    if all(state == values[data] for values, state in table_rows):
        roles[data] = ("data", False)
    elif all(state != values[data] for values, state in table_rows):
        roles[data] = ("data", True)
    else:
        raise ReportError(f"{where}: next state is no copy of {data}")
    for pin in free:
        roles.setdefault(pin, ("unused", False))
    outputs = {}
    for pin in cell.outputs:
        if pin.function == cell.ff["state"]:
            outputs[pin.name] = False
        elif pin.function == cell.ff["inverse"]:
            outputs[pin.name] = True
        else:
            raise ReportError(f"{where}: output {pin.name} is neither the state nor its inverse")
    return roles, outputs, clock


# --------------------------------------------------------------------------
# Stages in the netlist
# --------------------------------------------------------------------------

def follow(design, net, strict=True):
    """Sinks that a net reaches through buffers and inverters, with the inversion,
    the nets and the repeaters on the way."""
    found = []
    stack = [(net, False, [net], [])]
    visited = set()
    while stack:
        current, inverted, nets, cells = stack.pop()
        for name, pin in design.loads.get(current, ()):
            if name is None:
                found.append({"instance": None, "pin": pin, "inverted": inverted, "nets": nets, "cells": cells})
                continue
            instance = design.instances[name]
            if netlist_reader.is_sequential(design, instance):
                found.append({"instance": name, "pin": pin, "inverted": inverted, "nets": nets, "cells": cells})
                continue
            kind = repeater_kind(design, instance)
            if kind is None:
                if strict:
                    raise ReportError(f"{sta_name(name)} ({instance.cell}) is logic on the pass-through, "
                                      f"after net {sta_name(current)}")
                continue
            if name in visited:
                raise ReportError(f"{sta_name(name)} is reached twice from {sta_name(net)}")
            visited.add(name)
            after = output_net(design, instance)
            if after is None:
                continue
            stack.append((after, inverted ^ (kind == "inverter"), nets + [after], cells + [name]))
    return found


def clock_source(design, net):
    """First cell or port behind a clock net, past buffers and inverters."""
    seen = set()
    while True:
        if net in seen:
            raise ReportError(f"clock net {sta_name(net)} loops")
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            raise ReportError(f"clock net {sta_name(net)} has no driver")
        name, pin = driver
        if name is None:
            return pin
        instance = design.instances[name]
        if repeater_kind(design, instance) is None:
            return name
        net = instance.pins[netlist_reader.input_pins(design, instance)[0]]


def trace_stages(design, scan_enable, clock_port):
    """Every pass-through input bit to its output, through exactly one register of each stage."""
    if scan_enable not in design.port_bits:
        raise ReportError(f"no port {scan_enable} in the netlist")
    held = {(sink["instance"], sink["pin"]) for sink in follow(design, scan_enable, strict=False)
            if sink["instance"]}
    roles = {}

    def role_of(instance_name):
        if instance_name not in roles:
            roles[instance_name] = register_roles(design, design.instances[instance_name], held)
        return roles[instance_name]

    def classify_sinks(sinks, where):
        result = {"data": [], "enable": [], "ports": []}
        for sink in sinks:
            if sink["instance"] is None:
                if design.port_bits.get(sink["pin"]) != "output":
                    raise ReportError(f"{where} reaches {sink['pin']}, which is no output port")
                result["ports"].append(sink)
                continue
            instance = design.instances[sink["instance"]]
            cell = design.cells.get(instance.cell)
            if cell is None or cell.macro or cell.latch and not cell.clock_gate:
                raise ReportError(f"{where} reaches {sta_name(sink['instance'])}/{sink['pin']} "
                                  f"({instance.cell}), no flip-flop or clock gate")
            role, inverting = role_of(sink["instance"])[0][sink["pin"]]
            if role == "data":
                result["data"].append({**sink, "inverted": sink["inverted"] ^ inverting})
            elif role == "enable":
                result["enable"].append(sink)
            elif role in ("clock", "held"):
                raise ReportError(f"{where} reaches the {role} pin {sta_name(sink['instance'])}/{sink['pin']}")
        return result

    def register_outputs(name):
        _, outputs, _ = role_of(name)
        instance = design.instances[name]
        connected = [(pin, instance.pins[pin], inverted) for pin, inverted in outputs.items()
                     if instance.pins.get(pin)]
        if len(connected) != 1:
            raise ReportError(f"{sta_name(name)} drives {len(connected)} nets, not one")
        return connected[0]

    inputs = sorted(bit for bit, direction in design.port_bits.items()
                    if direction == "input" and bit.startswith("pt_"))
    outputs = sorted(bit for bit, direction in design.port_bits.items()
                     if direction == "output" and bit.startswith("pt_"))
    if not inputs:
        raise ReportError("the netlist has no pt_* input port")
    gates = {stage: [name for name, instance in design.instances.items()
                     if stage_of(name) == stage and instance.cell in design.cells
                     and design.cells[instance.cell].clock_gate]
             for stage in STAGES}
    for stage, found in gates.items():
        if len(found) != 1:
            raise ReportError(f"{len(found)} clock gates in the {stage} stage, not one")
    gates = {stage: found[0] for stage, found in gates.items()}

    bits = []
    used_outputs = {}
    used_registers = {}
    for port in inputs:
        if port.startswith("pt_in_"):
            direction, expected = "beat", "pt_out_" + port[len("pt_in_"):]
        elif port == "pt_credit_in":
            direction, expected = "credit", "pt_credit_out"
        else:
            raise ReportError(f"input port {port} is neither pt_in_* nor pt_credit_in")
        valid = port == "pt_in_valid"
        order = DIRECTIONS[direction]
        bit = {"port": port, "direction": direction, "output": expected, "registers": [],
               "enables": [], "inverted": False}
        source = port
        for step, stage in enumerate((order["first"], order["second"], None)):
            where = f"{port}, step {step + 1}"
            sinks = classify_sinks(follow(design, source), where)
            if stage is None:
                if sinks["data"] or sinks["enable"] or [sink["pin"] for sink in sinks["ports"]] != [expected]:
                    reached = [sta_name(sink["instance"] or sink["pin"]) for kind in ("data", "enable", "ports")
                               for sink in sinks[kind]]
                    raise ReportError(f"{where}: the {order['second']} stage register reaches "
                                      f"{', '.join(reached) or 'nothing'}, not {expected} alone")
                bit["inverted"] ^= sinks["ports"][0]["inverted"]
                break
            if sinks["ports"] or len(sinks["data"]) != 1:
                reached = [sta_name(sink["instance"] or sink["pin"]) for kind in ("data", "ports")
                           for sink in sinks[kind]]
                raise ReportError(f"{where}: reaches {len(reached)} registers and ports "
                                  f"({', '.join(reached[:4]) or 'none'}), not one {stage} stage register")
            register = sinks["data"][0]
            if stage_of(register["instance"]) != stage:
                raise ReportError(f"{where}: reaches {sta_name(register['instance'])}, "
                                  f"not a register of the {stage} stage")
            wanted_gate = [gates[stage]] if valid else []
            if [sink["instance"] for sink in sinks["enable"]] != wanted_gate:
                raise ReportError(f"{where}: clock gate enables reached: "
                                  f"{', '.join(sta_name(sink['instance']) for sink in sinks['enable']) or 'none'}, "
                                  f"expected {', '.join(sta_name(name) for name in wanted_gate) or 'none'}")
            for sink in sinks["enable"]:
                bit["enables"].append({"stage": stage, "step": step, **sink})
            if register["instance"] in used_registers:
                raise ReportError(f"{sta_name(register['instance'])} is on the paths of "
                                  f"{used_registers[register['instance']]} and {port}")
            used_registers[register["instance"]] = port
            bit["registers"].append(register["instance"])
            bit[f"path{step}"] = register
            pin, net, inverting = register_outputs(register["instance"])
            bit["inverted"] ^= register["inverted"] ^ inverting
            bit[f"output_pin{step}"] = pin
            source = net
        if bit["inverted"]:
            raise ReportError(f"{port} arrives inverted at {expected}")
        if expected in used_outputs:
            raise ReportError(f"{expected} is reached from {used_outputs[expected]} and {port}")
        used_outputs[expected] = port
        bits.append(bit)

    missing = [port for port in outputs if port not in used_outputs]
    if missing:
        raise ReportError(f"output ports not reached from a pass-through input: {', '.join(missing[:5])}")
    spare = [name for name, instance in design.instances.items()
             if stage_of(name) and netlist_reader.is_sequential(design, instance)
             and name not in used_registers and name not in gates.values()]
    if spare:
        raise ReportError(f"stage registers on no pass-through path: {', '.join(sta_name(name) for name in spare[:5])}")

    # clocks: tag and data behind their stage's gate, valid and credit on the clock itself
    for stage, gate in gates.items():
        _, _, clock = role_of(gate)
        if clock_source(design, design.instances[gate].pins[clock]) != clock_port:
            raise ReportError(f"the clock gate {sta_name(gate)} is not clocked from {clock_port}")
    for bit in bits:
        gated_bit = bit["direction"] == "beat" and bit["port"] != "pt_in_valid"
        for name in bit["registers"]:
            _, _, clock = role_of(name)
            source = clock_source(design, design.instances[name].pins[clock])
            wanted = gates[stage_of(name)] if gated_bit else clock_port
            if source != wanted:
                raise ReportError(f"{sta_name(name)} is clocked from {sta_name(source)}, not {sta_name(wanted)}")
    return bits, roles


def segments_of(bits, roles, budgets):
    """Start and end points of each segment, by their timer names."""
    segments = {}
    for key, direction, part, label in SEGMENTS:
        segments[key] = {"key": key, "direction": direction, "part": part, "label": label,
                         "starts": set(), "ends": {}, "chains": []}
    for bit in bits:
        direction = bit["direction"]
        first, second = bit["registers"]
        clock_pins = [f"{sta_name(name)}/{roles[name][2]}" for name in (first, second)]
        entry = segments[f"{direction}_in"]
        entry["starts"].add(bit["port"])
        entry["ends"][f"{sta_name(first)}/{bit['path0']['pin']}"] = bit["port"]
        entry = segments[f"{direction}_cross"]
        entry["starts"].add(clock_pins[0])
        entry["ends"][f"{sta_name(second)}/{bit['path1']['pin']}"] = sta_name(first)
        path = bit["path1"]
        entry["chains"].append({"bit": bit["port"], "start": first, "start_pin": bit["output_pin0"],
                                "end": second, "end_pin": path["pin"], "nets": path["nets"],
                                "cells": path["cells"]})
        entry = segments[f"{direction}_out"]
        entry["starts"].add(clock_pins[1])
        entry["ends"][bit["output"]] = sta_name(second)
        for enable in bit["enables"]:
            key = f"{direction}_in" if enable["step"] == 0 else f"{direction}_cross"
            origin = bit["port"] if enable["step"] == 0 else sta_name(first)
            entry = segments[key]
            entry["ends"][f"{sta_name(enable['instance'])}/{enable['pin']}"] = origin
    for segment in segments.values():
        segment["budget"] = budgets[segment["part"]]
    return segments


# --------------------------------------------------------------------------
# Routed wiring
# --------------------------------------------------------------------------

NET_OPTIONS = {"USE": 1, "SOURCE": 1, "NONDEFAULTRULE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1,
               "ORIGINAL": 1, "FIXEDBUMP": 0, "FREQUENCY": 1}
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def wiring_length(tokens, where):
    """Length by layer (database units) of one net's regular wiring."""
    lengths = {}
    segments = []
    for token in tokens:
        if token == "NEW" or not segments:
            segments.append([])
            if token == "NEW":
                continue
        segments[-1].append(token)
    for segment in segments:
        if not segment:
            raise ReportError(f"{where}: empty wiring statement")
        layer = segment[0]
        index = 1
        previous = None
        virtual = False
        after_via = False
        while index < len(segment):
            token = segment[index]
            if token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "RECT":
                if segment[index + 1] != "(" or segment[index + 6] != ")":
                    raise ReportError(f"{where}: RECT not understood")
                index += 7
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token == "(":
                close = segment.index(")", index)
                values = segment[index + 1:close]
                if len(values) not in (2, 3):
                    raise ReportError(f"{where}: point ( {' '.join(values)} ) not understood")
                try:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                except (TypeError, ValueError):
                    raise ReportError(f"{where}: point ( {' '.join(values)} ) not understood")
                if previous is not None and not virtual:
                    if after_via:
                        raise ReportError(f"{where}: wire continues after a via on {layer}")
                    if x != previous[0] and y != previous[1]:
                        raise ReportError(f"{where}: diagonal wire on {layer}")
                    lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                virtual = False
                index = close + 1
            elif re.fullmatch(r"[A-Za-z_][\w.\[\]$/-]*", token):
                if previous is None:
                    raise ReportError(f"{where}: via {token} without a point")
                after_via = True
                index += 1
            else:
                raise ReportError(f"{where}: wiring token '{token}' not understood")
    return lengths


def parse_net(tokens, where):
    connections = set()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        parts = tokens[index + 1:close]
        if len(parts) != 2 or "*" in parts:
            raise ReportError(f"{where}: connection ( {' '.join(parts)} ) not understood")
        connections.add(tuple(parts))
        index = close + 1
    wiring = []
    while index < len(tokens):
        if tokens[index] != "+":
            raise ReportError(f"{where}: '{tokens[index]}' where an option should start")
        option = tokens[index + 1] if index + 1 < len(tokens) else ""
        if option in WIRING:
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            wiring += ["NEW"] + tokens[index + 2:end] if wiring else tokens[index + 2:end]
            index = end
        elif option in NET_OPTIONS:
            index += 2 + NET_OPTIONS[option]
        else:
            raise ReportError(f"{where}: net option '{option}' not understood")
    return connections, wiring_length(wiring, where) if wiring else {}


def read_def(path, nets, components):
    """Units, design name, the wanted nets' connections and wiring, and the wanted cells' masters."""
    found = {"design": None, "units": None, "nets": {}, "components": {}}
    section = None
    statement = None
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                match = re.match(r"^DESIGN (\S+) ;$", stripped)
                if match:
                    found["design"] = match[1]
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", stripped)
                if match:
                    found["units"] = int(match[1])
                match = re.match(r"^(COMPONENTS|NETS) \d+ ;$", stripped)
                if match:
                    section = match[1]
                continue
            if statement is None:
                if stripped == f"END {section}":
                    section = None
                    continue
                parts = stripped.split()
                if len(parts) < 2 or parts[0] != "-":
                    raise ReportError(f"{path}:{number}: {section} line not understood: {stripped[:80]}")
                wanted = nets if section == "NETS" else components
                statement = {"name": parts[1], "keep": parts[1] in wanted, "lines": [],
                             "where": f"{path}:{number}"}
            if statement["keep"]:
                statement["lines"].append(stripped)
            if stripped.endswith(";"):
                if statement["keep"]:
                    tokens = " ".join(statement["lines"])[:-1].split()
                    if section == "NETS":
                        found["nets"][statement["name"]] = parse_net(tokens, statement["where"])
                    else:
                        found["components"][statement["name"]] = tokens[2]
                statement = None
    if section is not None or statement is not None:
        raise ReportError(f"{path}: the {section} section is cut short")
    if found["design"] is None or found["units"] is None:
        raise ReportError(f"{path}: no DESIGN or UNITS DISTANCE line")
    return found


def net_connections(design, net):
    pins = set()
    for name, pin in [design.driver[net]] + design.loads.get(net, []):
        pins.add(("PIN", pin) if name is None else (def_name(name), pin))
    return pins


def measure_chains(design, segments, def_path, reference_path):
    """Routed length of every crossing chain, and the DEF held against the netlist."""
    nets = {}
    cells = {}
    for key in ("beat_cross", "credit_cross"):
        for chain in segments[key]["chains"]:
            for net in chain["nets"]:
                nets[def_name(net)] = net
            for name in chain["cells"] + [chain["start"], chain["end"]]:
                cells[def_name(name)] = name
    layouts = [read_def(def_path, nets, cells)]
    if reference_path:
        layouts.append(read_def(reference_path, nets, cells))
    layout = layouts[0]
    if layout["design"] != design.module:
        raise ReportError(f"{def_path}: design {layout['design']}, the netlist {design.module}")
    for name, net in nets.items():
        if name not in layout["nets"]:
            raise ReportError(f"{def_path}: no net {name}")
        connections, lengths = layout["nets"][name]
        if connections != net_connections(design, net):
            raise ReportError(f"{def_path}: net {name} connects other pins than in the netlist")
        if not lengths:
            raise ReportError(f"{def_path}: net {name} has no routed wiring")
    for name, instance_name in cells.items():
        master = layout["components"].get(name)
        if master != design.instances[instance_name].cell:
            raise ReportError(f"{def_path}: component {name} is {master}, "
                              f"the netlist has {design.instances[instance_name].cell}")
    if reference_path:
        other = layouts[1]
        for name in nets:
            if other["nets"].get(name) != layout["nets"][name]:
                raise ReportError(f"{def_path}: net {name} is not routed as in {reference_path}")
        for name in cells:
            if other["components"].get(name) != layout["components"][name]:
                raise ReportError(f"{def_path}: component {name} differs from {reference_path}")
    scale = 1.0 / layout["units"]
    for key in ("beat_cross", "credit_cross"):
        for chain in segments[key]["chains"]:
            total = {}
            for net in chain["nets"]:
                for layer, length in layout["nets"][def_name(net)][1].items():
                    total[layer] = total.get(layer, 0) + length
            chain["length"] = sum(total.values()) * scale
            chain["layers"] = {layer: length * scale for layer, length in total.items()}
            chain["repeaters"] = [name for name in chain["cells"] if sta_name(name).startswith(REPEATER_PREFIX)]
            chain["others"] = [name for name in chain["cells"] if not sta_name(name).startswith(REPEATER_PREFIX)]
    return len(nets), len(cells)


# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

def logical_lines(path):
    lines = []
    pending = ""
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append((number, pending + line))
        pending = ""
    if pending:
        raise ReportError(f"{path}: the last command is cut short")
    return lines


BOUNDARY = re.compile(r"^set_(input|output)_delay (-?\d+(?:\.\d+)?) -clock \[get_clocks \{(\S+)\}\] "
                      r"(-min|-max)(?: -add_delay)?(?: -reference_pin \[get_pins \{([^{}]+)\}\])? "
                      r"\[get_ports \{([^{}]+)\}\]$")
PERIOD = re.compile(r"^create_clock -name (\S+) -period (\d+(?:\.\d+)?) ")


def read_budgets(path, ports, clock):
    """Pass-through port budgets and the clock period from a sign-off's constraints."""
    delays = {}
    period = None
    held = False
    exceptions = []
    references = set()
    for number, line in logical_lines(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("set_input_delay", "set_output_delay") and re.search(r"\{pt_", line):
            match = BOUNDARY.match(line.strip())
            if not match:
                raise ReportError(f"{path}:{number}: line not understood: {line[:120]}")
            kind, value, clock_name, side, reference, port = match.groups()
            if clock_name != clock:
                raise ReportError(f"{path}:{number}: {port} is timed on {clock_name}, not {clock}")
            references.add(reference or "the clock")
            key = (port, kind, side)
            if key in delays:
                raise ReportError(f"{path}:{number}: a second {side} {kind} delay on {port}")
            delays[key] = float(value)
        elif words[0] == "create_clock":
            match = PERIOD.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: line not understood: {line[:120]}")
            if match[1] == clock:
                period = float(match[2])
        elif words[0] in EXCEPTIONS:
            if words[0] == "set_case_analysis" and re.fullmatch(r"set_case_analysis 0 \[get_ports \{scan_en\}\]",
                                                                 line.strip()):
                held = True
            elif re.search(r"\b(u_)?pt_", line):
                exceptions.append(f"{path}:{number}: {line.strip()[:120]}")
    if period is None:
        raise ReportError(f"{path}: no create_clock for {clock}")
    if not held:
        raise ReportError(f"{path}: scan_en is not held at 0")
    if exceptions:
        raise ReportError("a path exception names the pass-through: " + "; ".join(exceptions[:3]))
    budgets = {"in": {}, "out": {}}
    for port, direction in ports.items():
        kind = "input" if direction == "input" else "output"
        values = {side: delays.get((port, kind, side)) for side in ("-max", "-min")}
        if None in values.values():
            raise ReportError(f"{path}: {port} has no {kind} delay for "
                              f"{' and '.join(side[1:] for side, value in values.items() if value is None)}")
        budgets["in" if kind == "input" else "out"][port] = values
    return budgets, period, references


def check_budgets(budgets, period, options, where):
    found = {}
    for part, wanted in (("in", options.input_budget), ("out", options.output_budget)):
        maxima = {round(values["-max"] * 1000, 3) for values in budgets[part].values()}
        minima = {round(values["-min"] * 1000, 3) for values in budgets[part].values()}
        if maxima != {wanted} or minima != {0.0}:
            raise ReportError(f"{where}: pass-through {part}put delays max {sorted(maxima)} ps, min "
                              f"{sorted(minima)} ps, not {wanted} and 0 ps")
        found[part] = wanted
    if round(period * 1000, 3) != options.period:
        raise ReportError(f"{where}: clock period {period * 1000:.1f} ps, not {options.period} ps")
    found["cross"] = options.period
    return found


# --------------------------------------------------------------------------
# Own timing session
# --------------------------------------------------------------------------

SESSION = r"""suppress_msg 1212
if {[catch {

foreach library {%(libraries)s} { read_liberty $library }
read_verilog {%(netlist)s}
link_design {%(top)s}
%(units)s
read_sdc {%(sdc)s}
%(settings)s
sta::set_path_divider {%(divider)s}
read_spef {%(spef)s}
sta::set_path_divider /
source sets.tcl

proc lookup {names} {
    set found {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { error "no pin or port $name" }
        lappend found $pin
    }
    return $found
}

set out [open worst.txt w]
foreach side {max min} { puts $out "$side [format %%.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]" }
close $out

set fields {-group_path_count 1000000 -endpoint_path_count 1 -format full_clock_expanded
            -fields {slew cap fanout} -digits 6}
foreach name $segments {
    set limits [list -from [lookup $starts($name)] -to [lookup $ends($name)]]
    report_checks -path_delay max {*}$limits {*}$fields > ${name}_setup.rpt
    report_checks -path_delay min {*}$limits {*}$fields > ${name}_hold.rpt
}

} message]} { puts "Error: $message"; exit 1 }
puts "passthru_report: session finished"
"""
FINISHED = "passthru_report: session finished"


def write_session(work, session, folder, mode, corner, top, segments):
    sdc = os.path.join(folder, "timing", mode, corner, "effective.sdc")
    netlist = os.path.join(folder, "layout", "final.v")
    divider = None
    with open(session["spef"]) as handle:
        for number, line in enumerate(handle):
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
                break
            if number > 100:
                break
    if divider is None:
        raise ReportError(f"{session['spef']}: no *DIVIDER line in its header")
    lines = [f"set segments {{{tcl_list(list(segments), work)}}}"]
    for key, segment in segments.items():
        lines.append(f"set starts({key}) {{{tcl_list(sorted(segment['starts']), work)}}}")
        lines.append(f"set ends({key}) {{{tcl_list(sorted(segment['ends']), work)}}}")
    script = SESSION % {
        "libraries": tcl_list(session["libraries"], work),
        "netlist": netlist,
        "top": top,
        "units": session["units"],
        "sdc": sdc,
        "settings": "\n".join(session["settings"]),
        "divider": divider,
        "spef": session["spef"],
    }
    os.makedirs(work, exist_ok=True)
    unchanged = True
    for file_name, text in (("sets.tcl", "\n".join(lines) + "\n"), ("session.tcl", script)):
        target = os.path.join(work, file_name)
        try:
            unchanged &= read_text(target) == text
        except ReportError:
            unchanged = False
        with open(target, "w") as handle:
            handle.write(text)
    return unchanged


def run_session(work, options, unchanged):
    log = os.path.join(work, "session.log")
    if options.reuse and unchanged and os.path.isfile(log) and FINISHED in read_text(log):
        return None
    began = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run([options.sta, "-no_init", "-no_splash", "-threads", str(options.threads),
                                     "-exit", "session.tcl"], cwd=work, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=3600)
        except FileNotFoundError:
            raise ReportError(f"the timer '{options.sta}' is not installed")
        except subprocess.TimeoutExpired:
            raise ReportError(f"{work}: the timing session ran out of time")
    text = read_text(log)
    if result.returncode != 0 or FINISHED not in text:
        tail = "\n".join(line for line in text.splitlines() if "1212" not in line)[-1500:]
        raise ReportError(f"{log}: the timing session failed (exit {result.returncode}):\n{tail}")
    return time.monotonic() - began


def read_worst(path):
    worst = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.match(r"^(max|min) (-?\d+\.\d+)$", line)
        if not match:
            raise ReportError(f"{path}:{number}: line not understood: {line}")
        worst[match[1]] = float(match[2])
    if set(worst) != {"max", "min"}:
        raise ReportError(f"{path}: worst setup or hold slack missing")
    return worst


# --------------------------------------------------------------------------
# One corner
# --------------------------------------------------------------------------

def analyse_corner(folder, mode, corner, options, segments, top, ports):
    base = os.path.join(folder, "timing", mode, corner)
    where = f"{mode}/{corner}"
    for file_name in ("sta.tcl", "effective.sdc", "sta.tsv", "setup.rpt", "hold.rpt"):
        if not os.path.isfile(os.path.join(base, file_name)):
            raise ReportError(f"{os.path.join(base, file_name)} is missing")
    session = read_session(os.path.join(base, "sta.tcl"), folder, mode, corner)
    budgets, period, references = read_budgets(os.path.join(base, "effective.sdc"), ports, options.clock)
    budget_ps = check_budgets(budgets, period, options, where)
    facts = read_facts(os.path.join(base, "sta.tsv"))
    endpoints = endpoint_worst(facts)
    sets = classify(facts)

    # the sign-off's endpoint list
    signoff = {}
    for key, segment in segments.items():
        for side in ("max", "min"):
            rows = []
            for end, start in segment["ends"].items():
                known = endpoints[side].get(end)
                if known is None:
                    raise ReportError(f"{where}: the sign-off's endpoint list has no {side} path to {end}")
                if known[1] != {start}:
                    raise ReportError(f"{where}: the sign-off's worst {side} path to {end} starts at "
                                      f"{', '.join(sorted(known[1]))}, not {start}")
                rows.append((known[0], end))
            signoff[(key, side)] = sorted(rows)

    # the sign-off's own path listing, where it shows pass-through paths
    listed = 0
    ends = {end: key for key, segment in segments.items() for end in segment["ends"]}
    for check, side in (("setup", "max"), ("hold", "min")):
        for path in parse_report(os.path.join(base, f"{check}.rpt")):
            if path["end_pin"] not in ends:
                continue
            known = endpoints[side][path["end_pin"]][0]
            if abs(path["slack"] - known) > TOLERANCE_NS:
                raise ReportError(f"{path['where']}: {path['end_pin']} {check} slack {path['slack']} ns, "
                                  f"the sign-off's endpoint list {known} ns")
            listed += 1

    work = os.path.join(options.work, f"{mode}_{corner}")
    unchanged = write_session(work, session, folder, mode, corner, top, segments)
    elapsed = run_session(work, options, unchanged)
    worst = read_worst(os.path.join(work, "worst.txt"))
    for side in ("max", "min"):
        if abs(worst[side] - facts["worst"][side]) > 1e-6:
            raise ReportError(f"{where}: own worst {side} slack {worst[side]:.6f} ns, "
                              f"sign-off {facts['worst'][side]:.6f} ns")

    own = {}
    for key, segment in segments.items():
        for check, side in (("setup", "max"), ("hold", "min")):
            name = os.path.join(work, f"{key}_{check}.rpt")
            found = {}
            for path in parse_report(name):
                end = path["end_pin"]
                if path["type"] != side:
                    raise ReportError(f"{path['where']}: a {path['type']} path in a {check} query")
                if end not in segment["ends"]:
                    raise ReportError(f"{path['where']}: endpoint {end} is not one of the segment's")
                if instance_of(path["start"]) != segment["ends"][end]:
                    raise ReportError(f"{path['where']}: path to {end} starts at {path['start']}, "
                                      f"not {segment['ends'][end]}")
                if end in found and found[end]["slack"] <= path["slack"]:
                    continue
                found[end] = path
            missing = sorted(set(segment["ends"]) - set(found))
            if missing:
                raise ReportError(f"{name}: no path to {', '.join(missing[:3])}")
            for end, path in found.items():
                known = endpoints[side][end][0]
                if abs(path["slack"] - known) > SAME_NS:
                    raise ReportError(f"{path['where']}: {end} {check} slack {path['slack']:.6f} ns, "
                                      f"the sign-off's endpoint list {known:.6f} ns")
            worst_path = min(found.values(), key=lambda path: (path["slack"], path["end_pin"]))
            if abs(worst_path["slack"] - signoff[(key, side)][0][0]) > SAME_NS:
                raise ReportError(f"{where} {key} {check}: own worst {worst_path['slack']} ns, "
                                  f"sign-off {signoff[(key, side)][0][0]} ns")
            worst_path["terms"] = decompose(worst_path, sets)
            worst_path["limit"] = limited_by(worst_path, worst_path["terms"], sets)
            own[(key, side)] = worst_path
    return {"corner": corner, "signoff": signoff, "own": own, "elapsed": elapsed, "listed": listed,
            "budgets": budget_ps, "references": references}


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def length_um(value):
    return f"{value:.1f}"


def write_rst(out, folder, def_path, reference_path, own_def, run, bits, segments, results, wiring,
              options, version, netlist_path):
    title = f"Pass-through timing of {run}"
    out.write(f".. Generated by scripts/passthru_report.py from {folder}\n"
              f".. and {def_path}. Run the script again rather than editing this file.\n\n")
    out.write("=" * len(title) + f"\n{title}\n" + "=" * len(title) + "\n\n")
    beats = [bit for bit in bits if bit["direction"] == "beat"]
    credits = [bit for bit in bits if bit["direction"] == "credit"]
    by_corner = {result["corner"]: result for result in results}
    budgets = by_corner["SS"]["budgets"]
    paragraph(out, f"""The reference-pixel bus enters on the west edge, is registered in u_pt_west,
        crosses the block over the SRAM row and is registered again in u_pt_east before it leaves on
        the east edge. The credit takes the opposite way. This report gives the slack of each
        segment of both directions against the top's budgets in run {run}, in {options.mode}
        mode, with the routed length of the wires that cross the block.""")

    heading(out, "1 Latency", "=")
    paragraph(out, f"""Table 1 gives the registers that each bit passes in the final netlist
        ({netlist_path}). Every input bit was traced through buffers and inverters alone, with
        scan_en held at 0, to exactly one register of the first stage, from there to exactly one
        register of the second stage, and from there to its own output port and to no other. Every
        port bit and stage register is used exactly once, no bit arrives inverted, the tag and data
        registers of each stage are clocked through the stage's clock gate, whose enable is the
        valid of the same stage, and the valid and credit registers take the clock without a gate.
        Each direction therefore has a latency of exactly two clk cycles.""")
    out.write("Table 1: Registers and latency\n\n")
    rows = [("Beat", f"{len(beats)}", "``pt_in_*`` to ``pt_out_*``", "u_pt_west, u_pt_east", "2", "2 cycles"),
            ("Credit", f"{len(credits)}", "``pt_credit_in`` to ``pt_credit_out``", "u_pt_east, u_pt_west",
             "2", "2 cycles")]
    table(out, ("Direction", "Bits", "Ports", "Stages in order", "Registers a bit", "Latency"), rows)

    heading(out, "2 Slack against the budgets", "=")
    reference = ", ".join(literal(name) for name in sorted(by_corner["SS"]["references"]))
    paragraph(out, f"""Table 2 gives the worst slack of each segment, in ps, with the budget that the
        sign-off's constraints apply. The port budgets are maximum external delays of
        {budgets['in']:.0f} ps in and {budgets['out']:.0f} ps out on clk (minimum 0 ps), counted
        from the clock arrival at {reference}, and a crossing has one clk period. The segments
        into a stage also hold the stage's clock gate enable, which the valid bit drives. No path
        exception of the constraints names the pass-through.""")
    paragraph(out, f"""Every slack figure is the sign-off's own, the worst over the segment's
        endpoints in its endpoint list (sta.tsv), where each such endpoint has one startpoint. The
        own session repeated each segment endpoint by endpoint and found the same slack at every
        endpoint, to 1 fs. The crossing columns come from the routed DEF and count the nets from
        the launching register's output to the capturing register's data pin. Length is that of
        the longest such chain, Repeaters the number of {REPEATER_PREFIX} cells on it, and the last
        two columns the shortest and longest chain and the fewest and most repeaters over all
        crossing wires of the direction.""")
    out.write(f"Table 2: Pass-through slack, {options.mode} mode, run {run}\n\n")
    rows = []
    for key, direction, part, label in SEGMENTS:
        segment = segments[key]
        cells = [DIRECTIONS[direction]["name"], label, f"{segment['budget']:.0f}"]
        for check, side, corner in CHECKS:
            cells.append(slack_ps(by_corner[corner]["signoff"][(key, side)][0][0]))
        if part == "cross":
            chains = segment["chains"]
            longest = max(chains, key=lambda chain: (chain["length"], chain["bit"]))
            lengths = [chain["length"] for chain in chains]
            counts = [len(chain["repeaters"]) for chain in chains]
            cells += [length_um(longest["length"]), str(len(longest["repeaters"])),
                      f"{length_um(min(lengths))} / {length_um(max(lengths))}",
                      f"{min(counts)} / {max(counts)}"]
        else:
            cells += ["-", "-", "-", "-"]
        rows.append(cells)
    table(out, ("Direction", "Segment", "Budget", "Setup SS", "Hold SS", "Hold FF", "Length um",
                "Repeaters", "All um", "All repeaters"), rows)

    heading(out, "3 Worst paths", "=")
    paragraph(out, """Table 3 names the worst path of each segment and check from the own session,
        with the term that limits it: the input or output budget, clock to Q, logic (cell delays
        after the launching cell), wire, setup or hold time, clock skew or uncertainty, followed by
        the number of cell stages.""")
    out.write("Table 3: Worst path of each segment\n\n")
    rows = []
    for key, direction, part, label in SEGMENTS:
        for check, side, corner in CHECKS:
            path = by_corner[corner]["own"][(key, side)]
            rows.append((f"{DIRECTIONS[direction]['name']} {part}", f"{check} {corner}", literal(path["start"]),
                         literal(path["end_pin"]), slack_ps(path["slack"]), path["limit"]))
    table(out, ("Segment", "Check", "Startpoint", "Endpoint", "Slack", "Limited by"), rows)

    heading(out, "4 Crossing wires", "=")
    paragraph(out, f"""Table 4 gives the longest chain of each direction. Its nets include the short
        branch from the launching register to the scan input of its neighbour. Other cells are
        those on the chain that are not repeaters of the crossing, such as the stage's own
        output inverter. {options.layer} share is the part of the routed length on {options.layer}, over
        all chains of the direction.""")
    out.write("Table 4: Longest crossing chain\n\n")
    rows = []
    for key in ("beat_cross", "credit_cross"):
        chains = segments[key]["chains"]
        longest = max(chains, key=lambda chain: (chain["length"], chain["bit"]))
        share = sum(chain["layers"].get(options.layer, 0.0) for chain in chains) / \
            sum(chain["length"] for chain in chains)
        layers = ", ".join(f"{layer} {length_um(length)}"
                           for layer, length in sorted(longest["layers"].items()) if length >= 0.05)
        rows.append((DIRECTIONS[segments[key]["direction"]]["name"], str(len(chains)), literal(longest["bit"]),
                     str(len(longest["nets"])), str(len(longest["repeaters"])),
                     ", ".join(literal(sta_name(name)) for name in longest["others"]) or "none",
                     length_um(longest["length"]), layers, f"{100 * share:.0f}%"))
    table(out, ("Direction", "Wires", "Longest bit", "Nets", "Repeaters", "Other cells", "Length um",
                "By layer um", f"{options.layer} share"), rows)

    heading(out, "5 Inputs", "=")
    listed = " and ".join(f"{result['listed']} at {result['corner']}" for result in results)
    times = ", ".join(f"{result['corner']} " + ("reused" if result["elapsed"] is None
                                                 else f"{result['elapsed']:.0f} s") for result in results)
    if reference_path:
        compared = f"Its crossing nets and cells are connected and routed exactly as in {reference_path}."
    elif own_def:
        compared = "It is the DEF that the sign-off wrote with its layout."
    else:
        compared = "The sign-off folder holds no DEF of its own, so the DEF was held against the netlist alone."
    paragraph(out, f"""The own sessions ran OpenSTA {version} with {options.threads} threads, on the
        inputs that the sign-off's sta.tcl names for {options.mode} mode at SS and FF: its Liberty
        files, the corner's parasitics, the constraints as the sign-off held them (effective.sdc),
        its units and analysis settings, and the netlist written with the layout (layout/final.v).
        Each session's worst setup and hold slack over the whole block equals the sign-off's.
        The paths of the sign-off's own listing (setup.rpt, hold.rpt) that end in a segment, {listed},
        have the slack of its endpoint list. Session times: {times}.""")
    paragraph(out, f"""The routed lengths come from {def_path}, whose crossing nets connect the same
        pins and whose cells have the same masters as in the netlist. {compared} {wiring[0]} nets
        and {wiring[1]} cells were read from it.""")
    paragraph(out, """The TT corner and the shift mode were not read. The latency was counted in the
        netlist, not simulated, and the bench checks the beats and credits themselves.""")


def main():
    parser = argparse.ArgumentParser(
        description="Tabulate the pass-through's stages, slack and crossing wires from a sign-off output.")
    parser.add_argument("folder", help="sign-off output folder, holding timing/ and layout/")
    parser.add_argument("-o", "--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--def", dest="def_path",
                        help="routed DEF (default: the sign-off folder's layout/final.def)")
    parser.add_argument("--run", help="name of the run in the title (default: the folder's name)")
    parser.add_argument("--work", help="folder for the own timing sessions (default: beside the output)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period", type=float, default=909.0, help="clock period, ps")
    parser.add_argument("--input-budget", type=float, default=500.0, help="top's input delay, ps")
    parser.add_argument("--output-budget", type=float, default=500.0, help="top's output delay, ps")
    parser.add_argument("--layer", default="M6", help="layer of the crossing wires")
    parser.add_argument("--sta", default="sta", help="OpenSTA executable")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true",
                        help="keep an own session's reports when its scripts are unchanged")
    options = parser.parse_args()

    began = time.monotonic()
    folder = os.path.abspath(options.folder)
    if options.work is None:
        options.work = os.path.splitext(os.path.abspath(options.output))[0] + "_sta"
    run = options.run or os.path.basename(folder)
    try:
        netlist_path = os.path.join(folder, "layout", "final.v")
        folder_def = os.path.join(folder, "layout", "final.def")
        def_path = os.path.abspath(options.def_path) if options.def_path else folder_def
        for name in (netlist_path, def_path):
            if not os.path.isfile(name):
                raise ReportError(f"{name} is missing")
        own_def = os.path.isfile(folder_def) and os.path.realpath(folder_def) == os.path.realpath(def_path)
        reference_path = folder_def if os.path.isfile(folder_def) and not own_def else None
        shown = {name: project_path(name) for name in (folder, def_path, reference_path, netlist_path) if name}
        try:
            version = subprocess.run([options.sta, "-version"], capture_output=True, text=True,
                                     check=True).stdout.strip()
        except (OSError, subprocess.CalledProcessError):
            raise ReportError(f"the timer '{options.sta}' does not run")

        # stages in the netlist
        print("passthru_report: netlist", file=sys.stderr, flush=True)
        tcl = os.path.join(folder, "timing", options.mode, "SS", "sta.tcl")
        if not os.path.isfile(tcl):
            raise ReportError(f"{tcl} is missing")
        libraries = read_session(tcl, folder, options.mode, "SS")["libraries"]
        try:
            design = netlist_reader.read(netlist_path, liberty.read(libraries))
        except (netlist_reader.NetlistError, ValueError, OSError) as error:
            raise ReportError(str(error))
        bits, roles = trace_stages(design, "scan_en", options.clock)
        ports = {bit: direction for bit, direction in design.port_bits.items() if bit.startswith("pt_")}

        # budgets are read per corner, and the table needs them first
        budget_ps = check_budgets(*read_budgets(os.path.join(folder, "timing", options.mode, "SS",
                                                             "effective.sdc"), ports, options.clock)[:2],
                                  options, f"{options.mode}/SS")
        segments = segments_of(bits, roles, budget_ps)

        print("passthru_report: routed wiring", file=sys.stderr, flush=True)
        wiring = measure_chains(design, segments, def_path, reference_path)

        results = []
        for corner in CORNERS:
            print(f"passthru_report: {options.mode} {corner}", file=sys.stderr, flush=True)
            results.append(analyse_corner(folder, options.mode, corner, options, segments, design.module, ports))
        for result in results:
            if result["budgets"] != budget_ps:
                raise ReportError(f"{result['corner']}: budgets {result['budgets']}, SS {budget_ps}")

        with open(options.output + ".new", "w") as out:
            write_rst(out, shown[folder], shown[def_path], shown.get(reference_path), own_def, run, bits,
                      segments, results, wiring, options, version, shown[netlist_path])
        os.replace(options.output + ".new", options.output)
        short = [f"{key} {check} {result['corner']} {slack_ps(result['signoff'][(key, side)][0][0])} ps"
                 for result in results for key in segments for check, side in (("setup", "max"), ("hold", "min"))
                 if (check, side, result["corner"]) in CHECKS and result["signoff"][(key, side)][0][0] < 0]
        if short:
            raise ReportError(f"budget not met, table written to {options.output}: {', '.join(short)}")
    except ReportError as error:
        print(f"passthru_report: {error}", file=sys.stderr)
        return 1
    print(f"passthru_report: {len(bits)} bits written to {options.output} "
          f"in {time.monotonic() - began:.0f} s", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
