# ==========================================================================
# liberty.py
# Cell pins, functions and state from Liberty files
# ==========================================================================

import gzip
import os
import pathlib
import re

GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable|type)\s*\(\s*"?([^)"]*)"?\s*(?:,\s*"?([^)"]*)"?)?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|function|state_function|next_state|clocked_on|enable|data_in|'
                       r'clear|preset|clear_preset_var1|clear_preset_var2|bus_type|bit_from|bit_to|'
                       r'clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')

# Cells that the platform's fill and tap steps place; the views hold no
# Liberty for them, and they carry only supply pins
PHYSICAL_CELLS = re.compile(r'^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|SL|R)$')

SEQUENTIAL_NAMES = re.compile(r'^(DFF|SDF|DLL|DHL|ICG)')


class Pin:
    def __init__(self, name, direction, function=None):
        self.name = name
        self.direction = direction
        self.function = function


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.ff = None
        self.latch = None
        self.clock_gate = None
        self.macro = False

    @property
    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    @property
    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]

    @property
    def sequential(self):
        return bool(self.macro or self.ff or self.latch or self.clock_gate
                    or SEQUENTIAL_NAMES.match(self.name))

    def bus_bits(self, name):
        """Bit names of a bus pin, most significant first."""
        first, last = self.buses[name]
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def _open(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read(paths, macro_names=()):
    """Read Liberty files; a cell read once is not replaced by a later file."""
    cells = {}
    for path in paths:
        state = {"cell": None, "current": None, "types": {}}
        stack = []

        def close(state=state, stack=stack):
            kind = stack.pop()
            if kind in ("pin", "bus") and len(stack) == 2 and state["current"] is not None:
                _finish_pin(state["cell"], state["current"], state["types"])
                state["current"] = None
            elif kind in ("ff", "latch", "type", "statetable") and len(stack) <= 2:
                state["current"] = None
            elif kind == "cell":
                state["cell"] = None

        with _open(path) as handle:
            for line in handle:
                opened = line.count("{")
                closed = line.count("}")
                match = GROUP.match(line) if opened else None
                if match:
                    kind, name, second = match.group(1), match.group(2).strip(), match.group(3)
                    cell = state["cell"]
                    if kind == "cell" and len(stack) == 1:
                        cell = Cell(name) if name not in cells else None
                        if cell is not None:
                            cells[name] = cell
                            cell.macro = name in macro_names or name.startswith("fake")
                        state["cell"] = cell
                    elif kind == "type" and len(stack) <= 2:
                        state["current"] = {"kind": "type", "name": name}
                        state["types"][name] = state["current"]
                    elif cell is not None and len(stack) == 2:
                        if kind in ("pin", "bus"):
                            state["current"] = {"kind": kind, "name": name}
                        elif kind in ("ff", "latch"):
                            names = [part.strip() for part in name.split(",")] + [second]
                            state["current"] = {"kind": kind, "state": names[0], "inverse": names[1]}
                            setattr(cell, kind, state["current"])
                    stack.append(kind)
                    opened -= 1
                else:
                    match = ATTRIBUTE.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        current = state["current"]
                        if key == "clock_gating_integrated_cell":
                            if state["cell"] is not None and len(stack) == 2:
                                state["cell"].clock_gate = value
                        elif current is not None and len(stack) in (2, 3) and \
                                (len(stack) == 3 or current["kind"] == "type"):
                            current[key] = value
                for _ in range(opened):
                    stack.append("?")
                for _ in range(closed):
                    if not stack:
                        raise ValueError(f"{path}: unbalanced braces")
                    close()
        if stack:
            raise ValueError(f"{path}: unterminated group")
    return cells


def _finish_pin(cell, record, types):
    if cell is None:
        return
    direction = record.get("direction")
    function = record.get("function") or record.get("state_function")
    if record["kind"] == "pin":
        cell.pins[record["name"]] = Pin(record["name"], direction, function)
        return
    bus_type = types.get(record.get("bus_type"))
    if bus_type is None:
        raise ValueError(f"{cell.name}: bus {record['name']} has no known bus_type")
    first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
    cell.buses[record["name"]] = (first, last)
    step = -1 if first > last else 1
    for bit in range(first, last + step, step):
        name = f"{record['name']}[{bit}]"
        cell.pins[name] = Pin(name, direction)


def default_paths(corner="SS", flavours=("LVT", "SLVT", "RVT"), macros=("fakeram_256x128", "fakeram7_256x32")):
    """Liberty files of the platform for one corner, read at run time."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set")
    folder = pathlib.Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    paths = []
    for flavour in flavours:
        # the multi-bit FAKE views use bundles, which nothing here reads
        found = sorted(path for path in folder.glob(f"asap7sc7p5t_*_{flavour}_{corner}_nldm_*.lib*")
                       if "FAKE" not in path.name)
        if not found:
            raise RuntimeError(f"no {flavour} {corner} Liberty in {folder}")
        paths += found
    for macro in macros:
        path = folder / f"{macro}.lib"
        if not path.exists():
            raise RuntimeError(f"no Liberty for {macro} in {folder}")
        paths.append(path)
    return paths
