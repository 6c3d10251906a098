#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py
# Placed layout against the floorplan and scan targets
# ==========================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# Edge of each port, by name, as the specification gives it
PORT_EDGES = [
    (r"^(win_|src_|cmd_)|^clk$|^rst_n$", "N"),
    (r"^(res_|scan_)", "S"),
    (r"^pt_in_|^pt_credit_out$|^ring_in_|^ring_clk$|^ring_rst_n$", "W"),
    (r"^pt_out_|^pt_credit_in$|^ring_out_", "E"),
]
LEGAL_ORIENTS = {"N", "FN", "FS", "S"}
PAIRS = [("w0", "w1"), ("s0", "s1"), ("w2", "w3")]
ROLE = re.compile(r"(?:^|[./])u_([wsf][0-9])[./]")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:12} {text}")
        if not ok:
            self.failed += 1


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\{.*\}|\S+)\s*$", line.strip())
        if match:
            value = match.group(2)
            settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


def statements(lines, start, end):
    text = []
    for line in lines[start:end]:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    lines = open(path).read().split("\n")
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            sections[words[0]] = [index + 1, None]
        elif words[0] == "END" and len(words) > 1 and words[1] in sections:
            sections[words[1]][1] = index
        elif words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
    for statement in statements(lines, *sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            design["components"][match.group(1)] = (match.group(2), int(match.group(4)),
                                                    int(match.group(5)), match.group(6))
        else:
            name, master = statement.split()[1:3]
            design["components"][name] = (master, None, None, None)
    for statement in statements(lines, *sections["PINS"]):
        name = statement.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        design["pins"][name] = (layers, (int(placed.group(1)), int(placed.group(2))) if placed else None,
                                use.group(1) if use else "SIGNAL")
        design.setdefault("directions", {})[name] = direction.group(1) if direction else "INPUT"
    for statement in statements(lines, *sections["NETS"]):
        name = statement.split()[1]
        connections = statement.split(" + ")[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", statement):
            design["special_layers"].add(layer)
    for statement in statements(lines, *sections["SPECIALNETS"]):
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", statement):
            design["special_layers"].add(layer)
    return design


def clean(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")))
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed")
    parser.add_argument("--utilization-tolerance", type=float, default=3.0)
    parser.add_argument("--spares", help="pattern of spare flops, which stay off the chains with a tied clock")
    parser.add_argument("--eco-area", type=float, default=0.0,
                        help="planned cell area (um2) of a functional ECO on a frozen layout, allowed above the band")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in settings["macro_cells"].split()]
    for path in [args.def_file, args.settings] + lefs:
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: missing {path}")
    masters = read_lefs(lefs)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]

    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    report.line(not unknown, "masters", f"{len(unknown)} without LEF {' '.join(unknown[:5])}")
    if unknown:
        sys.exit(1)

    # Outline and utilization
    die = [value / dbu for value in design["die"]]
    core = [min(row[0] for row in design["rows"]) / dbu, min(row[1] for row in design["rows"]) / dbu]
    core_right = max(row[0] + row[2] * row[3] for row in design["rows"]) / dbu
    row_height = masters_row_height = 0.27
    core_top = max(row[1] for row in design["rows"]) / dbu + masters_row_height
    core_width, core_height = core_right - core[0], core_top - core[1]
    aspect = core_width / core_height
    target_aspect = float(settings["core_aspect"])
    report.line(abs(aspect - target_aspect) <= 0.02, "aspect",
                f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.3f}:1 (target {target_aspect})")

    unplaced = [name for name, (master, x, y, orient) in components.items() if x is None]
    report.line(not unplaced, "placed", f"{len(unplaced)} unplaced instances {' '.join(unplaced[:3])}")
    fill = re.compile(r"^(FILLER|DECAP)")
    area = sum(masters[master]["size"][0] * masters[master]["size"][1]
               for master, *_ in components.values() if not fill.match(master))
    utilization = 100 * area / (core_width * core_height)
    target = 100 * float(settings["core_utilization"])
    if args.eco_area:
        # The band belongs to the implementation of the frozen RTL. A
        # functional ECO on a full frozen layout may add its planned area.
        extra = 100 * args.eco_area / (core_width * core_height)
        top = target + args.utilization_tolerance + extra
        report.line(target - args.utilization_tolerance <= utilization <= top, "utilization",
                    f"{utilization:.3f}% of the core (band {target:.0f} +- {args.utilization_tolerance:.0f}, "
                    f"top raised by the ECO's planned {args.eco_area:.2f} um2 to {top:.3f}%)")
    else:
        report.line(abs(utilization - target) <= args.utilization_tolerance, "utilization",
                    f"{utilization:.1f}% of the core (target {target:.0f} +- {args.utilization_tolerance:.0f})")

    # Macros: legal orientation, north row, facing pairs, channels, halos
    macros = {}
    for name, (master, x, y, orient) in components.items():
        if masters[master]["class"] == "BLOCK":
            match = ROLE.search(clean(name))
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[match.group(1) if match else name] = (name, orient, x / dbu, y / dbu, width, height)
    bad = [f"{role}:{orient}" for role, (name, orient, *_) in macros.items() if orient not in LEGAL_ORIENTS]
    report.line(not bad and len(macros) == 8, "orientation",
                f"{len(macros)} macros, illegal {' '.join(bad) or 'none'}")
    low = [role for role, (name, orient, x, y, width, height) in macros.items()
           if core_top - (y + height) > row_height or x < core[0] or x + width > core_right]
    report.line(not low, "macro row", f"{len(macros) - len(low)} of {len(macros)} macros on the north edge")

    channel_min = float(settings["pair_channel_min"])
    for west, east in PAIRS:
        if west not in macros or east not in macros:
            report.line(False, "channel", f"pair {west}/{east} missing")
            continue
        _, west_orient, west_x, _, west_width, _ = macros[west]
        _, east_orient, east_x, _, _, _ = macros[east]
        gap = east_x - (west_x + west_width)
        # fakeram pins lie on the LEF's west edge: FN and S turn them east
        facing = west_orient in ("FN", "S") and east_orient in ("N", "FS")
        report.line(gap >= channel_min and facing, "channel",
                    f"{west}/{east} {gap:.2f} um (min {channel_min}), pins facing: {facing}")

    halo = float(settings["macro_halo"])
    boxes = [(x - halo, y - halo, x + width + halo, y + height + halo)
             for name, orient, x, y, width, height in macros.values()]
    intruders = []
    for name, (master, x, y, orient) in components.items():
        if masters[master]["class"] == "BLOCK" or x is None:
            continue
        width, height = masters[master]["size"]
        cx, cy = x / dbu, y / dbu
        for bx1, by1, bx2, by2 in boxes:
            if cx < bx2 - 1e-6 and cx + width > bx1 + 1e-6 and cy < by2 - 1e-6 and cy + height > by1 + 1e-6:
                intruders.append(name)
                break
    report.line(not intruders, "keep-out",
                f"{len(intruders)} cells within {halo} um of a macro {' '.join(intruders[:3])}")

    # Pins: edges and layers
    top_layer = settings["top_signal_layer"]
    wrong = []
    high = []
    counts = defaultdict(int)
    for name, (layers, placed, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            high += [f"{name}:{layer}" for layer in layers if LAYERS.index(layer) > LAYERS.index(top_layer)]
            continue
        if placed is None:
            wrong.append(f"{name}:unplaced")
            continue
        x, y = placed[0] / dbu, placed[1] / dbu
        distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        edge = min(distances, key=distances.get)
        expected = [side for pattern, side in PORT_EDGES if re.search(pattern, re.sub(r"\[\d+\]$", "", name))]
        if not expected or expected[0] != edge:
            wrong.append(f"{name}:{edge}")
        counts[edge] += 1
        high += [f"{name}:{layer}" for layer in layers if LAYERS.index(layer) > LAYERS.index(top_layer)]
    report.line(not wrong, "pin sides",
                f"N {counts['N']} S {counts['S']} W {counts['W']} E {counts['E']}, wrong {' '.join(wrong[:5]) or 'none'}")

    # Routing layers: settings and drawn shapes
    signal_low, signal_high = settings["signal_layers"].split("-")
    clock_low, clock_high = settings["clock_layers"].split("-")
    layers_ok = (top_layer == "M7" and signal_high == top_layer and clock_high == top_layer
                 and LAYERS.index(signal_low) >= 0 and LAYERS.index(clock_low) >= 0)
    drawn = sorted(layer for layer in design["special_layers"] if LAYERS.index(layer) > LAYERS.index(top_layer))
    report.line(layers_ok and not drawn and not high, "layers",
                f"signal {settings['signal_layers']}, clock {settings['clock_layers']}, "
                f"above {top_layer}: {' '.join(drawn + high[:3]) or 'nothing'}")

    # Scan chains
    scan = [name for name, (master, *_) in components.items() if master.startswith("SDFH")]
    other_flops = [name for name, (master, *_) in components.items()
                   if re.match(r"^(DFF|SDFL)", master)]
    report.line(not other_flops and scan, "scan flops",
                f"{len(scan)} SDFH, {len(other_flops)} other flops {' '.join(other_flops[:3])}")
    check_chains(report, design, masters, settings, scan, args.stage, args.spares)

    print(f"check_floorplan: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


def check_chains(report, design, masters, settings, scan, stage, spares=None):
    components = design["components"]
    net_of = {}
    loads = defaultdict(list)
    driver = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["directions"].get(pin) == "INPUT":
                    driver[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
                continue
            direction = masters[components[inst][0]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    stitched = [name for name in scan if (name, "SI") in net_of]
    if stage == "floorplan" and not stitched:
        print(f"SKIP  chains       not stitched before placement")
        return
    chains = int(settings["scan_chains"])
    lead_clock = settings["scan_lead_clock"]
    first_stage = re.compile(settings["scan_sync_first"].replace("\\y", r"\b"))
    with_reset = re.compile(settings["scan_reset_register"])

    def clock_root(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            master = components[inst][0]
            if master.startswith("ICG"):
                net = net_of.get((inst, "CLK"))
            elif PASS_THROUGH.match(master):
                net = net_of.get((inst, "A"))
            else:
                return f"{master}:{inst}"
        return None

    def next_element(net):
        found, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    found.append(("PIN", pin))
                    continue
                master = components[inst][0]
                if master.startswith("SDFH") and pin == "SI":
                    found.append((inst, pin))
                elif master.startswith("DLL") and pin == "D":
                    found.append((inst, pin))
                elif PASS_THROUGH.match(master):
                    output = net_of.get((inst, "Y"))
                    if output:
                        frontier.append(output)
        return [item for item in found if item[0] != "PIN" or item[1].startswith("scan_out")]

    seen = set()
    lengths = []
    faults = []
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        kinds = []
        last = None
        for _ in range(len(scan) + 2):
            if net is None:
                faults.append(f"chain {chain} broken after {last}")
                break
            found = next_element(net)
            if len(found) != 1:
                faults.append(f"chain {chain}: {len(found)} successors after {last}")
                break
            inst, pin = found[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if inst in seen:
                faults.append(f"{inst} in two chains")
                break
            seen.add(inst)
            master = components[inst][0]
            if master.startswith("DLL"):
                kinds.append("lockup")
                net = net_of.get((inst, "Q"))
            else:
                root = clock_root(net_of.get((inst, "CLK")))
                kinds.append("lead" if root == lead_clock else "main" if root else "unknown")
                net = net_of.get((inst, "QN"))
                last = inst
        registers = sum(1 for kind in kinds if kind in ("lead", "main"))
        lengths.append(registers)
        pattern = "".join({"lead": "L", "lockup": "X", "main": "M", "unknown": "?"}[kind] for kind in kinds)
        compact = re.sub(r"(.)\1+", r"\1", pattern)
        if chain == 0 and "L" in pattern:
            if compact != "LXM":
                faults.append(f"chain 0 runs {compact}, expected lead clock, lockup, then main clock")
        elif compact != "M":
            faults.append(f"chain {chain} runs {compact}")
        if last and first_stage.search(clean(last)):
            faults.append(f"chain {chain} ends on synchronizer stage {clean(last)}")
        if last and not with_reset.search(clean(last)):
            faults.append(f"chain {chain} ends on {clean(last)}, which has no reset")
    # A spare flop stays off the chains, and its clock pin is tied
    outside = set(scan) - seen
    spare_flops = set()
    if spares:
        for inst in outside:
            if re.search(spares, clean(inst)):
                source = driver.get(net_of.get((inst, "CLK")))
                if source and source[0] != "PIN" and components[source[0]][0].startswith("TIELO"):
                    spare_flops.add(inst)
                else:
                    faults.append(f"spare {clean(inst)} has a clock")
        report.line(bool(spare_flops), "spare flops", f"{len(spare_flops)} off the chains with a tied clock")
    missing = len(outside - spare_flops)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report.line(not faults and not missing and balanced and len(lengths) == chains, "chains",
                f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} registers, "
                f"{missing} flops outside, {'; '.join(faults[:3]) or 'order and ends as required'}")


if __name__ == "__main__":
    main()
