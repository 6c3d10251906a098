#!/usr/bin/env python3
# ==========================================================================
# spare_table.py
# Spare cell table and cluster reach from a DEF
# ==========================================================================

import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+)_")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
SLVT = re.compile(r"_SL$")


def read_def(path):
    """Units, component placements and region boxes of a DEF."""
    dbu = None
    components = {}
    regions = {}
    section = None
    text = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(stripped.split()[3])
            continue
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("REGIONS "):
            section = "regions"
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END REGIONS"):
            section = None
            continue
        if section is None:
            continue
        text.append(stripped)
        if not stripped.endswith(";"):
            continue
        statement = " ".join(text)
        text = []
        if section == "components":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif statement.startswith("- "):
                sys.exit(f"spare_table: unplaced or unread component: {statement[:80]}")
        else:
            match = re.match(r"- (\S+) (.*);", statement)
            if match:
                boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
                regions[match.group(1)] = [tuple(int(value) for value in box) for box in boxes]
    if dbu is None or not components:
        sys.exit(f"spare_table: no units or components in {path}")
    return dbu, components, regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--csv", help="spare table to write")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="farthest a cell may lie from a cluster's centre (um, Manhattan)")
    parser.add_argument("--exclusions", required=True,
                        help="the placement report, whose 'excluded' boxes (um) hold no cluster; "
                             "their cells are reported apart, not held to the distance")
    parser.add_argument("--cells-max", type=int, help="most spare cells allowed")
    args = parser.parse_args()

    dbu, components, _ = read_def(args.def_file)
    spares = {name: value for name, value in components.items() if SPARE.match(name)}
    if not spares:
        sys.exit("spare_table: no spare cell in the layout")

    clusters = defaultdict(list)
    for name, (master, x, y, orient) in spares.items():
        clusters[int(SPARE.match(name).group(1))].append((name, master, x / dbu, y / dbu, orient))
    centres = {}
    for cluster, cells in clusters.items():
        centres[cluster] = (sum(cell[2] for cell in cells) / len(cells), sum(cell[3] for cell in cells) / len(cells))

    failed = 0
    slvt = sorted(name for name, value in spares.items() if SLVT.search(value[0]))
    print(f"{'PASS' if not slvt else 'FAIL'}  flavour      {len(slvt)} SLVT spares {' '.join(slvt[:3])}")
    failed += bool(slvt)

    mixes = defaultdict(int)
    for cells in clusters.values():
        mixes[tuple(sorted(cell[1] for cell in cells))] += 1
    print(f"{'PASS' if len(mixes) == 1 else 'FAIL'}  mix          {len(clusters)} clusters, "
          f"{len(mixes)} different mixes, {len(spares)} cells")
    failed += len(mixes) != 1
    if args.cells_max is not None:
        print(f"{'PASS' if len(spares) <= args.cells_max else 'FAIL'}  count        "
              f"{len(spares)} spare cells, at most {args.cells_max}")
        failed += len(spares) > args.cells_max

    # Reach: Manhattan distance from each cell to the nearest cluster centre
    boxes = []
    for line in open(args.exclusions):
        words = line.split()
        if words and words[0] == "excluded":
            if len(words) != 5:
                sys.exit(f"spare_table: unread line in {args.exclusions}: {line.strip()}")
            boxes.append(tuple(float(word) for word in words[1:]))
    if not boxes:
        sys.exit(f"spare_table: no excluded box in {args.exclusions}")

    def in_exclusion(x, y):
        return any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in boxes)

    reach = {"registers": [], "gates": [], "excluded": []}
    for name, (master, x, y, orient) in components.items():
        if name in spares or FILL.match(master) or master.startswith("fakeram"):
            continue
        px, py = x / dbu, y / dbu
        distance = min(abs(px - cx) + abs(py - cy) for cx, cy in centres.values())
        if in_exclusion(px, py):
            reach["excluded"].append((distance, name))
        else:
            reach["registers" if FLOP.match(master) else "gates"].append((distance, name))
    for kind in ("registers", "gates"):
        values = sorted(reach[kind])
        if not values:
            sys.exit(f"spare_table: no {kind} found")
        worst, name = values[-1]
        ok = worst <= args.max_distance
        median = values[len(values) // 2][0]
        print(f"{'PASS' if ok else 'FAIL'}  reach        {len(values)} {kind}: median {median:.1f} um, "
              f"farthest {worst:.1f} um ({name}), limit {args.max_distance:.1f}")
        failed += not ok
    if reach["excluded"]:
        worst, name = max(reach["excluded"])
        beyond = sum(1 for distance, _ in reach["excluded"] if distance > args.max_distance)
        print(f"NOTE  reach        {len(reach['excluded'])} cells in excluded areas: "
              f"farthest {worst:.1f} um ({name}), {beyond} beyond the limit")

    if args.csv:
        with open(args.csv, "w") as out:
            out.write(f"# Spare cells of {args.def_file}, written by scripts/spare_table.py\n")
            out.write("instance,master,x_um,y_um,orientation,cluster,cluster_x_um,cluster_y_um\n")
            for cluster in sorted(clusters):
                cx, cy = centres[cluster]
                for name, master, x, y, orient in sorted(clusters[cluster]):
                    out.write(f"{name},{master},{x:.3f},{y:.3f},{orient},{cluster},{cx:.2f},{cy:.2f}\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
