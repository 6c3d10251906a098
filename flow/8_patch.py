#!/usr/bin/env python3
# ==========================================================================
# 8_patch.py
# Functional patch from the old and new synthesized netlists
# ==========================================================================
"""Find the registers whose next state the patched RTL changes, and write
the logic that the routed database needs to take from the new netlist,
as JSON and as lines of words for the layout script.

Only the registers of the patched instances (--scope) are candidates. For
each of them the data cone of the old and of the new synthesized netlist
is written as a combinational module, with every register output, port
and macro pin that the cone starts from as an input of the same name, and
Yosys proves each register input equal or not by SAT on a miter of its two
cones alone. equiv_simple was not used: on these cones it reported an input
equal that a miter shows to differ. The cones of the registers
that differ are then copied from the new netlist, with new names, and
written as a JSON patch: the cells to add, each pin's net, and each
register input to move to its new cone. A register that one netlist has
and the other lacks stops the script, because scan and the clock tree
would have to take it."""

import argparse
import gzip
import json
import pathlib
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "scripts"))

import liberty  # noqa: E402
import netlist as netlist_reader  # noqa: E402

UNSAFE = re.compile(r"[^A-Za-z0-9_]")
CLOCK_PINS = {"CLK"}


def safe(name):
    return UNSAFE.sub("_", name)


def data_pins(design, instance):
    cell = design.cells[instance.cell]
    return sorted(pin.name for pin in cell.inputs
                  if pin.name not in CLOCK_PINS and pin.name in instance.pins)


def leaf_name(design, net):
    """Name of the start point that drives a net outside any cone."""
    if netlist_reader.is_constant(net):
        return net
    source = design.driver.get(net)
    if source is None:
        raise RuntimeError(f"net {net} has no driver")
    name, pin = source
    if name is None:
        return f"port_{safe(pin)}"
    return f"leaf_{safe(name)}__{pin}"


def cone(design, nets):
    """Combinational instances behind the nets, and the nets where the cone
    starts (register and macro outputs, ports and constants)."""
    logic = []
    seen_logic = set()
    starts = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist_reader.is_constant(net):
            continue
        source = design.driver.get(net)
        if source is None or source[0] is None:
            starts.add(net)
            continue
        instance = design.instances[source[0]]
        if netlist_reader.is_sequential(design, instance):
            starts.add(net)
            continue
        if instance.name in seen_logic:
            continue
        seen_logic.add(instance.name)
        logic.append(instance)
        stack.extend(instance.pins[pin] for pin in netlist_reader.input_pins(design, instance))
    return logic, starts


def cone_module(design, module, targets):
    """Verilog of the cones of (output name, net) targets, with the start
    points as inputs named by leaf_name."""
    logic, starts = cone(design, [net for _, net in targets])
    names = {net: leaf_name(design, net) for net in starts}
    inputs = sorted(set(names.values()))

    def net_name(net):
        if netlist_reader.is_constant(net):
            return net
        if net in names:
            return names[net]
        return f"{module}_n_{safe(net)}"

    lines = [f"module {module} ("]
    ports = [f"  input {name}" for name in inputs] + [f"  output {name}" for name, _ in targets]
    lines.append(",\n".join(ports))
    lines.append(");")
    wires = sorted({net for instance in logic for net in instance.pins.values()
                    if not netlist_reader.is_constant(net) and net not in names})
    lines += [f"  wire {module}_n_{safe(net)};" for net in wires]
    for instance in logic:
        if instance.cell is None:
            lines.append(f"  assign {net_name(instance.pins['Y'])} = {net_name(instance.pins['A'])};")
            continue
        connections = ", ".join(f".{pin}({net_name(net)})" for pin, net in sorted(instance.pins.items()))
        lines.append(f"  {instance.cell} {module}_c_{safe(instance.name)} ({connections});")
    for name, net in targets:
        lines.append(f"  assign {name} = {net_name(net)};")
    lines.append("endmodule")
    return "\n".join(lines), inputs


def register_targets(design, registers):
    targets = []
    for name in registers:
        instance = design.instances[name]
        for pin in data_pins(design, instance):
            targets.append((f"d_{safe(name)}__{pin}", instance.pins[pin]))
    return targets


def run_yosys(work, name, script):
    (work / f"{name}.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{name}.log", "-s", f"{name}.ys"], cwd=work,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"yosys stopped in {name}.ys (exit {result.returncode}): {result.stderr[-2000:]}")
    return (work / f"{name}.log").read_text()


