#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py
# Scan chain trace and shift simulation of a stitched netlist
# ==========================================================================
"""Trace every scan chain of a stitched netlist from scan_in to scan_out,
then shift a pseudo-random pattern through all chains in the simulator and
check each scan_out against the pattern, delayed by the chain's length and
inverted by its parity. The simulator command is a template from --sim or
AME_SIM, in which {files} and {top} are replaced."""

import argparse
import os
import pathlib
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cell_models  # noqa: E402
import liberty  # noqa: E402
import netlist as netlist_reader  # noqa: E402
import scan_bench  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "scan_shift_tb"


class TraceError(Exception):
    pass


def evaluate(function, values):
    """Value of a Liberty function for 0/1 inputs."""
    text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: str(values[match.group()]), function)
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return int(bool(eval(text)))  # noqa: S307 - Liberty expressions of known pins only


class Tracer:
    def __init__(self, design, scan_enable, lead_clock, scan_out):
        self.design = design
        self.scan_out = scan_out
        self.cells = design.cells
        self.scan_enable = scan_enable
        self.lead_clock = lead_clock
        self.clock_cache = {}
        self.enable_cache = {}

    # buffer-like cells: one input and one output that copies or inverts it
    def repeater(self, instance):
        if instance.cell is None:
            return "A", "Y", 0
        cell = self.cells[instance.cell]
        if cell.sequential:
            return None
        inputs = [pin.name for pin in cell.inputs]
        outputs = cell.outputs
        if len(inputs) != 1 or len(outputs) != 1 or not outputs[0].function:
            return None
        function = outputs[0].function.replace(" ", "").strip("()")
        if function == inputs[0]:
            return inputs[0], outputs[0].name, 0
        if function == "!" + inputs[0]:
            return inputs[0], outputs[0].name, 1
        return None

    def kind(self, instance):
        """'flop' for scan flops, 'latch' for lockup latches, else None."""
        if instance.cell is None:
            return None
        cell = self.cells[instance.cell]
        if cell.ff and "SI" in cell.pins and "SE" in cell.pins:
            return "flop"
        if cell.latch:
            return "latch"
        return None

    def forward(self, net):
        """Scan inputs and output ports that a net reaches through repeaters,
        each with the inversions on the way."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.design.loads.get(net, ()):
                if name is None:
                    if pin.startswith(self.scan_out + "["):
                        found.append(((None, pin), parity))
                    continue
                instance = self.design.instances[name]
                kind = self.kind(instance)
                if (kind == "flop" and pin == "SI") or (kind == "latch" and pin == "D"):
                    found.append(((name, pin), parity))
                    continue
                through = self.repeater(instance)
                if through and through[0] == pin:
                    output = instance.pins.get(through[1])
                    if output is not None:
                        stack.append((output, parity ^ through[2]))
        return found

    def backward(self, net, allow_clock_gate):
        """Port at the root of a net through repeaters (and clock gates),
        with the inversions on the way."""
        parity = 0
        trail = []
        while True:
            trail.append(net)
            if len(trail) > 10000:
                raise TraceError(f"net {net} loops")
            if netlist_reader.is_constant(net):
                return net, parity
            driver = self.design.driver.get(net)
            if driver is None:
                return f"undriven {net}", parity
            name, pin = driver
            if name is None:
                return pin, parity
            instance = self.design.instances[name]
            cell = self.cells.get(instance.cell) if instance.cell else None
            if allow_clock_gate and cell is not None and cell.clock_gate:
                net = instance.pins.get("CLK")
                continue
            through = self.repeater(instance)
            if not through:
                return f"{instance.cell} {name}", parity
            net = instance.pins.get(through[0])
            parity ^= through[2]

    def clock(self, name):
        net = self.design.instances[name].pins.get("CLK")
        if net is None:
            raise TraceError(f"{name} has no clock")
        if net not in self.clock_cache:
            self.clock_cache[net] = self.backward(net, True)
        return self.clock_cache[net]

    def enable(self, name):
        net = self.design.instances[name].pins.get("SE")
        if net is None:
            return "unconnected", 0
        if net not in self.enable_cache:
            self.enable_cache[net] = self.backward(net, False)
        return self.enable_cache[net]

    def stage_parity(self, name):
        """Inversion from SI (flop) or D (latch) to the element's output."""
        cell = self.cells[self.design.instances[name].cell]
        group = cell.ff or cell.latch
        output = cell.outputs[0]
        values = {pin: 0 for pin in cell.pins}
        values.update({"SE": 1, "SI": 1, "D": 1})
        state = evaluate(group["next_state"] if cell.ff else group["data_in"], values)
        values[group["state"]] = state
        if group.get("inverse"):
            values[group["inverse"]] = state ^ 1
        return evaluate(output.function, values) ^ 1, output.name

    def chain(self, scan_in, scan_out):
        """Elements of one chain in shift order, and its total inversion."""
        elements = []
        errors = []
        net = scan_in
        parity = 0
        seen = set()
        while True:
            sinks = self.forward(net)
            if not sinks:
                last = elements[-1]["name"] if elements else scan_in
                errors.append(f"breaks after {last}: its output reaches no scan input or scan_out")
                return elements, parity, errors
            if len(sinks) > 1:
                names = ", ".join(f"{name or 'port'} {pin}" for (name, pin), _ in sinks[:4])
                errors.append(f"branches after element {len(elements)}: {names}")
                return elements, parity, errors
            (name, pin), step = sinks[0]
            parity ^= step
            if name is None:
                if pin != scan_out:
                    errors.append(f"ends on {pin}, not {scan_out}")
                return elements, parity, errors
            if name in seen:
                errors.append(f"loops at {name}")
                return elements, parity, errors
            seen.add(name)
            instance = self.design.instances[name]
            root, clock_parity = self.clock(name)
            element = {"name": name, "kind": self.kind(instance), "clock": root, "cell": instance.cell}
            if element["kind"] == "flop":
                source, enable_parity = self.enable(name)
                if source != self.scan_enable or enable_parity:
                    errors.append(f"{name}: SE comes from {source}"
                                  f"{' inverted' if enable_parity else ''}, not {self.scan_enable}")
                if clock_parity:
                    errors.append(f"{name}: clock {root} arrives inverted")
            stage, output = self.stage_parity(name)
            parity ^= stage
            elements.append(element)
            net = instance.pins.get(output)
            if net is None:
                errors.append(f"breaks at {name}: {output} is unconnected")
                return elements, parity, errors

    def domains(self, elements):
        """Clock order along a chain: a lockup latch at each change of clock,
        and the lead clock's registers ahead of all others."""
        errors = []
        previous = None
        latch_since = False
        other_seen = False
        for index, element in enumerate(elements, 1):
            if element["kind"] == "latch":
                if previous is None:
                    errors.append(f"lockup latch {element['name']} opens the chain")
                elif element["clock"] != previous["clock"]:
                    errors.append(f"lockup latch {element['name']} runs on {element['clock']}, "
                                  f"its launching register on {previous['clock']}")
                latch_since = True
                continue
            if previous is not None and element["clock"] != previous["clock"] and not latch_since:
                errors.append(f"stage {index} ({element['name']}, {element['clock']}) follows "
                              f"{previous['name']} ({previous['clock']}) without a lockup latch")
            if element["clock"] == self.lead_clock and other_seen:
                errors.append(f"stage {index} ({element['name']}) is on {self.lead_clock} "
                              f"after registers of another clock")
            other_seen = other_seen or element["clock"] != self.lead_clock
            previous = element
            latch_since = False
        return errors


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


