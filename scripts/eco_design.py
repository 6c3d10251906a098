#!/usr/bin/env python3
# ==========================================================================
# eco_design.py
# Design file of the patched copy of the sources
# ==========================================================================
"""Write the design file of the patched copy: every RTL, bench, case and
model path points into the copy, and every bench run reads its cases there."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", type=pathlib.Path)
    parser.add_argument("--root", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("-o", "--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    root = args.root.rstrip("/")

    def inside(path):
        moved = f"{root}/{path}"
        if not pathlib.Path(moved).exists():
            raise FileNotFoundError(f"{moved} is not in the copy")
        return moved

    try:
        design["files"] = [inside(path) for path in design["files"]]
        design["model"] = inside(design["model"])
        bench = design["bench"]
        bench["files"] = [inside(path) for path in bench["files"]]
        bench["data"] = [inside(path) for path in bench["data"]]
        bench["plusargs"] = [f"{plusargs} +case_root={root}/tests/cases/" for plusargs in bench["plusargs"]]
    except (KeyError, FileNotFoundError) as error:
        print(f"FAIL eco design: {error}")
        return 1
    args.output.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