def prove(old, new, registers, libraries, work):
    """Register inputs whose cones Yosys does not prove equal, each input
    in a miter of its own two cones."""
    old_targets = dict(register_targets(old, registers))
    new_targets = register_targets(new, registers)
    modules = []
    for index, (target, new_net) in enumerate(new_targets):
        old_text, old_inputs = cone_module(old, f"old_{index}", [(target, old_targets[target])])
        new_text, new_inputs = cone_module(new, f"new_{index}", [(target, new_net)])
        inputs = sorted(set(old_inputs) | set(new_inputs))

        # both cones take every start point of either, so that the miter
        # pairs them
        def widen(text, have, module):
            extra = "".join(f"  input {name},\n" for name in inputs if name not in have)
            return text.replace(f"module {module} (\n", f"module {module} (\n" + extra, 1)

        modules += [widen(old_text, old_inputs, f"old_{index}"), widen(new_text, new_inputs, f"new_{index}")]
    (work / "cones.v").write_text("\n".join(modules) + "\n")

    liberty_files = []
    for index, path in enumerate(libraries):
        path = pathlib.Path(path)
        if path.suffix == ".gz":
            plain = work / f"lib{index}.lib"
            plain.write_bytes(gzip.decompress(path.read_bytes()))
            path = plain
        liberty_files.append(str(path))
    script = [f"read_liberty -ignore_miss_func -ignore_miss_dir -setattr liberty_cell {path}" for path in liberty_files
              if "fakeram" not in path]
    script += ["read_verilog cones.v", "hierarchy -check", "flatten"]
    for index, (target, _) in enumerate(new_targets):
        script += [f"miter -equiv -flatten old_{index} new_{index} miter_{index}",
                   f"log PROVE {target}", f"sat -prove trigger 0 miter_{index}"]
    log = run_yosys(work, "prove", script)

    # each proof must end in one verdict, or the script stops
    verdicts = {}
    current = None
    for line in log.splitlines():
        if line.startswith("PROVE "):
            current = line.split()[1]
        elif "SAT proof finished" in line and current is not None:
            verdicts[current] = "SUCCESS" in line
            current = None
    missing = [target for target, _ in new_targets if target not in verdicts]
    if missing:
        raise RuntimeError(f"no verdict for {len(missing)} register inputs, first {missing[0]}")
    unproven = {target for target, equal in verdicts.items() if not equal}
    return unproven, (len(new_targets), len(new_targets) - len(unproven), len(unproven))


def verilog_net(name):
    return f"{name} " if name.startswith("\\") else name


