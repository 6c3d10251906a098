#!/usr/bin/env python3
# ==========================================================================
# 11_registers.py
# Patched registers renamed to the released layout's names
# ==========================================================================
"""Synthesis names a register after its signal and the kind of flop that it
inferred, such as u_cfg.cfg_ack$_SDFFE_PP0P_. A register that loses its
reset or enable in the patched RTL therefore gets another name, although
it is the same flop of the released layout. This script renames such
registers of the new netlist to the old netlist's names, so that the patch
script matches them. Only registers under the given scopes are renamed,
and each only where exactly one old register of the same signal exists and
the new name is not an old name itself."""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s+\()", re.M)
KIND = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")


def instance_names(text):
    return [match.group(2).lstrip("\\") for match in INSTANCE.finditer(text)]


def signal(name):
    return KIND.sub("", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, type=pathlib.Path, help="netlist that the layout carries")
    parser.add_argument("--new", required=True, type=pathlib.Path, help="synthesized netlist of the patched RTL")
    parser.add_argument("--scope", action="append", required=True, help="instance prefix of the patched modules")
    parser.add_argument("-o", "--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    def in_scope(name):
        return any(name.startswith(prefix + ".") for prefix in args.scope)

    old_names = set(instance_names(args.old.read_text()))
    text = args.new.read_text()
    new_names = instance_names(text)
    if not new_names:
        print(f"FAIL registers: no instance read from {args.new}")
        return 1

    by_signal = {}
    for name in old_names:
        if in_scope(name) and KIND.search(name):
            by_signal.setdefault(signal(name), []).append(name)

    renames = {}
    for name in new_names:
        if not in_scope(name) or not KIND.search(name) or name in old_names:
            continue
        old = by_signal.get(signal(name), [])
        if len(old) != 1:
            continue
        if old[0] in new_names:
            print(f"FAIL registers: {old[0]} is in both netlists, so {name} cannot take its name")
            return 1
        renames[name] = old[0]

    def rename(match):
        name = match.group(2).lstrip("\\")
        if name not in renames:
            return match.group(0)
        return f"{match.group(1)}\\{renames[name]} {match.group(3).lstrip()}"

    text, count = INSTANCE.subn(rename, text)
    for new, old in sorted(renames.items()):
        print(f"registers: {new} renamed {old}")
    print(f"registers: {len(renames)} renamed under {', '.join(args.scope)}")
    args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
