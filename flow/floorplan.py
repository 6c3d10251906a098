#!/usr/bin/env python3
# ==========================================================================
# floorplan.py
# Macro row and unit guides from the design query
# ==========================================================================

import math
import re
import sys

# West to east along the north edge. A pair faces a shared pin channel:
# its first macro has its pins to the east, its second to the west. The
# window banks of set 0 sit over the search half, those of set 1 over the
# warp half, and the sources between them. The field SRAMs close the row.
ROW = [("f0",), ("w0", "w1"), ("s0", "s1"), ("w2", "w3"), ("f1",)]
FACING = {"f0": "E", "w0": "E", "w1": "W", "s0": "E", "s1": "W",
          "w2": "E", "w3": "W", "f1": "W"}
MASTERS = {"w": "fakeram_256x128", "s": "fakeram_256x128", "f": "fakeram7_256x32"}
ROLE = re.compile(r"(?:^|[./])u_([wsf])([0-9])[./]")

# Orientation that turns pins from their R0 edge to the facing edge
ORIENT = {("W", "W"): "R0", ("W", "E"): "MY", ("E", "E"): "R0", ("E", "W"): "MY"}

# Result queue at the south edge: height of its guide
RESULT_HEIGHT = 10.8

# Band under the macro row left free of guides, for the SRAM wrappers, the
# input writers and the hold cells on the SRAM inputs
MEMORY_BAND = 5.4


def tcl_words(line):
    words, depth, word = [], 0, ""
    for char in line.strip():
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def read_query(path):
    query = {"macros": {}, "units": []}
    for line in open(path):
        words = tcl_words(line)
        if not words:
            continue
        key = words[0]
        if key == "core":
            query["core"] = [float(word) for word in words[1:5]]
        elif key == "site":
            query["site"] = float(words[1])
            query["row"] = float(words[2])
        elif key == "pin_track":
            query["pin_pitch"] = float(words[1])
        elif key == "halo":
            query["halo"] = float(words[1])
        elif key == "channels":
            query["pair_min"], query["field"], query["strip"] = map(float, words[1:4])
        elif key == "density":
            query["density"], query["density_max"], query["growth"] = map(float, words[1:4])
        elif key == "macro":
            name, master, width, height, edge = words[1:6]
            match = ROLE.search(name)
            if not match:
                sys.exit(f"floorplan: macro {name} has no role in its path")
            role = match.group(1) + match.group(2)
            if MASTERS.get(match.group(1)) != master:
                sys.exit(f"floorplan: {name} is a {master}, role {role} needs {MASTERS.get(match.group(1))}")
            if role in query["macros"]:
                sys.exit(f"floorplan: role {role} found twice ({name})")
            query["macros"][role] = dict(name=name, width=float(width),
                                         height=float(height), edge=edge)
        elif key == "unit":
            query["units"].append((words[1], words[2], float(words[3])))
    return query


def place_row(query):
    x0, y0, x1, y1 = query["core"]
    site, row, macros = query["site"], query["row"], query["macros"]
    wanted = {role for group in ROW for role in group}
    if set(macros) != wanted:
        sys.exit(f"floorplan: macros {sorted(macros)} do not match the row {sorted(wanted)}")

    macro_width = sum(macro["width"] for macro in macros.values())
    free = (x1 - x0) - macro_width
    field, strip = query["field"], query["strip"]
    channel = snap_down((free - 2 * strip - 2 * field) / 3, site)
    if channel < query["pair_min"]:
        sys.exit(f"floorplan: pair channel {channel:.2f} um under {query['pair_min']} um")
    strip = snap_down((free - 2 * field - 3 * channel) / 2, site)

    placements = []
    x = x0 + strip
    for index, group in enumerate(ROW):
        for position, role in enumerate(group):
            macro = macros[role]
            height = macro["height"]
            # pins on the macro's M4 pitch then meet the M4 tracks
            y = snap_down(y1 - height, query["pin_pitch"])
            orient = ORIENT[(macro["edge"], FACING[role])]
            placements.append((role, macro["name"], round(x, 3), round(y, 3), orient,
                               macro["width"], height))
            x += macro["width"]
            if len(group) == 2 and position == 0:
                x += channel
        if index == 0:
            x += field
        elif index == len(ROW) - 2:
            x += field
    east_strip = x1 - x
    return placements, channel, strip, east_strip


