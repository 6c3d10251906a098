#!/usr/bin/env python3
# ==========================================================================
# path_groups.py
# Worst timing paths by group from sign-off output
# ==========================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap
import time

SIDES = {"setup": "max", "hold": "min"}
GROUPS = ("reg2reg", "in2reg", "reg2out", "sram", "in2out")
GROUP_NAMES = {
    "reg2reg": "reg to reg",
    "in2reg": "in to reg",
    "reg2out": "reg to out",
    "sram": "SRAM",
    "in2out": "in to out",
}
HANDSHAKE = re.compile(r"_(ready|valid)$")
RESET_PORT = re.compile(r"(^|_)(rst|reset)(_n|_b)?$")
PATH_COUNT = 5

# Slack figures of the sign-off carry six decimals, report lines four
TOLERANCE_NS = 0.00006

FACT_KINDS = {"call", "cell", "cell_arc", "clock", "derived", "diode", "included", "loaded",
              "nearest", "no_view", "origin", "pad", "pin_latency", "reference", "sdc", "sink",
              "unannotated", "warning", "width"}


class ReportError(Exception):
    pass


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def project_path(name):
    """Name as a record gives it, relative to the project's root."""
    absolute = os.path.abspath(name)
    real = os.path.realpath(absolute)
    places = [(ROOT, absolute, ""), (os.path.realpath(ROOT), real, "")]

    # A name reached through a link at the top, such as build/, keeps the link's name, so that a
    # record does not carry the machine's own cache folder.
    for entry in sorted(os.listdir(ROOT)):
        link = os.path.join(ROOT, entry)
        if os.path.islink(link):
            places.append((os.path.realpath(link), real, entry))
    for base, path, prefix in places:
        if os.path.commonpath([base, path]) == base:
            return os.path.normpath(os.path.join(prefix, os.path.relpath(path, base)))
    raise ReportError(f"{name} lies outside the project ({ROOT})")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


# --------------------------------------------------------------------------
# Sign-off session and facts
# --------------------------------------------------------------------------

def read_session(path, folder, mode, corner):
    text = read_text(path)

    def setting(key):
        match = re.search(rf'^set ::so::{key} "([^"]*)"$', text, re.M)
        if not match:
            raise ReportError(f"{path}: no ::so::{key} setting")
        return match[1]

    def listing(key):
        match = re.search(rf"^set ::so::{key} \[list ((?:\"[^\"]*\" ?)*)\]$", text, re.M)
        if not match:
            raise ReportError(f"{path}: no ::so::{key} list")
        return re.findall(r'"([^"]*)"', match[1])

    here = setting("here")
    tail = f"/timing/{mode}/{corner}"
    if not here.endswith(tail):
        raise ReportError(f"{path}: session folder {here} is not one of {tail}")
    root = here[: -len(tail)]

    def local(name):
        if name.startswith(root + "/"):
            name = folder + name[len(root):]
        if not os.path.isfile(name):
            raise ReportError(f"{path}: {name} is missing")
        return name

    units = re.search(r"^\s*(set_cmd_units .*\S)\s*$", text, re.M)
    command = re.search(r"^\s*report_checks -path_delay \$side (.*\S) > \$word\.rpt$", text, re.M)
    settings = re.findall(r"^\s*(sta::set_analysis_type_cmd \S+|sta::set_recovery_removal_checks_enabled \d"
                          r"|sta::set_gated_clk_checks_enabled \d)\s*$", text, re.M)
    if not units:
        raise ReportError(f"{path}: no set_cmd_units line")
    if not command:
        raise ReportError(f"{path}: no report_checks line for setup.rpt and hold.rpt")
    if len(settings) != 3:
        raise ReportError(f"{path}: analysis settings not found ({len(settings)} of 3)")
    return {
        "libraries": [local(name) for name in listing("libs")],
        "spef": local(setting("spef")),
        "units": units[1],
        "listing": command[1],
        "settings": settings,
    }


