#!/usr/bin/env python3
# ==========================================================================
# floorplan_picture.py
# Floorplan picture with placed cells coloured by unit
# ==========================================================================

import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Groups of cells, by placement group of the DEF or by instance name, with
# their colours
PLACEMENT_GROUPS = {"regfile": "register file", "lanes": "fit sum lanes"}
UNITS = [
    ("register file",      0xd62728, None),
    ("fit sum lanes",      0xffbb78, None),
    ("search array",       0x1f77b4, r"^(u_search\.|eco__u_search_)"),
    ("fit unit",           0xff7f0e, r"^u_fit\."),
    ("warp check",         0x2ca02c, r"^(u_warp\.|eco__u_warp_)"),
    ("input buffers",      0x9467bd, r"^u_input\."),
    ("SRAM wrappers",      0x8c564b, r"^u_mem\."),
    ("result queue",       0xe377c2, r"^u_result\."),
    ("pass-through",       0x17becf, r"^(u_pt_west\.|u_pt_east\.|pt_repeater)"),
    ("ring, config, reset", 0xbcbd22, r"^(u_ring\.|u_cfg\.|u_rst\.|u_port_rst\.|u_ring_rst\.)"),
    ("clock tree",         0x000000, r"clkbuf|^ring_clk_delay\d+$"),
    ("buffers, top gates", 0xb0b0b0, r"^(hold|rebuffer|remap|load_slew|wire|input|output|split|scan_lockup)\d*|^_\d+_$"),
]
MACRO_FILL = 0xd9d9d9
MACRO_FRAME = 0x404040
TEXT = 0x000000
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Port groups, coloured as the unit that serves them
PIN_GROUPS = [
    (r"^(win|src|cmd)_", "input buffers"),
    (r"^res_", "result queue"),
    (r"^pt_", "pass-through"),
    (r"^ring_(in|out)_|^ring_rst_n$", "ring, config, reset"),
    (r"^(clk|ring_clk|rst_n|scan_)", None),
]
PIN_OTHER = 0xd62728
PIN_LENGTH = 3.0
PIN_WIDTH = 0.3