def best_lag(observed, pattern, parity, column, cycles):
    """Lag of the pattern that the observed bits follow best, for a report."""
    best = (None, -1)
    for lag in range(1, cycles):
        total = matched = 0
        for cycle in range(lag, cycles + 1):
            value = observed.get(cycle, {}).get(column)
            if value in ("0", "1"):
                total += 1
                matched += int(value) == pattern[cycle - lag + 1][column] ^ parity
        if total >= 32 and matched == total and total > best[1]:
            best = (lag, total)
    return best[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--sim", default=os.environ.get("AME_SIM"), help="simulator command template")
    parser.add_argument("--build", help="work folder (default: build/checks/scan_NETLIST)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clocks", default="clk,ring_clk")
    parser.add_argument("--lead-clock", default="ring_clk")
    parser.add_argument("--lead-ps", type=int, default=2000,
                        help="lead of the lead clock's edge over the others, to exercise the lockup latches")
    parser.add_argument("--period-ps", type=int, default=10000)
    parser.add_argument("--tie", action="append", default=["rst_n=1", "ring_rst_n=1"],
                        help="input held at a value, NAME=VALUE; other inputs are held at 0")
    parser.add_argument("--extra", type=int, default=128, help="cycles compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--keep-going", action="store_true",
                        help="simulate after clock-order errors of the trace, to see their effect")
    parser.add_argument("--liberty", nargs="*", help="Liberty files (default: the platform's SS corner)")
    parser.add_argument("--spares", help="pattern of spare flops, which stay off the chains with a tied clock")
    args = parser.parse_args()
    start = time.monotonic()
    stem = pathlib.Path(args.netlist).name.split(".")[0]
    build = pathlib.Path(args.build or ROOT / "build" / "checks" / f"scan_{stem}")
    build.mkdir(parents=True, exist_ok=True)

    if not args.sim and not args.trace_only:
        print(f"FAIL scan shift {args.netlist}: no simulator command (--sim or AME_SIM)")
        return 1
    try:
        paths = args.liberty or liberty.default_paths()
        cells = liberty.read(paths)
        design = netlist_reader.read(args.netlist, cells)
    except (netlist_reader.NetlistError, RuntimeError, ValueError, OSError) as error:
        print(f"FAIL scan shift {args.netlist}: {error}")
        return 1

    # trace
    span = design.buses.get(args.scan_in)
    out_span = design.buses.get(args.scan_out)
    if not span or not out_span or design.ports.get(args.scan_in) != "input" \
            or design.ports.get(args.scan_out) != "output":
        print(f"FAIL scan shift {args.netlist}: no {args.scan_in} input and {args.scan_out} output buses")
        return 1
    count = abs(span[0] - span[1]) + 1
    low = min(span)
    tracer = Tracer(design, args.scan_enable, args.lead_clock, args.scan_out)
    errors = []
    chains = []
    for chain in range(count):
        bit = low + chain
        try:
            elements, parity, chain_errors = tracer.chain(f"{args.scan_in}[{bit}]", f"{args.scan_out}[{bit}]")
        except TraceError as error:
            elements, parity, chain_errors = [], 0, [str(error)]
        chain_errors += tracer.domains(elements)
        errors += [f"chain {chain}: {error}" for error in chain_errors]
        flops = [element for element in elements if element["kind"] == "flop"]
        latches = [element for element in elements if element["kind"] == "latch"]
        chains.append({"bit": bit, "length": len(flops), "latches": len(latches), "parity": parity,
                       "elements": elements, "ok": not chain_errors})

    chained = {element["name"] for chain in chains for element in chain["elements"]}
    unchained = []
    spare_flops = 0
    for name, instance in design.instances.items():
        cell = cells.get(instance.cell) if instance.cell else None
        if cell is None or not cell.ff or name in chained:
            continue
        if args.spares and re.search(args.spares, name):
            source = design.net_driver(instance.pins.get("CLK"))
            tie = design.instances.get(source[0]) if source else None
            if tie is not None and (tie.cell or "").startswith("TIELO"):
                spare_flops += 1
                continue
            errors.append(f"spare {name} has a clock")
        unchained.append(f"{name} ({instance.cell})")
    if unchained:
        errors.append(f"{len(unchained)} registers on no chain, such as {', '.join(unchained[:5])}")

    print(f"netlist  {args.netlist}")
    print("chain  length  latches  inversion  first clock  last element")
    for index, chain in enumerate(chains):
        elements = chain["elements"]
        first = elements[0]["clock"] if elements else "-"
        last = design.register_name(elements[-1]["name"]) if elements else "-"
        print(f"{index:5d}  {chain['length']:6d}  {chain['latches']:7d}  {chain['parity']:9d}  "
              f"{first:<11}  {last}")
    print(f"registers on chains {sum(chain['length'] for chain in chains)}, on none {len(unchained)}, "
          f"spare flops with a tied clock {spare_flops}")
    if errors:
        for error in errors[:40]:
            print(f"error: {error}")
        if len(errors) > 40:
            print(f"error: ... {len(errors) - 40} more")
        broken = not all(chain["elements"] for chain in chains) or any(
            "break" in error or "branches" in error or "ends on" in error or "loops" in error
            for error in errors)
        if not args.keep_going or broken or args.trace_only:
            print(f"FAIL scan shift {args.netlist}: {len(errors)} trace errors")
            return 1
    if args.trace_only:
        print(f"PASS scan trace {args.netlist}: {count} chains traced, no simulation")
        return 0

    # pattern and bench
    cycles = max(chain["length"] for chain in chains) + args.extra
    generator = random.Random(args.seed)
    pattern = [[0] * count] + [[generator.randrange(2) for _ in range(count)] for _ in range(cycles)]
    pattern_file = build / "pattern.hex"
    width = (count + 3) // 4
    pattern_file.write_text("".join(
        f"{sum(bit << column for column, bit in enumerate(word)):0{width}x}\n" for word in pattern))
    ties = {args.scan_enable: 1}
    for item in args.tie:
        name, _, value = item.partition("=")
        ties[name] = int(value)
    clocks = [clock for clock in args.clocks.split(",") if clock]
    missing = [name for name in clocks + list(ties) if design.ports.get(name) != "input"]
    if missing:
        print(f"FAIL scan shift {args.netlist}: no input port {' '.join(missing)}")
        return 1
    ports = {name: direction for name, direction in design.ports.items()}
    bench = build / "scan_shift_tb.sv"
    scan_bench.write(bench, {"module": design.module, "netlist": args.netlist}, ports, design.buses,
                     clocks, args.lead_clock, args.lead_ps, args.period_ps, ties,
                     args.scan_in, args.scan_out, pattern_file.resolve(), cycles)
    models = build / "cells.v"
    cell_models.write(cells, models, [pathlib.Path(path).name for path in paths])
    sram_models = sorted((ROOT / "tb" / "models").glob("fakeram*.sv"))
    file_list = build / "run.f"
    file_list.write_text("".join(f"{pathlib.Path(path).resolve()}\n" for path in
                                 [args.netlist, models] + sram_models + [bench]))

    try:
        command = shlex.split(args.sim.format(files=file_list, top=TOP))
    except (KeyError, IndexError, ValueError) as error:
        print(f"FAIL scan shift {args.netlist}: simulator command template: {error}")
        return 1
    log = build / "sim.log"
    code, seconds = run(command, log, args.timeout)

    # compare
    observed = {}
    done = False
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "SCAN" and words[1].isdigit():
            bits = words[2][::-1]
            observed[int(words[1])] = {column: bits[column - low] if column - low < len(bits) else "?"
                                       for column in range(count)}
        elif line.strip() == "SCAN DONE":
            done = True
    if code != 0 or not done or len(observed) != cycles:
        tail = log.read_text(errors="replace").splitlines()[-20:]
        for line in tail:
            print(line)
        print(f"FAIL scan shift {args.netlist}: simulator exit {code}, {len(observed)} of {cycles} cycles, "
              f"log {log}")
        return 1

    failures = 0
    print("chain  compared  mismatches  unknown  result")
    for index, chain in enumerate(chains):
        column = index
        length, parity = chain["length"], chain["parity"]
        compared = mismatches = unknown = 0
        for cycle in range(length, cycles + 1):
            value = observed[cycle][column]
            expected = pattern[cycle - length + 1][column] ^ parity
            compared += 1
            if value not in ("0", "1"):
                unknown += 1
            elif int(value) != expected:
                mismatches += 1
        result = "pass" if mismatches == 0 and unknown == 0 else "FAIL"
        if result == "FAIL":
            failures += 1
            lag = best_lag(observed, pattern, parity, column, cycles)
            seen = f"pattern seen after {lag} cycles" if lag else "pattern not seen"
            result += f" ({seen}, expected {length})"
        print(f"{index:5d}  {compared:8d}  {mismatches:10d}  {unknown:7d}  {result}")

    total = time.monotonic() - start
    if failures or errors:
        print(f"FAIL scan shift {args.netlist}: {failures} of {count} chains, {len(errors)} trace errors, {cycles} cycles, "
              f"simulation {seconds:.1f} s, total {total:.1f} s")
        return 1
    print(f"PASS scan shift {args.netlist}: {count} chains, {sum(c['length'] for c in chains)} registers, "
          f"{cycles} cycles, simulation {seconds:.1f} s, total {total:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