def read_facts(path):
    facts = {"ports": {}, "registers": {}, "macro_pins": set(), "slacks": [], "worst": {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if ended:
                raise ReportError(f"{where}: text after the end line")
            if kind == "end":
                ended = True
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[4] in ("", "INF"):
                    raise ReportError(f"{where}: slack line not understood: {line.strip()}")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise ReportError(f"{where}: slack is not a number: {fields[4]}")
                facts["slacks"].append({"side": fields[1], "slack": slack, "end": fields[5],
                                        "start": fields[6]})
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise ReportError(f"{where}: worst line not understood: {line.strip()}")
                facts["worst"][fields[1]] = float(fields[2])
            elif kind == "port":
                if len(fields) < 6 or fields[2] not in ("input", "output", "tristate", "bidirect"):
                    raise ReportError(f"{where}: port line not understood: {line.strip()}")
                facts["ports"][fields[1]] = {"direction": fields[2], "clock": fields[5] == "1"}
            elif kind == "register":
                if len(fields) < 4 or fields[2] not in ("0", "1"):
                    raise ReportError(f"{where}: register line not understood: {line.strip()}")
                facts["registers"][fields[1]] = fields[2] == "1"
            elif kind == "macro_pin":
                if len(fields) != 2:
                    raise ReportError(f"{where}: macro pin line not understood: {line.strip()}")
                facts["macro_pins"].add(fields[1])
            elif kind not in FACT_KINDS:
                raise ReportError(f"{where}: unknown record '{kind}'")
    if not ended:
        raise ReportError(f"{path}: no end line, the file is cut short")
    for key, what in (("slacks", "slack"), ("ports", "port"), ("registers", "register")):
        if not facts[key]:
            raise ReportError(f"{path}: no {what} lines")
    for side in ("max", "min"):
        if side not in facts["worst"]:
            raise ReportError(f"{path}: no worst {side} line")
    return facts


def classify(facts):
    """Start and end sets by kind: input ports, registers, macros and output ports."""
    macros = {instance_of(pin) for pin in facts["macro_pins"]}
    registers = {instance_of(pin) for pin, on_macro in facts["registers"].items() if not on_macro}
    inputs = {name for name, port in facts["ports"].items()
              if port["direction"] == "input" and not port["clock"]}
    outputs = {name for name, port in facts["ports"].items() if port["direction"] == "output"}

    def start_kind(pin):
        if pin in inputs:
            return "in"
        if instance_of(pin) in macros:
            return "sram"
        if instance_of(pin) in registers:
            return "reg"
        return None

    def end_kind(pin):
        if pin in outputs:
            return "out"
        if instance_of(pin) in macros:
            return "sram"
        if "/" in pin and pin not in facts["ports"]:
            return "reg"
        return None

    ends = {"reg": set(), "out": set(), "sram": set()}
    for entry in facts["slacks"]:
        kind = end_kind(entry["end"])
        if kind:
            ends[kind].add(entry["end"])
    return {
        "macros": macros,
        "registers": registers,
        "inputs": inputs,
        "outputs": outputs,
        "start_kind": start_kind,
        "end_kind": end_kind,
        "start_registers": sorted(pin for pin, on_macro in facts["registers"].items() if not on_macro),
        "start_macros": sorted(pin for pin, on_macro in facts["registers"].items() if on_macro),
        "ends": {kind: sorted(pins) for kind, pins in ends.items()},
    }


def group_of(start, end):
    if start is None or end is None:
        return None
    if "sram" in (start, end):
        return "sram"
    return {("reg", "reg"): "reg2reg", ("in", "reg"): "in2reg",
            ("reg", "out"): "reg2out", ("in", "out"): "in2out"}[(start, end)]


# --------------------------------------------------------------------------
# Path reports
# --------------------------------------------------------------------------

HEAD = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
NOTE = re.compile(r"^\s+\((.+)\)$")
RULE = re.compile(r"^-+$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
PIN = re.compile(r"^(\S+) \(([^()\s]+)\)$")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
BORROW = re.compile(r"^(\S.*?)\s+(-?\d+\.\d+)$")
BORROW_LABELS = {"clock latency difference", "library setup time", "max time borrow",
                 "actual time borrow", "user max time borrow", "computed max time borrow",
                 "open edge arrival time", "open edge clock skew"}
CHECK_LABELS = {"library setup time", "library hold time", "library recovery time",
                "library removal time", "clock gating setup time", "clock gating hold time"}
ADJUSTMENTS = CHECK_LABELS | {"clock uncertainty", "clock reconvergence pessimism",
                              "output external delay", "time borrowed from endpoint"}
LABELS = ADJUSTMENTS | {"clock source latency", "input external delay", "max_delay", "min_delay",
                        "data arrival time", "data required time"}


def parse_report(name):
    """Every path of a report_checks listing in full_clock_expanded format."""
    paths = []
    empty = False
    path = None
    columns = None
    state = "between"
    for number, line in enumerate(read_text(name).split("\n"), 1):
        where = f"{name}:{number}"
        stripped = line.strip()
        if state == "between":
            if not stripped or stripped.startswith("[WARNING") or stripped.startswith("Warning:"):
                continue
            if stripped == "No paths found.":
                empty = True
                continue
            if stripped == "Time Borrowing Information" and paths and "borrowing" not in paths[-1]:
                paths[-1]["borrowing"] = {}
                state = "borrow"
                continue
            match = HEAD.match(line)
            if not match or match[1] != "Startpoint":
                raise ReportError(f"{where}: line not understood: {line}")
            path = {"start": match[2], "start_note": match[3], "end": None, "entries": [], "where": where}
            state = "start"
        elif state in ("start", "end"):
            key = f"{state}_note"
            match = NOTE.match(line)
            if match and path[key] is None:
                path[key] = match[1]
                continue
            match = HEAD.match(line)
            if state == "start" and match and match[1] == "Endpoint":
                path["end"], path["end_note"] = match[2], match[3]
                state = "end"
                continue
            match = re.match(r"^Path Group: (.+)$", line)
            if state == "end" and match:
                path["group"] = match[1]
                state = "type"
                continue
            raise ReportError(f"{where}: line not understood: {line}")
        elif state == "borrow":
            if not stripped:
                state = "between"
                continue
            if RULE.match(stripped):
                continue
            match = BORROW.match(stripped)
            if not match or not (match[1] in BORROW_LABELS or match[1].endswith(" pulse width")):
                raise ReportError(f"{where}: time borrowing line not understood: {line}")
            paths[-1]["borrowing"][match[1]] = float(match[2])
        elif state == "type":
            match = re.match(r"^Path Type: (max|min)$", line)
            if not match:
                raise ReportError(f"{where}: no path type: {line}")
            path["type"] = match[1]
            state = "header"
        elif state == "header":
            if not stripped:
                continue
            if not stripped.endswith("Description"):
                raise ReportError(f"{where}: no column header: {line}")
            columns = {}
            for column in stripped.split()[:-1]:
                if column not in COLUMNS or column in columns.values():
                    raise ReportError(f"{where}: unknown column {column}")
                columns[line.index(column) + len(column)] = column
            if "Time" not in columns.values():
                raise ReportError(f"{where}: no Time column")
            state = "rule"
        elif state == "rule":
            if not RULE.match(stripped):
                raise ReportError(f"{where}: no rule under the header: {line}")
            state = "body"
        else:
            if not stripped or RULE.match(stripped):
                continue
            entry = parse_entry(line, columns, where)
            path["entries"].append(entry)
            if SLACK.match(entry["text"]):
                paths.append(split_path(path))
                state = "between"
    if state != "between":
        raise ReportError(f"{name}: the last path is cut short")
    if not paths and not empty:
        raise ReportError(f"{name}: neither paths nor 'No paths found.'")
    return paths


def parse_entry(line, columns, where):
    time_end = max(columns)
    values = {}
    for match in re.finditer(r"\S+", line[:time_end]):
        column = columns.get(match.end())
        if column is None:
            raise ReportError(f"{where}: value out of its column: {line}")
        try:
            values[column] = float(match[0])
        except ValueError:
            raise ReportError(f"{where}: not a number in column {column}: {line}")
    rest = line[time_end:]
    if rest and not rest.startswith(" "):
        raise ReportError(f"{where}: value runs into the description: {line}")
    text = rest.strip()
    edge = None
    if text[:2] in ("^ ", "v "):
        edge, text = text[0], text[2:]
    if text not in LABELS and not (CLOCK_EDGE.match(text) or PIN.match(text) or SLACK.match(text)):
        raise ReportError(f"{where}: description not understood: {line}")
    if "Time" not in values:
        raise ReportError(f"{where}: no time: {line}")
    pin = PIN.match(text)
    return {"time": values["Time"], "fanout": "Fanout" in values, "cap": values.get("Cap"),
            "edge": edge, "text": text, "pin": pin[1] if pin else None,
            "cell": pin[2] if pin else None, "where": where}


def split_path(path):
    """Arrival and required parts of a path, checked against its own summary."""
    where = path["where"]
    texts = [entry["text"] for entry in path["entries"]]
    if texts[-3:-1] != ["data required time", "data arrival time"] or texts.count("data arrival time") != 2:
        raise ReportError(f"{where}: path summary not understood")
    arrival_end = texts.index("data arrival time")
    required_end = texts.index("data required time")
    if not arrival_end < required_end == len(texts) - 4:
        raise ReportError(f"{where}: path sections out of order")
    entries = path["entries"]
    arrival, required = entries[arrival_end]["time"], entries[required_end]["time"]
    slack = entries[-1]["time"]
    expected = required - arrival if path["type"] == "max" else arrival - required
    if abs(expected - slack) > 0.00015:
        raise ReportError(f"{where}: slack {slack} does not follow from its times")
    last = entries[arrival_end - 1]
    if not last["pin"]:
        raise ReportError(f"{where}: the data path ends in '{last['text']}', not a pin")
    path["end_pin"] = last["pin"]
    path["arrival"] = entries[:arrival_end + 1]
    path["required"] = entries[arrival_end + 1:required_end + 1]
    path["slack"] = slack
    del path["entries"]
    return path


# --------------------------------------------------------------------------
# What limits a path
# --------------------------------------------------------------------------

def steps(entries, first, last):
    """Time taken by each entry from first to last, counted from the entry before."""
    return [(entries[index], entries[index]["time"] - entries[index - 1]["time"])
            for index in range(first, last + 1)]


def decompose(path, sets):
    """Split a path into clock, launch, logic, wire and check terms (ns)."""
    where = path["where"]
    arrival = path["arrival"]
    required = path["required"]
    start_port = path["start"] in sets["inputs"]
    end_port = path["end_pin"] in sets["outputs"]
    terms = {"launch": 0.0, "input": 0.0, "logic": 0.0, "wire": 0.0, "stages": 0,
             "uncertainty": 0.0, "pessimism": 0.0, "check": 0.0, "output": 0.0, "borrow": 0.0}

    # launch side
    edges = [index for index, entry in enumerate(arrival) if CLOCK_EDGE.match(entry["text"])]
    launch_edge = arrival[edges[0]]["time"] if edges else 0.0
    if start_port:
        boundary = [index for index, entry in enumerate(arrival) if entry["text"] == "input external delay"]
        if not boundary or arrival[boundary[0] + 1]["pin"] != path["start"]:
            raise ReportError(f"{where}: input path without its external delay and port")
        index = boundary[0]
        reference = arrival[index - 1]["time"] if index else launch_edge
        latency = reference - launch_edge
        terms["input"] = arrival[index + 1]["time"] - reference
        data_from = index + 2
        terms["launch_from"] = index + 1
    else:
        pins = [index for index, entry in enumerate(arrival)
                if entry["pin"] and instance_of(entry["pin"]) == path["start"]]
        if len(pins) < 2 or pins[1] != pins[0] + 1:
            raise ReportError(f"{where}: startpoint {path['start']} has no clock and output pin")
        index = pins[0]
        latency = arrival[index]["time"] - launch_edge
        terms["launch"] = arrival[index + 1]["time"] - arrival[index]["time"]
        data_from = index + 2
        terms["launch_from"] = index
    biggest = (0.0, None)
    for entry, delay in steps(arrival, data_from, len(arrival) - 2):
        if not entry["pin"]:
            raise ReportError(f"{entry['where']}: '{entry['text']}' inside the data path")
        if entry["fanout"]:
            terms["logic"] += delay
            terms["stages"] += 1
            if delay > biggest[0]:
                biggest = (delay, entry)
        else:
            terms["wire"] += delay
    terms["biggest"] = biggest

    # capture side
    bounds = [index for index, entry in enumerate(required)
              if CLOCK_EDGE.match(entry["text"]) or entry["text"] in ("max_delay", "min_delay")]
    if not bounds:
        raise ReportError(f"{where}: no capture edge or delay bound")
    capture_edge = required[bounds[0]]["time"]
    bound = required[bounds[0]]["text"]
    terms["bound"] = None if CLOCK_EDGE.match(bound) else bound
    adjust_from = bounds[0] + 1
    capture = 0.0
    if end_port:
        marks = [index for index, entry in enumerate(required) if entry["text"] == "output external delay"]
        if not marks:
            raise ReportError(f"{where}: output path without its external delay")
        adjust_from = marks[0]
        capture = required[adjust_from - 1]["time"] - capture_edge
    else:
        pins = [index for index, entry in enumerate(required)
                if entry["pin"] and instance_of(entry["pin"]) == instance_of(path["end_pin"])]
        if pins:
            adjust_from = pins[0] + 1
            capture = required[pins[0]]["time"] - capture_edge
        else:
            while required[adjust_from]["text"] == "clock source latency":
                adjust_from += 1
            capture = required[adjust_from - 1]["time"] - capture_edge
    keys = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "pessimism",
            "output external delay": "output", "time borrowed from endpoint": "borrow"}
    for entry, delay in steps(required, adjust_from, len(required) - 2):
        if entry["text"] in CHECK_LABELS:
            terms["check"] += delay
        elif entry["text"] in keys:
            terms[keys[entry["text"]]] += delay
        else:
            raise ReportError(f"{entry['where']}: '{entry['text']}' after the capture clock pin")
    terms.update(launch_edge=launch_edge, capture_edge=capture_edge)

    data = terms["launch"] + terms["input"] + terms["logic"] + terms["wire"]
    if path["type"] == "max":
        terms["skew"] = latency - capture - terms["pessimism"]
        computed = (capture_edge - launch_edge) + capture + terms["pessimism"] + terms["uncertainty"] \
            + terms["check"] + terms["output"] + terms["borrow"] - latency - data
    else:
        terms["skew"] = capture + terms["pessimism"] - latency
        computed = launch_edge + latency + data - capture_edge - capture - terms["pessimism"] \
            - terms["uncertainty"] - terms["check"] - terms["output"] - terms["borrow"]
    if abs(computed - path["slack"]) > 0.0003:
        raise ReportError(f"{where}: terms give {computed:.4f} ns, the report {path['slack']:.4f} ns")
    terms["data"] = data
    return terms


def ps(value):
    return f"{value * 1000:.0f}"


def stages(count):
    return f"{count} stage" if count == 1 else f"{count} stages"


def limited_by(path, terms, sets):
    """The largest term that eats the margin, in a few words."""
    on_macro_end = instance_of(path["end_pin"]) in sets["macros"]
    on_macro_start = path["start"] in sets["macros"]
    start_port = path["start"] in sets["inputs"]
    end_port = path["end_pin"] in sets["outputs"]
    if path["type"] == "max":
        candidates = [(terms["logic"], "logic"), (terms["wire"], "wire"), (terms["skew"], "clock skew"),
                      (-terms["uncertainty"], "uncertainty")]
        if start_port:
            candidates.append((terms["input"], "input budget"))
        else:
            candidates.append((terms["launch"], "SRAM access" if on_macro_start else "clock to Q"))
        if end_port:
            candidates.append((-terms["output"], "output budget"))
        else:
            candidates.append((-terms["check"], "SRAM setup" if on_macro_end else "setup time"))
        value, label = max(candidates, key=lambda item: item[0])
        text = f"{label} {ps(value)} ({stages(terms['stages'])})"
        if terms["bound"]:
            text += f", {terms['bound']} {ps(terms['capture_edge'] - terms['launch_edge'])}"
        delay, entry = terms["biggest"]
        if entry and delay > 0.4 * terms["data"] and delay > 0.05:
            load = f", {entry['cap']:.1f} fF" if entry["cap"] is not None else ""
            text += f"; one stage {ps(delay)} ({entry['cell']}{load})"
        return text
    candidates = [(terms["skew"], "clock skew"), (terms["uncertainty"], "uncertainty")]
    if end_port:
        candidates.append((terms["output"], "output budget"))
    else:
        candidates.append((terms["check"], "SRAM hold" if on_macro_end else "hold time"))
    value, label = max(candidates, key=lambda item: item[0])
    data = f"data path {ps(terms['data'])} ({stages(terms['stages'])})"
    if value <= 0:
        return f"nothing on the capture side, {data}"
    return f"{label} {ps(value)}, {data}"


# --------------------------------------------------------------------------
# Own timing session
# --------------------------------------------------------------------------

QUERIES = (
    ("reg2reg", "start_registers", "end_registers"),
    ("in2reg", "start_inputs", "end_registers"),
    ("reg2out", "start_registers", "end_outputs"),
    ("in2out", "start_inputs", "end_outputs"),
    ("sram_from", "start_macros", None),
    ("sram_to", None, "end_macros"),
)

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

proc wire_loads {pin} {
    set loads {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} { lappend loads [$edge to_pin] }
        }
        $edges finish
    }
    return $loads
}