class PictureError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    layout = {"pins": [], "components": [], "groups": {}}
    section = None
    record = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith(("COMPONENTS ", "PINS ", "GROUPS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section:
                record += " " + line.strip()
                if record.rstrip().endswith(";"):
                    if section == "GROUPS":
                        words = record.split("+")[0].replace(";", " ").split()
                        layout["groups"][words[1]] = {word.replace("\\", "") for word in words[2:]}
                    else:
                        layout["components" if section == "COMPONENTS" else "pins"].append(record.strip())
                    record = ""
    if "units" not in layout or "die" not in layout or not layout["components"]:
        raise PictureError(f"{path}: no units, die area or components")
    return layout


def classify(name, groups):
    for group, label in PLACEMENT_GROUPS.items():
        if name in groups.get(group, ()):
            return label
    for label, _, pattern in UNITS:
        if pattern and re.search(pattern, name):
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a placed or routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the cell sizes")
    parser.add_argument("--run", help="name of the run, for the caption")
    parser.add_argument("--congestion", help="the router's congestion report, drawn over the cells")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this part of the die, in um, with the legend beside it")
    parser.add_argument("--width", type=int, default=1000, help="image width in pixels")
    parser.add_argument("--changed", help="pattern of the cell names that an ECO added, drawn in a colour of their own")
    parser.add_argument("--changed-list", help="file of the cell names that an ECO added, one a line, in place of --changed")
    parser.add_argument("--changed-label", default="added by the ECO", help="legend of those cells")
    parser.add_argument("--spares", help="pattern of the spare cells of an earlier release, drawn in a colour of their own")
    parser.add_argument("--grow", type=float, default=0.0,
                        help="margin (um) drawn round each of those cells, so that small ones show")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        source = read_def(args.def_file)
    except (PictureError, OSError) as error:
        print(f"floorplan_picture: {error}")
        return 1
    units = source["units"]
    die = db.DBox(*[value / units for value in source["die"]])

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("ame")
    if args.changed_list:
        try:
            names = pathlib.Path(args.changed_list).read_text().split()
        except OSError as error:
            print(f"floorplan_picture: {error}")
            return 1
        if not names:
            print(f"floorplan_picture: {args.changed_list} names no cell")
            return 1
        args.changed = "^(" + "|".join(re.escape(name) for name in names) + ")$"
    if args.spares:
        UNITS.insert(0, ("spare cells", 0x00c0c0, args.spares))
    if args.changed:
        UNITS.insert(0, (args.changed_label, 0xff00ff, args.changed))
    layers = {label: layout.layer(index + 1, 0) for index, (label, _, _) in enumerate(UNITS)}
    macro_layer = layout.layer(100, 0)
    frame_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    pin_layers = {label: layout.layer(200 + index, 0) for index, (label, _, _) in enumerate(UNITS)}
    pin_other = layout.layer(299, 0)

    # Cells and macros, cut to the window if one is given
    window = db.DBox(*args.window) if args.window else None
    counts = {label: 0 for label, _, _ in UNITS}
    macros = []
    unknown = set()
    placement = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for record in source["components"]:
        match = placement.match(record)
        if not match:
            continue
        name, master, x, y, orientation = match.groups()
        name = name.replace("\\", "")
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            print(f"floorplan_picture: no LEF size for {master}")
            return 1
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        if window is not None:
            if not box.overlaps(window):
                continue
            box = box & window
        if master.startswith("fakeram"):
            macros.append((name, box))
            continue
        label = classify(name, source["groups"])
        if label is None:
            unknown.add(re.split(r"[./]", name)[0])
            continue
        if args.changed and label == args.changed_label:
            box = box.enlarged(args.grow, args.grow)
        top.shapes(layers[label]).insert(box)
        counts[label] += 1
    if unknown:
        print(f"floorplan_picture: cells of no group: {' '.join(sorted(unknown)[:12])}")
        return 1

    generator = db.TextGenerator.default_generator()

    def write(text, x, y, height, centre=False):
        region = generator.text(text, layout.dbu, height)
        if centre:
            bounds = region.bbox()
            region.move(-bounds.center().x, -bounds.center().y)
        top.shapes(text_layer).insert(region.moved(db.Vector(round(x * units), round(y * units))))

    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        match = re.search(r"u_mem\.u_(\w+)\.u_macro", name)
        label = match.group(1).upper() if match else name
        write(label, box.center().x, box.center().y, min(6.0, box.width() * 0.3), centre=True)

    # Pins as ticks outside the die
    for record in source["pins"]:
        if "+ USE POWER" in record or "+ USE GROUND" in record:
            continue
        name = record.split()[1].replace("\\", "")
        location = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", record)
        if not location:
            print(f"floorplan_picture: pin {name} has no location")
            return 1
        x, y = int(location.group(1)) / units, int(location.group(2)) / units
        half = PIN_WIDTH / 2
        if abs(y - die.top) < 0.5:
            tick = db.DBox(x - half, die.top + 0.5, x + half, die.top + 0.5 + PIN_LENGTH)
        elif abs(y - die.bottom) < 0.5:
            tick = db.DBox(x - half, die.bottom - 0.5 - PIN_LENGTH, x + half, die.bottom - 0.5)
        elif abs(x - die.left) < 0.5:
            tick = db.DBox(die.left - 0.5 - PIN_LENGTH, y - half, die.left - 0.5, y + half)
        elif abs(x - die.right) < 0.5:
            tick = db.DBox(die.right + 0.5, y - half, die.right + 0.5 + PIN_LENGTH, y + half)
        else:
            print(f"floorplan_picture: pin {name} is on no edge")
            return 1
        group = next((unit for pattern, unit in PIN_GROUPS if re.search(pattern, name)), "other")
        top.shapes(pin_other if group in (None, "other") else pin_layers[group]).insert(tick)

    top.shapes(frame_layer).insert(db.DPolygon(die).to_itype(layout.dbu))

    # Global-routing cells over capacity, drawn twice their size
    congestion_layer = layout.layer(300, 0)
    overflow = 0
    if args.congestion:
        try:
            report = open(args.congestion).read()
        except OSError as error:
            print(f"floorplan_picture: {error}")
            return 1
        boxes = re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", report)
        if report.count("violation type") != len(boxes):
            print(f"floorplan_picture: {args.congestion}: {report.count('violation type')} entries, "
                  f"{len(boxes)} boxes")
            return 1
        for box in boxes:
            cell = db.DBox(*[float(value) for value in box])
            top.shapes(congestion_layer).insert(cell.enlarged(cell.width() / 2, cell.height() / 2))
        overflow = len(boxes)

    # Legend beside the die or the window, scaled with it
    shown = window or die
    unit = shown.height() / die.height()
    legend_x = shown.right + 10 * unit
    row = 6.0 * unit
    text = 3.2 * unit
    mark = 4.0 * unit
    y = shown.top - 4 * unit
    write(f"ame, run {args.run}" if args.run else "ame", legend_x, y, 4.5 * unit)
    y -= row
    caption = f"die {die.width():.1f} x {die.height():.1f} um"
    if args.window:
        caption = f"{shown.width():.0f} x {shown.height():.0f} um from ({shown.left:.0f}, {shown.bottom:.0f})"
    write(caption, legend_x, y, text)
    y -= 0.8 * row
    entries = [(label, counts[label], layers[label]) for label, _, _ in UNITS]
    entries.append(("SRAM macros", len(macros), macro_layer))
    for label, count, layer in entries:
        y -= row
        top.shapes(layer).insert(db.DBox(legend_x, y, legend_x + mark, y + mark))
        write(f"{label} {count:,}", legend_x + 1.5 * mark, y + 0.1 * mark, text)
    if args.congestion:
        y -= row
        top.shapes(congestion_layer).insert(db.DBox(legend_x, y, legend_x + mark, y + mark))
        write(f"routing over capacity {overflow:,}", legend_x + 1.5 * mark, y + 0.1 * mark, text)
    y -= 1.8 * row
    write("pins, outside the edge:", legend_x, y, text)
    y -= row
    write("as the unit they serve,", legend_x, y + 0.1 * mark, text)
    y -= row
    top.shapes(pin_other).insert(db.DBox(legend_x + 0.2 * mark, y, legend_x + 0.8 * mark, y + mark))
    write("clocks, resets, scan", legend_x + 1.5 * mark, y + 0.1 * mark, text)

    # Picture
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-visible", "false"), ("cell-box-visible", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # stipple 0 fills, 1 leaves the shape hollow
    def show(layer, fill, frame, width=0, stipple=0):
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layer
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = stipple
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for label, colour, _ in UNITS:
        show(layers[label], colour, colour)
    show(macro_layer, MACRO_FILL, MACRO_FRAME, 1)
    for label, colour, _ in UNITS:
        show(pin_layers[label], colour, colour)
    show(pin_other, PIN_OTHER, PIN_OTHER)
    show(congestion_layer, 0x000000, 0x000000)
    show(frame_layer, 0x000000, 0x000000, 1, stipple=1)
    show(text_layer, TEXT, TEXT)

    area = db.DBox(shown.left - 6 * unit, shown.bottom - 6 * unit, legend_x + 66 * unit, shown.top + 6 * unit)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.output, args.width, height, 1, 2, 0, area, False)
    print(f"floorplan_picture: {args.output}, {args.width} x {height} px, "
          + ", ".join(f"{label} {count}" for label, count, _ in entries))
    return 0


if __name__ == "__main__":
    sys.exit(main())