def patched_netlist(old, text, sinks, cells_out):
    """Release 1.1's synthesized netlist with the patch applied: the changed
    register inputs moved to the new cells, and the cells that then drive
    nothing removed, as the layout script does."""
    def instance_key(name):
        return name if name in old.instances else "\\" + name

    changed = [(instance_key(sink["instance"]), sink["pin"]) for sink in sinks]
    loads = {net: set(pins) for net, pins in old.loads.items()}
    work = []
    for name, pin in changed:
        net = old.instances[name].pins[pin]
        loads[net].discard((name, pin))
        work.append(net)
    dead = set()
    while work:
        net = work.pop()
        if loads.get(net):
            continue
        source = old.driver.get(net)
        if source is None or source[0] is None or source[0] in dead:
            continue
        instance = old.instances[source[0]]
        if instance.cell is None or netlist_reader.is_sequential(old, instance):
            continue
        cell = old.cells[instance.cell]
        if any(loads.get(instance.pins[pin.name]) for pin in cell.outputs if pin.name in instance.pins):
            continue
        dead.add(instance.name)
        for pin in netlist_reader.input_pins(old, instance):
            input_net = instance.pins[pin]
            loads.get(input_net, set()).discard((instance.name, pin))
            work.append(input_net)

    def net_of(reference):
        kind, value = next(iter(reference.items()))
        if kind == "net":
            return value
        if kind == "port":
            return value
        if kind == "tie":
            return f"1'b{value}"
        return verilog_net(old.instances[instance_key(value[0])].pins[value[1]])

    moved = {name: pin for name, pin in changed}
    targets = {instance_key(sink["instance"]): net_of(sink["to"]) for sink in sinks}
    header = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    body, end = text.rsplit("endmodule", 1)
    statements = body.split(";")
    kept = []
    for statement in statements:
        match = header.match(statement)
        name = match.group(2) if match else None
        if name in dead:
            continue
        if name in moved:
            pin = moved[name]
            old_net = old.instances[name].pins[pin]
            statement, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(old_net) + r"\s*\)",
                                       f".{pin}({targets[name]})", statement)
            if count != 1:
                raise RuntimeError(f"{name}.{pin} not found once in the netlist text")
        kept.append(statement)
    lines = [";".join(kept).rstrip(), "", "  // ECO logic"]
    nets = sorted({reference["net"] for cell in cells_out for reference in cell["pins"].values() if "net" in reference})
    lines += [f"  wire {net};" for net in nets]
    for cell in cells_out:
        connections = ", ".join(f".{pin}({net_of(reference)})" for pin, reference in cell["pins"].items())
        lines.append(f"  {cell['master']} {cell['name']} ({connections});")
    return "\n".join(lines) + "\nendmodule" + end, len(dead)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--scope", action="append", required=True, help="instance prefix of the patched modules")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("-o", "--output", required=True, type=pathlib.Path)
    parser.add_argument("--netlist-out", type=pathlib.Path,
                        help="the old netlist with the patch applied, the reference of the layout's equivalence")
    args = parser.parse_args()
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    try:
        paths = liberty.default_paths()
        cells = liberty.read(paths)
        old = netlist_reader.read(args.old, cells)
        new = netlist_reader.read(args.new, cells)
    except (netlist_reader.NetlistError, RuntimeError, ValueError, OSError) as error:
        print(f"FAIL eco patch: {error}")
        return 1

    def registers(design):
        return {name for name, instance in design.instances.items()
                if instance.cell is not None and netlist_reader.is_sequential(design, instance)
                and not design.cells[instance.cell].macro
                and any(name.lstrip("\\").startswith(prefix + ".") for prefix in args.scope)}

    old_registers = registers(old)
    new_registers = registers(new)
    if old_registers != new_registers:
        only_old = sorted(old_registers - new_registers)[:10]
        only_new = sorted(new_registers - old_registers)[:10]
        print(f"FAIL eco patch: registers differ in scope: only old {only_old}, only new {only_new}")
        return 1
    if not new_registers:
        print(f"FAIL eco patch: no register in scope {args.scope}")
        return 1
    # The layout keeps its own flop and only its data input moves, so a
    # register may differ in drive and threshold, but not in function
    def function(cell):
        return re.sub(r"x\d+(p\d+)?_ASAP7_75t_[A-Z]+$", "", cell)

    for name in sorted(new_registers):
        if function(old.instances[name].cell) != function(new.instances[name].cell):
            print(f"FAIL eco patch: {name} is {old.instances[name].cell} in the old netlist, "
                  f"{new.instances[name].cell} in the new")
            return 1

    try:
        unproven, (found, proven, left) = prove(old, new, sorted(new_registers), paths, args.work)
    except (RuntimeError, OSError) as error:
        print(f"FAIL eco patch: {error}")
        return 1
    by_target = {f"d_{safe(name)}__{pin}": (name, pin)
                 for name in new_registers for pin in data_pins(new, new.instances[name])}
    unknown = unproven - set(by_target)
    if unknown:
        print(f"FAIL eco patch: unproven signals that are no register input: {sorted(unknown)[:5]}")
        return 1
    changed = sorted({by_target[target] for target in unproven})

    # new cone of every changed register input, with new names
    logic, starts = cone(new, [new.instances[name].pins[pin] for name, pin in changed])
    logic.sort(key=lambda instance: instance.name)

    def reference(net):
        if netlist_reader.is_constant(net):
            value = net[-1]
            if value not in "01":
                raise RuntimeError(f"constant {net} in a cone")
            return {"tie": int(value)}
        if net in starts:
            source = new.driver[net]
            if source[0] is None:
                return {"port": source[1]}
            return {"pin": [source[0].lstrip("\\"), source[1]]}
        return {"net": f"eco_{safe(net)}"}

    cells_out = []
    buffers = 0
    for instance in logic:
        if instance.cell is None:
            # an assign joins two nets; the copy keeps a buffer in its place
            buffers += 1
            cells_out.append({"name": f"eco_{safe(instance.name)}", "master": "BUFx2_ASAP7_75t_R",
                              "pins": {"A": reference(instance.pins["A"]), "Y": reference(instance.pins["Y"])}})
            continue
        cells_out.append({"name": f"eco_{safe(instance.name)}", "master": instance.cell,
                          "pins": {pin: reference(net) for pin, net in sorted(instance.pins.items())}})
    sinks = [{"instance": name.lstrip("\\"), "pin": pin, "to": reference(new.instances[name].pins[pin])}
             for name, pin in changed]

    patch = {
        "scope": args.scope,
        "candidates": len(new_registers),
        "inputs_compared": int(found),
        "inputs_equal": int(proven),
        "registers_changed": sorted({name.lstrip("\\") for name, _ in changed}),
        "sinks": sinks,
        "cells": cells_out,
    }
    args.output.write_text(json.dumps(patch, indent=1) + "\n")

    if args.netlist_out:
        try:
            text, removed = patched_netlist(old, pathlib.Path(args.old).read_text(), sinks, cells_out)
        except (RuntimeError, KeyError) as error:
            print(f"FAIL eco patch: patched netlist: {error}")
            return 1
        args.netlist_out.write_text(text)
        print(f"eco patch: {args.netlist_out} written, {len(cells_out)} cells added and {removed} removed")

    # the same patch as lines of words for the layout script: a cell with
    # its master and each pin's reference, then each register input
    def words(reference):
        kind, value = next(iter(reference.items()))
        return f"{kind} {'/'.join(value) if kind == 'pin' else value}"

    lines = []
    for cell in cells_out:
        lines.append(" ".join([f"cell {cell['name']} {cell['master']}"]
                              + [f"{pin} {words(reference)}" for pin, reference in cell["pins"].items()]))
    for sink in sinks:
        lines.append(f"sink {sink['instance']} {sink['pin']} {words(sink['to'])}")
    args.output.with_suffix(".txt").write_text("\n".join(lines) + "\n")
    print(f"eco patch: {len(new_registers)} registers in scope, {found} inputs compared, {proven} equal, "
          f"{left} differ: {len(patch['registers_changed'])} registers, {len(cells_out)} cells to add "
          f"({buffers} for joined nets)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