proc outputs {instance} {
    set found {}
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::pin_direction $pin] in {output tristate bidirect}} { lappend found $pin }
    }
    $pins finish
    return $found
}

proc repeater {instance} {
    set cell [$instance liberty_cell]
    expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

# Boundary registers take a reset port through repeaters; the tree is the
# repeaters from there on
proc reset_tree {ports file} {
    set registers {}
    foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
    set out [open $file w]
    set boundary {}
    set seen {}
    set queue [lookup $ports]
    foreach stage {boundary tree} {
        while {[llength $queue]} {
            set queue [lassign $queue driver]
            foreach load [wire_loads $driver] {
                if {[$load is_top_level_port]} continue
                set instance [$load instance]
                set name [get_full_name $instance]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {[repeater $instance]} {
                    puts $out "repeater $stage $name"
                    lappend queue {*}[outputs $instance]
                } elseif {$stage eq "boundary" && [dict exists $registers $name]} {
                    puts $out "boundary $stage $name"
                    lappend boundary $instance
                }
            }
        }
        foreach instance $boundary { lappend queue {*}[outputs $instance] }
    }
    close $out
    return $boundary
}

set out [open worst.txt w]
foreach side {max min} { puts $out "$side [format %%.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]" }
close $out

# the sign-off's own listing, repeated
report_checks -path_delay max %(listing)s > listing_setup.rpt
report_checks -path_delay min %(listing)s > listing_hold.rpt

set fields {-group_path_count %(count)d -endpoint_path_count 1 -format full_clock_expanded
            -fields {slew cap fanout input_pins} -digits 6}
foreach {name from to} $queries {
    set limits {}
    if {$from ne ""} { lappend limits -from [lookup $names($from)] }
    if {$to ne ""} { lappend limits -to [lookup $names($to)] }
    report_checks -path_delay max {*}$limits {*}$fields > ${name}_setup.rpt
    report_checks -path_delay min {*}$limits {*}$fields > ${name}_hold.rpt
}

set index 0
foreach port $names(handshake) {
    report_checks -path_delay max -to [lookup [list $port]] {*}$fields > handshake_${index}_setup.rpt
    report_checks -path_delay min -to [lookup [list $port]] {*}$fields > handshake_${index}_hold.rpt
    incr index
}
if {[llength $names(handshake)]} {
    set boundary [reset_tree $names(reset_ports) reset_tree.txt]
    set index 0
    foreach port $names(handshake) {
        set limits [list -from $boundary -to [lookup [list $port]]]
        report_checks -path_delay max {*}$limits {*}$fields > handshake_${index}_reset_setup.rpt
        report_checks -path_delay min {*}$limits {*}$fields > handshake_${index}_reset_hold.rpt
        incr index
    }
}

} message]} { puts "Error: $message"; exit 1 }
puts "path_groups: session finished"
"""


def tcl_list(names, where):
    for name in names:
        if any(character in name for character in "{}\\\n"):
            raise ReportError(f"{where}: name {name!r} cannot be quoted for the timer")
    return " ".join("{" + name + "}" for name in names)


def write_session(work, session, folder, top, mode, corner, sets, handshake, reset_ports):
    sdc = os.path.join(folder, "timing", mode, corner, "effective.sdc")
    netlist = os.path.join(folder, "layout", "final.v")
    for name in (sdc, netlist):
        if not os.path.isfile(name):
            raise ReportError(f"{name} is missing")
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

    names = {
        "start_registers": sets["start_registers"],
        "start_inputs": sorted(sets["inputs"]),
        "start_macros": sets["start_macros"],
        "end_registers": sets["ends"]["reg"],
        "end_outputs": sets["ends"]["out"],
        "end_macros": sets["ends"]["sram"],
        "handshake": handshake,
        "reset_ports": reset_ports,
    }
    queries = []
    skipped = []
    for name, start, end in QUERIES:
        if (start and not names[start]) or (end and not names[end]):
            skipped.append(name)
        else:
            queries += [name, start or "", end or ""]
    lines = [f"set names({key}) {{{tcl_list(value, work)}}}" for key, value in names.items()]
    lines.append(f"set queries {{{tcl_list(queries, work)}}}")
    script = SESSION % {
        "libraries": tcl_list(session["libraries"], work),
        "netlist": netlist,
        "top": top,
        "units": session["units"],
        "sdc": sdc,
        "settings": "\n".join(session["settings"]),
        "divider": divider,
        "spef": session["spef"],
        "listing": session["listing"],
        "count": PATH_COUNT,
    }
    os.makedirs(work, exist_ok=True)
    texts = {"sets.tcl": "\n".join(lines) + "\n", "session.tcl": script}
    unchanged = True
    for file_name, text in texts.items():
        target = os.path.join(work, file_name)
        try:
            unchanged &= read_text(target) == text
        except ReportError:
            unchanged = False
        with open(target, "w") as handle:
            handle.write(text)
    return skipped, unchanged


def run_session(work, sta, threads, reuse, unchanged):
    log = os.path.join(work, "session.log")
    if reuse and unchanged and os.path.isfile(log) and "path_groups: session finished" in read_text(log):
        return None
    began = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run([sta, "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                                     "session.tcl"], cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=3600)
        except FileNotFoundError:
            raise ReportError(f"the timer '{sta}' is not installed")
        except subprocess.TimeoutExpired:
            raise ReportError(f"{work}: the timing session ran out of time")
    text = read_text(log)
    if result.returncode != 0 or "path_groups: session finished" not in text:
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


def read_reset_tree(path):
    tree = {"boundary": set(), "repeater": set()}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.match(r"^(boundary|repeater) (boundary|tree) (\S+)$", line)
        if not match:
            raise ReportError(f"{path}:{number}: line not understood: {line}")
        tree[match[1]].add(match[3])
    if not tree["boundary"]:
        raise ReportError(f"{path}: no register takes a reset port")
    return tree


# --------------------------------------------------------------------------
# One mode and corner
# --------------------------------------------------------------------------

def path_key(path):
    return (path["group"], path["start"], path["end"], f"{path['slack']:.4f}")


def compare_listing(own, theirs, name):
    mine = sorted(path_key(path) for path in own)
    signoff = sorted(path_key(path) for path in theirs)
    if mine != signoff:
        missing = [key for key in signoff if key not in mine][:3]
        extra = [key for key in mine if key not in signoff][:3]
        raise ReportError(f"{name}: the own session does not repeat the sign-off listing "
                          f"(sign-off only: {missing}, own only: {extra})")


def endpoint_worst(facts):
    worst = {"max": {}, "min": {}}
    for entry in facts["slacks"]:
        table = worst[entry["side"]]
        slack, starts = table.get(entry["end"], (None, set()))
        if slack is None or entry["slack"] < slack - 1e-9:
            table[entry["end"]] = (entry["slack"], {instance_of(entry["start"])})
        elif abs(entry["slack"] - slack) <= 1e-9:
            starts.add(instance_of(entry["start"]))
    return worst


def analyse_corner(folder, mode, corner, options, figures, top):
    base = os.path.join(folder, "timing", mode, corner)
    where = f"{mode}/{corner}"
    for file_name in ("setup.rpt", "hold.rpt", "sta.tsv", "sta.tcl", "effective.sdc"):
        if not os.path.isfile(os.path.join(base, file_name)):
            raise ReportError(f"{os.path.join(base, file_name)} is missing")
    session = read_session(os.path.join(base, "sta.tcl"), folder, mode, corner)
    facts = read_facts(os.path.join(base, "sta.tsv"))
    signoff = {check: parse_report(os.path.join(base, f"{check}.rpt")) for check in SIDES}
    for check, paths in signoff.items():
        if not paths:
            raise ReportError(f"{base}/{check}.rpt holds no path")
        for path in paths:
            if path["type"] != SIDES[check]:
                raise ReportError(f"{path['where']}: a {path['type']} path in the {check} report")
    sets = classify(facts)
    for check, side in SIDES.items():
        figure = f"{check}_slack_{mode}_{corner}_ns"
        if figure not in figures:
            raise ReportError(f"report.json: no figure {figure}")
        if abs(figures[figure] - facts["worst"][side]) > 1e-6:
            raise ReportError(f"{where}: report.json gives {figure} {figures[figure]}, "
                              f"sta.tsv {facts['worst'][side]}")

    handshake = []
    reset_ports = []
    if mode == options.handshake_mode:
        handshake = sorted(name for name in sets["outputs"] if HANDSHAKE.search(name))
        reset_ports = sorted(name for name, port in facts["ports"].items()
                             if port["direction"] == "input" and RESET_PORT.search(name))
        if not handshake:
            raise ReportError(f"{where}: no output port ends in _ready or _valid")
        if not reset_ports:
            raise ReportError(f"{where}: no reset input port")

    work = os.path.join(options.work, f"{mode}_{corner}")
    skipped, unchanged = write_session(work, session, folder, top, mode, corner, sets,
                                               handshake, reset_ports)
    elapsed = run_session(work, options.sta, options.threads, options.reuse, unchanged)

    # own session against the sign-off
    worst = read_worst(os.path.join(work, "worst.txt"))
    for side in ("max", "min"):
        if abs(worst[side] - facts["worst"][side]) > 1e-6:
            raise ReportError(f"{where}: own worst {side} slack {worst[side]:.6f} ns, "
                              f"sign-off {facts['worst'][side]:.6f} ns")
    for check in SIDES:
        compare_listing(parse_report(os.path.join(work, f"listing_{check}.rpt")), signoff[check],
                        f"{where} {check}")
    listing = "/".join(str(len(signoff[check])) for check in SIDES)

    listed = {SIDES[check]: {} for check in signoff}
    for check, paths in signoff.items():
        for path in paths:
            listed[SIDES[check]].setdefault((path["start"], path["end"]), []).append(path["slack"])
    endpoints = endpoint_worst(facts)
    result = {"mode": mode, "corner": corner, "elapsed": elapsed, "worst": worst, "listing": listing,
              "session": session, "groups": {}, "own_worst": {}, "signoff_worst": {},
              "unclassified": {}, "handshake": {}}
    for check, side in SIDES.items():
        found = {group: {} for group in GROUPS}
        for name, _, _ in QUERIES:
            if name in skipped:
                continue
            for path in parse_report(os.path.join(work, f"{name}_{check}.rpt")):
                start = sets["start_kind"](path["start"])
                end = sets["end_kind"](path["end_pin"])
                group = group_of(start, end)
                if group is None or (name.startswith("sram") and group != "sram") \
                        or (not name.startswith("sram") and group != name):
                    raise ReportError(f"{path['where']}: path {path['start']} to {path['end_pin']} "
                                      f"does not belong to query {name}")
                if path["type"] != side:
                    raise ReportError(f"{path['where']}: a {path['type']} path in a {check} query")
                best = found[group].get(path["end_pin"])
                if best is None or path["slack"] < best["slack"]:
                    found[group][path["end_pin"]] = path
        groups = {}
        for group in GROUPS:
            rows = sorted(found[group].values(), key=lambda path: (path["slack"], path["end_pin"]))
            rows = rows[:PATH_COUNT]
            for path in rows:
                known = endpoints[side].get(path["end_pin"])
                if known is None:
                    raise ReportError(f"{path['where']}: endpoint {path['end_pin']} "
                                      "is not in the sign-off's list")
                if path["slack"] < known[0] - TOLERANCE_NS:
                    raise ReportError(f"{path['where']}: slack {path['slack']} ns is below the sign-off's "
                                      f"{known[0]} ns for {path['end_pin']}")
                printed = listed[side].get((path["start"], path["end"]), [])
                if any(abs(slack - path["slack"]) <= TOLERANCE_NS for slack in printed):
                    path["source"] = "rpt"
                elif abs(path["slack"] - known[0]) <= TOLERANCE_NS and path["start"] in known[1]:
                    path["source"] = "tsv"
                else:
                    path["source"] = "own"
                path["terms"] = decompose(path, sets)
                path["limit"] = limited_by(path, path["terms"], sets)
            groups[group] = rows
        result["groups"][check] = groups

        # each group's worst against the sign-off's endpoint list
        signoff_worst = {}
        unclassified = []
        for entry in facts["slacks"]:
            if entry["side"] != side:
                continue
            group = group_of(sets["start_kind"](entry["start"]), sets["end_kind"](entry["end"]))
            if group is None:
                unclassified.append(entry)
                continue
            if group not in signoff_worst or entry["slack"] < signoff_worst[group]:
                signoff_worst[group] = entry["slack"]
        for group in GROUPS:
            own = groups[group][0]["slack"] if groups[group] else None
            theirs = signoff_worst.get(group)
            if theirs is not None and (own is None or own > theirs + TOLERANCE_NS):
                raise ReportError(f"{where} {check}: own worst {GROUP_NAMES[group]} slack {own} ns, "
                                  f"the sign-off lists {theirs} ns, so the own query missed paths")
            if theirs is None and own is not None:
                raise ReportError(f"{where} {check}: own {GROUP_NAMES[group]} paths, "
                                  "none in the sign-off's list")
        overall = min((path["slack"] for rows in groups.values() for path in rows[:1]), default=None)
        if overall is None:
            raise ReportError(f"{where} {check}: no path in any group")
        if not unclassified and abs(overall - worst[side]) > TOLERANCE_NS:
            raise ReportError(f"{where} {check}: worst over the groups {overall} ns, "
                              f"the sign-off's worst {worst[side]} ns")
        result["own_worst"][check] = overall
        result["signoff_worst"][check] = signoff_worst
        result["unclassified"][check] = sorted(unclassified, key=lambda entry: entry["slack"])

    # ready and valid outputs
    if handshake:
        tree = read_reset_tree(os.path.join(work, "reset_tree.txt"))
        result["reset_tree"] = tree
        for index, port in enumerate(handshake):
            entry = {}
            for check, side in SIDES.items():
                paths = parse_report(os.path.join(work, f"handshake_{index}_{check}.rpt"))
                known = endpoints[side].get(port)
                if not paths or known is None:
                    raise ReportError(f"{where}: no {check} path to {port}")
                path = paths[0]
                if abs(path["slack"] - known[0]) > TOLERANCE_NS:
                    raise ReportError(f"{path['where']}: {port} {check} slack {path['slack']} ns, "
                                      f"sign-off {known[0]} ns")
                path["terms"] = decompose(path, sets)
                path["limit"] = limited_by(path, path["terms"], sets)
                cells = []
                for item in path["arrival"][path["terms"]["launch_from"]:]:
                    if item["pin"] and item["pin"] not in facts["ports"]:
                        name = instance_of(item["pin"])
                        if name not in cells:
                            cells.append(name)
                path["reset_cells"] = [name for name in cells
                                       if name in tree["boundary"] or name in tree["repeater"]]
                path["cells"] = cells
                path["among_worst"] = port in [row["end_pin"] for row in result["groups"][check]["reg2out"]]
                path["signoff_slack"] = known[0]
                entry[check] = path
                reset = parse_report(os.path.join(work, f"handshake_{index}_reset_{check}.rpt"))
                for item in reset:
                    if item["start"] not in tree["boundary"] or item["end_pin"] != port:
                        raise ReportError(f"{item['where']}: path from {item['start']} to {item['end_pin']} "
                                          f"is not one from a reset register to {port}")
                    if item["slack"] < path["slack"] - TOLERANCE_NS:
                        raise ReportError(f"{item['where']}: reset path below the worst path to {port}")
                entry[f"reset_{check}"] = reset[0] if reset else None
            result["handshake"][port] = entry
    return result


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def literal(name):
    return f"``{name}``"


def table(out, header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    out.write("\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n\n")


def heading(out, text, mark):
    out.write(f"{text}\n{mark * len(text)}\n\n")


def slack_ps(value):
    return f"{value * 1000:.1f}"


def paragraph(out, text):
    out.write(textwrap.fill(" ".join(text.split()), width=90, break_long_words=False,
                            break_on_hyphens=False) + "\n\n")


def write_rst(out, folder, results, options, version):
    name = os.path.basename(os.path.normpath(folder))
    title = f"Limiting timing paths of {name}"
    out.write(f".. Generated by scripts/path_groups.py from {folder}.\n"
              ".. Run the script again rather than editing this file.\n\n")
    out.write("=" * len(title) + f"\n{title}\n" + "=" * len(title) + "\n\n")
    paragraph(out, """The tables list the five worst setup and hold paths of each group, with the term
        that limits each. The groups are register to register, input to register, register to
        output, and every path launched from or captured at an SRAM pin (SRAM), which the other
        groups leave out. Paths from an input straight to an output would form a group of their
        own. Slack and delays are in ps.""")

    heading(out, "1 Inputs", "=")
    paragraph(out, f"""Each mode and corner was timed again in OpenSTA {version} with {options.threads}
        threads, on the inputs that the sign-off's sta.tcl names: its Liberty files, the corner's
        parasitics and the constraints as the sign-off held them (effective.sdc), with its units
        and analysis settings. The netlist is the one written with the layout (layout/final.v),
        because the sign-off's final.odb can only be read by OpenROAD. The session first repeats
        the sign-off's own path listing (setup.rpt and hold.rpt, the five worst paths of each
        clock group). Table 1 shows that the listings agree path by path and that the worst slack
        equals the sign-off's figures in report.json.""")
    out.write("Table 1: Worst slack, sign-off and own session\n\n")
    rows = []
    for result in results:
        rows.append((result["mode"], result["corner"],
                     slack_ps(result["worst"]["max"]), slack_ps(result["own_worst"]["setup"]),
                     slack_ps(result["worst"]["min"]), slack_ps(result["own_worst"]["hold"]),
                     f"{result['listing']} equal",
                     "reused" if result["elapsed"] is None else f"{result['elapsed']:.0f}"))
    table(out, ("Mode", "Corner", "Setup", "Setup, groups", "Hold", "Hold, groups", "Listing",
                "Session s"), rows)
    paragraph(out, """Setup and Hold are the sign-off's worst slack, which the own session also found,
        and 'groups' the worst over the groups below. Listing gives the number of setup and hold
        paths of the sign-off's listing that the own session repeated. Session s is the time of
        the own session.""")
    corners = {}
    for result in results:
        corners.setdefault(result["corner"], set()).update(result["session"]["libraries"])
    if len(corners) > 1:
        shared = sorted(set.intersection(*corners.values()))
        if shared:
            paragraph(out, f"""These Liberty files are read at every corner, so the cells they
                describe have a single view, whose delays differ between corners only by derate,
                slew and load: {", ".join(os.path.basename(name) for name in shared)}.""")

    heading(out, "2 Worst paths by group", "=")
    paragraph(out, """Slack and paths come from the own session. The column Src says whether the
        sign-off printed the same figure: rpt, the path is in its setup.rpt or hold.rpt; tsv, it is
        the worst path of its endpoint in its endpoint list (sta.tsv), with the same startpoint and
        slack; own, only the own session reports it, being a path that is not the worst one of its
        endpoint.""")
    paragraph(out, """For setup, 'Limited by' names the largest term that takes up the period: logic
        (cell delays after the launching cell), wire (net delays), clock to Q or SRAM access (the
        launching cell), input or output budget (the port's external delay, and for an input the
        outside driver), setup time or SRAM setup, clock skew (launch clock later than capture
        clock, after pessimism removal) and uncertainty, followed by the number of cell stages.
        Clock skew holds the early and late derates of the two clock paths, and for a port the
        capture register's distance from the reference pin of its budget. A
        bound that set_max_delay sets is named with its value, and a single stage that takes over
        40% of the data path is named with its cell and load. For hold it names the largest term
        on the capture side (clock skew with capture later than launch, hold time, uncertainty,
        output budget) against the delay and stages of the data path, or says that none of them
        is positive.""")
    number = 0
    for result in results:
        for check in SIDES:
            number += 1
            heading(out, f"2.{number} {result['mode']}, {result['corner']}, {check}", "-")
            out.write(f"Table 2.{number}: Worst {check} paths, {result['mode']} mode, "
                      f"{result['corner']}\n\n")
            rows = []
            for group in GROUPS:
                paths = result["groups"][check][group]
                if not paths:
                    rows.append((GROUP_NAMES[group], "-", "none", "-", "-", "no such path", "tsv"))
                for path in paths:
                    rows.append((GROUP_NAMES[group], path["group"], literal(path["start"]),
                                 literal(path["end_pin"]), slack_ps(path["slack"]), path["limit"],
                                 path["source"]))
            table(out, ("Group", "Clock", "Startpoint", "Endpoint", "Slack", "Limited by", "Src"), rows)

    heading(out, "3 Worst slack of each group", "=")
    paragraph(out, """Table 3 gives each group's worst slack from the own session and, in
        parentheses, from the sign-off's endpoint list, which holds the worst path of each
        endpoint only. An own figure below the list's is a path that is not the worst of its
        endpoint.""")
    out.write("Table 3: Worst slack of each group, own session (sign-off endpoint list)\n\n")
    rows = []
    for result in results:
        for check in SIDES:
            cells = []
            for group in GROUPS:
                paths = result["groups"][check][group]
                theirs = result["signoff_worst"][check].get(group)
                if not paths:
                    cells.append("none")
                else:
                    cells.append(f"{slack_ps(paths[0]['slack'])} ({slack_ps(theirs)})")
            rows.append((result["mode"], result["corner"], check, *cells))
    table(out, ("Mode", "Corner", "Check", *(GROUP_NAMES[group] for group in GROUPS)), rows)

    heading(out, "4 Ready and valid outputs", "=")
    handshake = [result for result in results if result["handshake"]]
    if not handshake:
        paragraph(out, "The ready and valid outputs were not asked for.")
    else:
        ports = sorted(handshake[0]["handshake"])
        tree = handshake[0]["reset_tree"]
        boundary = ", ".join(literal(name) for name in sorted(tree["boundary"]))
        paragraph(out, f"""Table 4 gives the setup and hold slack of every output whose name ends in
            _ready or _valid, in {options.handshake_mode} mode, as the sign-off's endpoint list
            gives them (the own session found the same figures). The reset tree is taken as the
            registers that receive a reset port through buffers and inverters only
            ({boundary}), and the {len(tree["repeater"])} buffers and inverters that these
            registers drive. A path runs through it when it starts at such a register or passes
            such a repeater. 'Worst five' names the checks where the port is among the five worst
            register to output paths.""")
        out.write("Table 4: Ready and valid outputs\n\n")
        header = ["Port"]
        for result in handshake:
            header += [f"{result['corner']} setup", f"{result['corner']} hold"]
        header += ["Worst setup path from", "Through reset tree", "Worst five"]
        rows = []
        notes = []
        resets = []
        for port in ports:
            row = [literal(port)]
            reset_row = [literal(port)]
            among = []
            through = []
            starts = []
            for result in handshake:
                for check in SIDES:
                    path = result["handshake"][port][check]
                    row.append(slack_ps(path["signoff_slack"]))
                    if path["among_worst"]:
                        among.append(f"{check} {result['corner']}")
                    if path["reset_cells"]:
                        through.append(f"{check} {result['corner']}")
                    if check == "setup" and path["start"] not in starts:
                        starts.append(path["start"])
                    notes.append((literal(port), result["corner"], check, path["limit"],
                                  str(len(path["cells"])),
                                  ", ".join(literal(name) for name in path["reset_cells"]) or "none"))
                    reset = result["handshake"][port][f"reset_{check}"]
                    reset_row.append(slack_ps(reset["slack"]) if reset else "none")
            if not through:
                answer = "no"
            elif len(through) == len(handshake) * len(SIDES):
                answer = "yes"
            else:
                answer = "yes: " + ", ".join(through)
            row += [", ".join(literal(start) for start in starts), answer, ", ".join(among) or "no"]
            rows.append(row)
            resets.append(reset_row)
        table(out, header, rows)
        paragraph(out, """Table 5 gives what limits each of these paths, with the number of cells
            from the launching register to the port and those of them that belong to the reset
            tree.""")
        out.write("Table 5: Ready and valid paths\n\n")
        table(out, ("Port", "Corner", "Check", "Limited by", "Cells", "Reset tree cells"), notes)
        paragraph(out, """Where the worst path of a port does not run through the reset tree,
            another path may. Table 6 gives the slack of the worst path from a reset register to
            each port, from the own session.""")
        out.write("Table 6: Worst paths from the reset registers\n\n")
        header = ["Port"]
        for result in handshake:
            header += [f"{result['corner']} setup", f"{result['corner']} hold"]
        table(out, header, resets)

    heading(out, "5 Paths not classified", "=")
    loose = [(result, check, entry) for result in results for check in SIDES
             for entry in result["unclassified"][check]]
    if not loose:
        paragraph(out, """Every endpoint of the sign-off's endpoint lists has its worst path in one
            of the groups above: each starts at an input port, a register or an SRAM, and ends at a
            register, an output port or an SRAM.""")
    else:
        paragraph(out, """These endpoints of the sign-off's endpoint lists have a worst path that
            fits no group, so their slack is in none of the tables above.""")
        rows = [(result["mode"], result["corner"], check, literal(entry["start"]), literal(entry["end"]),
                 slack_ps(entry["slack"])) for result, check, entry in loose]
        out.write("Table 7: Paths not classified\n\n")
        table(out, ("Mode", "Corner", "Check", "Startpoint", "Endpoint", "Slack"), rows)