def unit_boxes(query, placements, strip, east_strip):
    x0, y0, x1, y1 = query["core"]
    halo, row = query["halo"], query["row"]
    row_bottom = min(p[3] for p in placements if p[0][0] in "ws")
    band_top = row_bottom - halo - MEMORY_BAND
    band = band_top - y0
    areas = {unit: (prefix, area) for unit, prefix, area in query["units"]}
    centre = (x0 + x1) / 2

    def width_for(area, height):
        return area * query["growth"] / (query["density"] * height)

    # Search and warp hold the ends of the band at the guide density, and
    # the fit unit, unguided, takes the centre between them.
    boxes = {}
    search_width = width_for(areas["search"][1], band)
    warp_width = width_for(areas["warp"][1], band)
    result_width = width_for(areas["result"][1], RESULT_HEIGHT)
    boxes["search"] = [(x0, y0, x0 + search_width, band_top)]
    boxes["warp"] = [(x1 - warp_width, y0, x1, band_top)]
    boxes["result"] = [(centre - result_width / 2, y0, centre + result_width / 2, y0 + RESULT_HEIGHT)]
    # The register file sits at the centre of the band, its eight lanes
    # directly south of it, so that the read fan-out stays below the
    # pass-through, which crosses on M6 over the macro row.
    file_area = areas["regfile"][1] * query["growth"] / query["density"]
    lane_area = areas["lanes"][1] * query["growth"] / query["density"]
    side = snap_down(math.sqrt(file_area + lane_area), row)
    middle = snap_down((y0 + RESULT_HEIGHT + band_top) / 2, row)
    split = snap_down(middle + (file_area + lane_area) / (2 * side) - file_area / side, row)
    top = split + file_area / side
    bottom = split - lane_area / side
    boxes["regfile"] = [(centre - side / 2, split, centre + side / 2, top)]
    boxes["lanes"] = [(centre - side / 2, bottom, centre + side / 2, split)]
    if bottom < y0 + RESULT_HEIGHT or top > band_top:
        sys.exit("floorplan: register file and lanes do not fit the centre of the band")
    boxes["pt_west"] = [(x0, row_bottom, x0 + strip - halo, y1)]
    boxes["pt_east"] = [(x1 - east_strip + halo, row_bottom, x1, y1)]
    if search_width + warp_width > 0.8 * (x1 - x0):
        sys.exit("floorplan: search and warp guides leave no centre for the fit unit")
    return areas, boxes


def main():
    query = read_query(sys.argv[1])
    placements, channel, strip, east_strip = place_row(query)
    areas, boxes = unit_boxes(query, placements, strip, east_strip)

    out = open(sys.argv[2], "w")
    out.write("# generated by flow/floorplan.py from the design query\n")
    print("floorplan: macro row, west to east")
    print(f"  {'role':4} {'instance':28} {'x':>8} {'y':>8} {'orient':6}")
    for role, name, x, y, orient, width, height in placements:
        print(f"  {role:4} {name:28} {x:8.3f} {y:8.3f} {orient:6}")
        out.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                  f"-orientation {orient} -exact\n")
    print(f"  pair channels {channel:.3f} um, field channels {query['field']:.3f} um, "
          f"edge strips {strip:.3f} / {east_strip:.3f} um")

    print("floorplan: unit guides")
    for unit, (prefix, area) in areas.items():
        unit_area = sum((bx2 - bx1) * (by2 - by1) for bx1, by1, bx2, by2 in boxes[unit])
        density = area * query["growth"] / unit_area
        print(f"  {unit:8} {area:9.1f} um2 in {unit_area:9.1f} um2, density {density:.2f} with growth")
        if area <= 0:
            sys.exit(f"floorplan: unit {unit} ({prefix}) has no cells")
        if density > query["density_max"]:
            sys.exit(f"floorplan: unit {unit} over {query['density_max']} density")
        box_list = " ".join("{" + " ".join(f"{value:.3f}" for value in box) + "}" for box in boxes[unit])
        out.write(f"unit_region {unit} {prefix} {{{box_list}}}\n")
    out.close()


if __name__ == "__main__":
    main()
