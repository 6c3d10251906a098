#!/usr/bin/env python3
# ==========================================================================
# check_slvt.py
# SLVT share of standard cells in a netlist
# ==========================================================================
"""Count the standard-cell instances of a structural Verilog netlist by
threshold flavour and fail when SLVT cells exceed the limit."""

import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.IGNORECASE)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg",
            "endmodule", "supply0", "supply1", "tri"}


def count(path):
    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    physical = 0
    other = {}
    text = open(path).read()
    statements = text.split(";")
    for statement in statements:
        match = INSTANCE.match(statement)
        if not match:
            continue
        master = match.group(1)
        if master in KEYWORDS:
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
        else:
            other[master] = other.get(master, 0) + 1
    return counts, physical, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit-pct", type=float, default=28.0)
    parser.add_argument("--macros", default="fakeram_256x128,fakeram7_256x32")
    args = parser.parse_args()

    counts, physical, other = count(args.netlist)
    macros = set(args.macros.split(","))
    unknown = {name: n for name, n in other.items() if name not in macros}
    total = sum(counts.values())

    if total == 0:
        print("FAIL no standard cells found in " + args.netlist)
        return 1
    if unknown:
        # a master that is neither a kit cell nor a known macro is unparsed
        print("FAIL unknown masters: " + ", ".join(sorted(unknown)[:10]))
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"cells      {total}")
    print(f"slvt       {counts['SL']}")
    print(f"lvt        {counts['L']}")
    print(f"rvt        {counts['R']}")
    print(f"physical   {physical} (tap and fill, not counted)")
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > args.limit_pct:
        print(f"FAIL SLVT share {share:.2f}% is above {args.limit_pct}%")
        return 1
    print(f"PASS SLVT share {share:.2f}% is at most {args.limit_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
