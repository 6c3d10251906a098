#!/usr/bin/env python3
# ==========================================================================
# check_rf_read.py
# One-stage register-file read in a netlist
# ==========================================================================
"""Check that the fit unit's register file is read in one stage through
independent 64:1 ports. The data input of every lane register must be a
combinational cone that holds each read-address register of its own port and
every entry's storage register of its bit, and no other register may lie
between those registers and a lane register."""

import argparse
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import liberty  # noqa: E402
import netlist as netlist_reader  # noqa: E402


def indexed(design, prefix):
    """Sequential instances named prefix[N], by N."""
    pattern = re.compile(re.escape(prefix) + r"\[(\d+)\]$")
    found = {}
    for name, instance in design.instances.items():
        if not netlist_reader.is_sequential(design, instance):
            continue
        match = pattern.match(design.register_name(name))
        if match:
            index = int(match.group(1))
            if index in found:
                raise SystemExit(f"FAIL register-file read: two registers for {prefix}[{index}]")
            found[index] = name
    return found


def data_net(design, name):
    instance = design.instances[name]
    net = instance.pins.get("D")
    if net is None:
        raise SystemExit(f"FAIL register-file read: {name} has no D connection")
    return net


def depth(design, start_nets, sources):
    """Longest chain of combinational cells from any of sources to the nets."""
    memo = {}

    def level(net, trail):
        if net in memo:
            return memo[net]
        driver = design.driver.get(net)
        if driver is None or driver[0] is None:
            return None
        name, _ = driver
        if name in sources:
            return 0
        instance = design.instances[name]
        if netlist_reader.is_sequential(design, instance) or name in trail:
            return None
        trail.add(name)
        best = None
        for pin in netlist_reader.input_pins(design, instance):
            below = level(instance.pins[pin], trail)
            if below is not None and (best is None or below + 1 > best):
                best = below + 1
        trail.discard(name)
        memo[net] = best
        return best

    results = [level(net, set()) for net in start_nets]
    results = [value for value in results if value is not None]
    return max(results) if results else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--address", default="u_fit.u_sched.rd_addr")
    parser.add_argument("--address-width", type=int, default=6)
    parser.add_argument("--lane", default="u_fit.u_regfile.lane_data")
    parser.add_argument("--lane-width", type=int, default=10)
    parser.add_argument("--entries", type=int, default=64)
    parser.add_argument("--storage", default="u_fit.u_regfile.")
    parser.add_argument("--liberty", nargs="*", help="Liberty files (default: the platform's SS corner)")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    start = time.monotonic()

    try:
        paths = args.liberty or liberty.default_paths()
        cells = liberty.read(paths)
        design = netlist_reader.read(args.netlist, cells)
    except (netlist_reader.NetlistError, RuntimeError, ValueError, OSError) as error:
        print(f"FAIL register-file read: {error}")
        return 1

    addresses = indexed(design, args.address)
    lanes = indexed(design, args.lane)
    storage = set()
    for name, instance in design.instances.items():
        base = design.register_name(name)
        if (base.startswith(args.storage) and netlist_reader.is_sequential(design, instance)
                and name not in lanes.values() and not design.cells[instance.cell].clock_gate):
            storage.add(name)

    errors = []
    ports = len(lanes) // args.lane_width if lanes else 0
    if not lanes or len(lanes) != ports * args.lane_width or sorted(lanes) != list(range(len(lanes))):
        errors.append(f"lane registers {args.lane}[N]: found {len(lanes)}, not whole ports of {args.lane_width}")
    if len(addresses) != ports * args.address_width or sorted(addresses) != list(range(len(addresses))):
        errors.append(f"address registers {args.address}[N]: found {len(addresses)}, "
                      f"expected {ports * args.address_width} for {ports} ports")
    if not storage:
        errors.append(f"no storage registers under {args.storage}")
    if errors:
        for error in errors:
            print(f"error: {error}")
        print(f"FAIL register-file read: {args.netlist}")
        return 1

    address_set = set(addresses.values())
    lane_set = set(lanes.values())
    cone_cache = {}

    def cone(name):
        if name not in cone_cache:
            cone_cache[name] = netlist_reader.fanin_sources(design, [data_net(design, name)])
        return cone_cache[name]

    # each lane register: one combinational cone from its port's addresses
    deepest = 0
    gates = 0
    bit_storage = {}
    for index, lane in sorted(lanes.items()):
        port = index // args.lane_width
        wanted = {addresses[port * args.address_width + bit] for bit in range(args.address_width)}
        sources, _, logic = cone(lane)
        gates += len(logic)
        missing = wanted - sources
        if missing:
            names = ", ".join(sorted(design.register_name(name) for name in missing))
            errors.append(f"{args.lane}[{index}] (port {port}): address registers not in its "
                          f"combinational cone: {names}")
        entries = sources & storage
        if len(entries) != args.entries:
            errors.append(f"{args.lane}[{index}] (port {port}): {len(entries)} storage registers in its "
                          f"combinational cone, expected {args.entries}")
        bit = index % args.lane_width
        if bit_storage.setdefault(bit, entries) != entries:
            errors.append(f"{args.lane}[{index}] (port {port}): reads other storage registers than "
                          f"port 0 for bit {bit}")
        others = {addresses[other] for other in addresses
                  if other // args.address_width != port} & sources
        if others:
            errors.append(f"{args.lane}[{index}] (port {port}): reads the address register "
                          f"{design.register_name(sorted(others)[0])} of another port")
        for other in sorted(sources - address_set - storage - {lane}):
            other_sources, _, _ = cone(other)
            between = other_sources & (address_set | storage)
            if between:
                example = design.register_name(sorted(between)[0])
                errors.append(f"{args.lane}[{index}] (port {port}): register {design.register_name(other)} "
                              f"lies between {example} and the lane register")
        levels = depth(design, [data_net(design, lane)], wanted | storage)
        if levels is not None:
            deepest = max(deepest, levels)

    # storage registers: no register but the lanes reads them. The address
    # registers may also feed other logic, such as the residual lanes'
    # write-back address.
    readers = netlist_reader.fanout_sinks(design, [
        design.instances[name].pins[pin]
        for name in storage
        for pin in ("QN", "Q") if pin in design.instances[name].pins])
    strays = set()
    for name, pin in readers:
        if name is None:
            strays.add(f"port {pin}")
        elif name not in lane_set and name not in storage and pin not in ("SI", "SE"):
            strays.add(f"{design.register_name(name)} pin {pin}")
    for stray in sorted(strays)[:20]:
        errors.append(f"storage registers reach {stray} without a lane register between")
    if len(strays) > 20:
        errors.append(f"... and {len(strays) - 20} more")

    seconds = time.monotonic() - start
    print(f"netlist            {args.netlist}")
    print(f"read ports         {ports} of {args.entries}:1, {args.lane_width} bits")
    print(f"address registers  {len(addresses)}")
    print(f"lane registers     {len(lanes)}")
    print(f"storage registers  {len(storage)}")
    print(f"read-path cells    {gates} (summed over the lane cones)")
    print(f"deepest read path  {deepest} cells")
    print(f"run time           {seconds:.1f} s")
    for error in errors[:40]:
        print(f"error: {error}")
    if len(errors) > 40:
        print(f"error: ... {len(errors) - 40} more")
    if errors:
        print(f"FAIL register-file read: {len(errors)} errors in {args.netlist}")
        return 1
    print(f"PASS register-file read: every lane register reads in one stage in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
