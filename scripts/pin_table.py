#!/usr/bin/env python3
# ==========================================================================
# pin_table.py
# Pin table of the routed block and its order check
# ==========================================================================

import argparse
import hashlib
import os
import re
import sys
import textwrap

EDGES = ("north", "south", "west", "east")
DIRECTIONS = {
    "west to east": ("north", "south"),
    "north to south": ("west", "east"),
}
NAME = re.compile(r"^[a-z][a-z0-9_]*$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
GROUPED = re.compile(r"((?:[a-z][a-z0-9_]*, )*[a-z][a-z0-9_]*) \(([^)]*)\)")


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

def transform(box, orientation):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    points = [turned(x, y) for x, y in corners]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    units, die, pins = None, None, []
    with open(path) as handle:
        in_pins = False
        record = ""
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            record += " " + line.strip()
            if record.rstrip().endswith(";"):
                pins.append(record.strip())
                record = ""
    if units is None or die is None or not pins:
        raise CheckError(f"{path}: no units, die area or pins")

    placed = []
    for record in pins:
        name = record.split()[1].replace("\\", "")
        if "+ USE POWER" in record or "+ USE GROUND" in record:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        location = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if len(layers) != 1 or not location:
            raise CheckError(f"{path}: pin {name} has {len(layers)} shapes or no location")
        layer, *box = layers[0]
        x0, y0, x1, y1 = transform([int(value) for value in box], location.group(3))
        x, y = int(location.group(1)), int(location.group(2))
        shape = (x + x0, y + y0, x + x1, y + y1)
        touching = [edge for edge, hit in (("west", shape[0] == die[0]), ("south", shape[1] == die[1]),
                                           ("east", shape[2] == die[2]), ("north", shape[3] == die[3])) if hit]
        if len(touching) != 1:
            raise CheckError(f"{path}: pin {name} touches {len(touching)} edges of the die")
        edge = touching[0]
        along = (shape[0] + shape[2]) / 2 if edge in ("north", "south") else (shape[1] + shape[3]) / 2
        placed.append({"name": name, "edge": edge, "layer": layer, "along": along / units,
                       "offset": (along - (die[0] if edge in ("north", "south") else die[1])) / units})
    return {"units": units, "die": [value / units for value in die], "pins": placed}


def in_order(pins, edge):
    # north and south read west to east, west and east north to south
    chosen = [pin for pin in pins if pin["edge"] == edge]
    return sorted(chosen, key=lambda pin: pin["along"], reverse=edge in ("west", "east"))


# --------------------------------------------------------------------------
# Integration notes
# --------------------------------------------------------------------------

def read_notes(path):
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        if re.match(r"^Edge\s+Layer\s+Pins", line) and re.match(r"^=+(\s+=+)+$", lines[index - 1]):
            rule = lines[index - 1]
            break
    else:
        raise CheckError(f"{path}: no table of edges, layers and pins")
    starts = [match.start() for match in re.finditer(r"=+", rule)]
    if len(starts) != 3:
        raise CheckError(f"{path}: the pin table has {len(starts)} columns, not 3")

    rows = []
    for line in lines[index + 2:]:
        if re.match(r"^=+(\s+=+)+$", line):
            break
        cells = [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]
        if cells[0]:
            rows.append({"edge": cells[0], "layer": cells[1], "text": cells[2]})
        elif rows and not cells[1]:
            rows[-1]["text"] += " " + cells[2]
        else:
            raise CheckError(f"{path}: cannot read the table line '{line}'")
    else:
        raise CheckError(f"{path}: the pin table does not end")

    text = " ".join(lines[max(0, index - 20):index])
    bits = re.search(r"buses from bit (\d+)", text)
    if not bits or bits.group(1) != "0":
        raise CheckError(f"{path}: the bit order of buses is not given as 'buses from bit 0'")
    same_heights = "stand at the same heights" in " ".join(lines[index:index + 40])
    return rows, same_heights


def expand(text):
    def grouped(match):
        bases = match.group(1).split(", ")
        suffixes = [suffix.strip() for suffix in match.group(2).split(",")]
        return ", ".join(f"{base}_{suffix}" for base in bases for suffix in suffixes)

    names, direction = [], None
    for item in GROUPED.sub(grouped, text).split(","):
        item = item.strip()
        phrase = next((phrase for phrase in DIRECTIONS if item.startswith(phrase)), None)
        if phrase:
            direction = phrase
        elif NAME.match(item):
            names.append(item)
        elif " " not in item:
            raise CheckError(f"cannot read '{item}' in '{text}'")
    return names, direction


def expected_order(rows, ports):
    edges = {}
    for row in rows:
        if row["edge"] not in EDGES:
            raise CheckError(f"unknown edge '{row['edge']}'")
        names, direction = expand(row["text"])
        if direction and row["edge"] not in DIRECTIONS[direction]:
            raise CheckError(f"{row['edge']} pins cannot run {direction}")
        entry = edges.setdefault(row["edge"], {"direction": None, "rows": []})
        entry["direction"] = entry["direction"] or direction
        entry["rows"].append((row["layer"], names))

    # Rows of one edge follow each other along the edge in its direction,
    # and each bus runs from bit 0.
    expected = {}
    for edge, entry in edges.items():
        if entry["direction"] is None:
            raise CheckError(f"the notes give no direction for the {edge} edge")
        order = []
        for layer, names in entry["rows"]:
            for name in names:
                if name not in ports:
                    raise CheckError(f"the notes name {name}, which the layout does not have")
                order += [(bit, layer) for bit in ports[name]]
        expected[edge] = order
    return expected


def check(layout, notes):
    rows, same_heights = read_notes(notes)
    ports = {}
    for pin in layout["pins"]:
        match = BIT.match(pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], -1)
        ports.setdefault(base, []).append((index, pin["name"]))
    ports = {base: [name for _, name in sorted(bits)] for base, bits in ports.items()}
    expected = expected_order(rows, ports)

    problems = []
    named = {name for order in expected.values() for name, _ in order}
    for pin in layout["pins"]:
        if pin["name"] not in named:
            problems.append(f"{pin['name']} ({pin['edge']}) is not in the notes")
    for edge in EDGES:
        actual = in_order(layout["pins"], edge)
        wanted = expected.get(edge, [])
        if [pin["name"] for pin in actual] != [name for name, _ in wanted]:
            position = next((index for index, (pin, (name, _)) in enumerate(zip(actual, wanted))
                             if pin["name"] != name), min(len(actual), len(wanted)))
            have = actual[position]["name"] if position < len(actual) else "nothing"
            want = wanted[position][0] if position < len(wanted) else "nothing"
            problems.append(f"{edge}: {len(actual)} pins against {len(wanted)} in the notes, "
                            f"and place {position + 1} holds {have} where the notes put {want}")
        layers = {name: layer for name, layer in wanted}
        for pin in actual:
            if pin["name"] in layers and pin["layer"] != layers[pin["name"]]:
                problems.append(f"{pin['name']}: on {pin['layer']}, the notes give {layers[pin['name']]}")

    if same_heights:
        west = [pin for pin in in_order(layout["pins"], "west") if pin["name"].startswith("pt_")]
        east = [pin for pin in in_order(layout["pins"], "east") if pin["name"].startswith("pt_")]
        if len(west) != len(east):
            problems.append(f"pass-through: {len(west)} west pins against {len(east)} east")
        for left, right in zip(west, east):
            if abs(left["along"] - right["along"]) > 0.5 / layout["units"]:
                problems.append(f"{left['name']} at {left['offset']:.3f} um faces {right['name']} "
                                f"at {right['offset']:.3f} um")
    return problems, {edge: len(order) for edge, order in expected.items()}


# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

def write_table(layout, path, source, run):
    digest = hashlib.sha256(open(source, "rb").read()).hexdigest()[:12]
    origin = f"{os.path.basename(source)} of run {run}" if run else os.path.basename(source)
    width, height = layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1]
    count = len(layout["pins"])
    title = "Ortler-AME affine motion estimator: pin table"
    lines = [
        f".. Generated by scripts/pin_table.py from {origin} (sha256 {digest}); do not edit.",
        ".. " + "=" * 75,
        ".. pins.rst",
        ".. Pin positions of the routed block",
        ".. " + "=" * 75,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1 Pin positions",
        "===============",
        "",
    ]
    lines += textwrap.wrap(
        f"The block has {count:,} signal pins on a die of {width:.3f} x {height:.3f} um"
        + (f", as routed in run {run}. " if run else ". ")
        + "A position is the centre of the pin along its edge, measured from the die's west edge "
        "on the north and south edges and from its south edge on the west and east edges. Each "
        "edge is listed in the order of the integration notes (Ortler-AME affine motion "
        "estimator: integration, section 2), north and south from west to east, west and east "
        "from north to south.", width=76)
    headings = {"north": "north edge, west to east", "south": "south edge, west to east",
                "west": "west edge, north to south", "east": "east edge, north to south"}
    for number, edge in enumerate(EDGES, 1):
        pins = in_order(layout["pins"], edge)
        heading = f"1.{number} {edge.capitalize()} edge"
        lines += ["", heading, "-" * len(heading), "",
                  f"Table {number} lists the {len(pins)} pins of the {headings[edge]}.", ""]
        rows = [(str(index), pin["name"], pin["layer"], f"{pin['offset']:.3f}")
                for index, pin in enumerate(pins, 1)]
        head = ("No.", "Pin", "Layer", "Position (um)")
        widths = [max(len(cell) for cell in column) for column in zip(head, *rows)]
        rule = "  ".join("=" * size for size in widths)
        lines += [rule, "  ".join(cell.ljust(size) for cell, size in zip(head, widths)).rstrip(), rule]
        lines += ["  ".join(cell.ljust(size) for cell, size in zip(row, widths)).rstrip() for row in rows]
        lines.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pin table of a routed DEF and its order check.")
    parser.add_argument("def_file")
    parser.add_argument("--notes", help="integration notes whose pin order the layout must follow")
    parser.add_argument("--rst", help="pin table to write, once the check has passed")
    parser.add_argument("--run", help="name of the run that routed the layout")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file)
        if args.notes:
            problems, counts = check(layout, args.notes)
            if problems:
                print(f"pin_table: {args.def_file} does not follow {args.notes}")
                for problem in problems[:20]:
                    print(f"  {problem}")
                if len(problems) > 20:
                    print(f"  and {len(problems) - 20} more")
                return 1
            print(f"pin_table: {args.def_file} follows {args.notes}: "
                  + ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in EDGES))
        if args.rst:
            write_table(layout, args.rst, args.def_file, args.run)
            print(f"pin_table: wrote {args.rst}")
    except (CheckError, OSError) as error:
        print(f"pin_table: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
