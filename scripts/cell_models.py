#!/usr/bin/env python3
# ==========================================================================
# cell_models.py
# Four-state simulation models from Liberty cell functions
# ==========================================================================
"""Write a Verilog model of every standard cell in the Liberty files, for
gate-level simulation from an unknown start. The platform's own models
cover RVT cells only, so the models are built from the Liberty functions,
which are the same in every threshold flavour. A clock edge from or to an
unknown level keeps a register only where its next state equals its
present one, and an unknown latch enable does the same. A clock is taken
to be low before its first change, because a change at time zero can come
before the model waits for it."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import liberty  # noqa: E402

NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


def expression(text, cell):
    text = text.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    converted = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in NAME.findall(converted):
        if name not in cell.pins and name not in state_names(cell):
            raise ValueError(f"{cell.name}: unknown name {name} in {text!r}")
    return converted


def state_names(cell):
    group = cell.ff or cell.latch
    names = set()
    if group:
        names.add(group["state"])
        if group.get("inverse"):
            names.add(group["inverse"])
    if cell.clock_gate:
        names.add("IQ")
    return names


def ports(cell):
    outputs = [pin.name for pin in cell.pins.values() if pin.direction == "output"]
    inputs = [pin.name for pin in cell.pins.values() if pin.direction == "input"]
    return outputs, inputs


def header(cell):
    outputs, inputs = ports(cell)
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    for name in outputs:
        lines.append(f"  output {name};")
    for name in inputs:
        lines.append(f"  input  {name};")
    return lines


def state_declarations(group):
    lines = [f"  reg    {group['state']};"]
    if group.get("inverse"):
        lines.append(f"  wire   {group['inverse']} = ~{group['state']};")
    return lines


def flop(cell):
    group = cell.ff
    state = group["state"]
    lines = state_declarations(group)
    lines += [
        f"  wire   clock = {expression(group['clocked_on'], cell)};",
        f"  wire   next_state = {expression(group['next_state'], cell)};",
        "  reg    clock_last = 1'b0;",
    ]
    clear = group.get("clear")
    preset = group.get("preset")
    sensitivity = "clock"
    if clear:
        lines.append(f"  wire   clear = {expression(clear, cell)};")
        sensitivity += " or clear"
    if preset:
        lines.append(f"  wire   preset = {expression(preset, cell)};")
        sensitivity += " or preset"
    lines += ["", f"  always @({sensitivity}) begin"]
    indent = "    "
    if clear or preset:
        both = "1'b0" if group.get("clear_preset_var1", "L") == "L" else "1'b1"
        clear_on = "clear === 1'b1" if clear else "1'b0"
        preset_on = "preset === 1'b1" if preset else "1'b0"
        clear_off = "clear === 1'b0" if clear else "1'b1"
        preset_off = "preset === 1'b0" if preset else "1'b1"
        lines += [
            f"    if (({clear_on}) && ({preset_on})) {state} <= {both};",
            f"    else if ({clear_on}) {state} <= 1'b0;",
            f"    else if ({preset_on}) {state} <= 1'b1;",
            f"    else if (!(({clear_off}) && ({preset_off}))) {state} <= 1'bx;",
            "    else begin",
        ]
        indent = "      "
    lines += [
        f"{indent}if (clock_last === 1'b0 && clock === 1'b1) {state} <= next_state;",
        f"{indent}else if ((clock_last === 1'b0 || clock === 1'b1) && clock_last !== clock)",
        f"{indent}  {state} <= ({state} === next_state) ? {state} : 1'bx;",
    ]
    if clear or preset:
        lines.append("    end")
    lines += ["    clock_last = clock;", "  end"]
    return lines


def latch(cell, enable, data, group):
    state = group["state"]
    lines = state_declarations(group)
    lines += [
        f"  wire   enable = {enable};",
        f"  wire   data = {data};",
        "",
        "  always_latch begin",
        f"    if (enable === 1'b1) {state} <= data;",
        f"    else if (enable !== 1'b0) {state} <= ({state} === data) ? {state} : 1'bx;",
        "  end",
    ]
    return lines


def model(cell):
    lines = header(cell)
    if cell.ff:
        lines += flop(cell)
    elif cell.latch:
        group = cell.latch
        lines += latch(cell, expression(group["enable"], cell), expression(group["data_in"], cell), group)
    elif cell.clock_gate:
        if cell.clock_gate != "latch_posedge_precontrol" or not {"CLK", "ENA"} <= set(cell.pins):
            raise ValueError(f"{cell.name}: clock gate {cell.clock_gate} is not modelled")
        data = "ENA | SE" if "SE" in cell.pins else "ENA"
        lines += latch(cell, "~CLK", data, {"state": "IQ"})
    elif liberty.SEQUENTIAL_NAMES.match(cell.name):
        raise ValueError(f"{cell.name}: sequential cell without ff, latch or clock gate")
    for pin in cell.pins.values():
        if pin.direction != "output":
            continue
        if not pin.function:
            raise ValueError(f"{cell.name}: output {pin.name} has no function")
        lines.append(f"  assign {pin.name} = {expression(pin.function, cell)};")
    lines.append("endmodule")
    return "\n".join(lines)


def physical_models():
    texts = []
    for base in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
        for flavour in ("L", "SL", "R"):
            texts.append(f"module {base}_ASAP7_75t_{flavour} ();\nendmodule")
    return texts


def write(cells, path, source_names=()):
    texts = [
        "// Generated by scripts/cell_models.py from the Liberty files below.",
        "// Do not edit; run the generator again instead.",
    ]
    texts += [f"//   {name}" for name in source_names]
    texts.append("")
    for name in sorted(cells):
        cell = cells[name]
        if cell.macro:
            continue
        texts.append(model(cell))
        texts.append("")
    texts += physical_models()
    pathlib.Path(path).write_text("\n".join(texts) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="*", help="Liberty files (default: the platform's SS corner)")
    args = parser.parse_args()
    paths = args.liberty or liberty.default_paths()
    cells = liberty.read(paths)
    write(cells, args.output, [pathlib.Path(path).name for path in paths])
    print(f"{len(cells)} cells from {len(paths)} Liberty files written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