def main():
    parser = argparse.ArgumentParser(
        description="Tabulate the worst paths of each group from a sign-off output.")
    parser.add_argument("folder", help="sign-off output folder, holding report.json and timing/")
    parser.add_argument("-o", "--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--work", help="folder for the own timing sessions (default: beside the output)")
    parser.add_argument("--modes", nargs="+", help="modes to read (default: all under timing/)")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--handshake-mode", default="func",
                        help="mode of the ready and valid table, empty for none")
    parser.add_argument("--sta", default="sta", help="OpenSTA executable")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true",
                        help="keep an own session's reports when its scripts are unchanged")
    options = parser.parse_args()

    began = time.monotonic()
    folder = os.path.abspath(options.folder)
    if options.work is None:
        stem = os.path.splitext(os.path.abspath(options.output))[0]
        options.work = stem + "_sta"
    try:
        shown = project_path(folder)
        report = os.path.join(folder, "report.json")
        try:
            summary = json.loads(read_text(report))
        except json.JSONDecodeError as error:
            raise ReportError(f"{report}: {error}")
        figures = summary.get("figures")
        top = summary.get("top")
        if not isinstance(figures, dict) or not top:
            raise ReportError(f"{report}: no figures or top")
        timing = os.path.join(folder, "timing")
        if not os.path.isdir(timing):
            raise ReportError(f"{timing} is missing")
        modes = options.modes or sorted(name for name in os.listdir(timing)
                                        if os.path.isdir(os.path.join(timing, name)))
        if options.handshake_mode and options.handshake_mode not in modes:
            raise ReportError(f"mode {options.handshake_mode} of the ready and valid table is not timed")
        try:
            version = subprocess.run([options.sta, "-version"], capture_output=True, text=True,
                                     check=True).stdout.strip()
        except (OSError, subprocess.CalledProcessError):
            raise ReportError(f"the timer '{options.sta}' does not run")
        results = []
        for mode in modes:
            for corner in options.corners:
                print(f"path_groups: {mode} {corner}", file=sys.stderr, flush=True)
                results.append(analyse_corner(folder, mode, corner, options, figures, top))
        with open(options.output + ".new", "w") as out:
            write_rst(out, shown, results, options, version)
        os.replace(options.output + ".new", options.output)
    except ReportError as error:
        print(f"path_groups: {error}", file=sys.stderr)
        return 1
    print(f"path_groups: {len(results)} modes and corners written to {options.output} "
          f"in {time.monotonic() - began:.0f} s", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
