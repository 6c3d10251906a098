# ==========================================================================
# netlist.py
# Flat structural Verilog netlist reader and its graph
# ==========================================================================

import re

import liberty

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}:;,.\#=])
  | (?P<bad>.)
""", re.S | re.X)

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.port_bits = {}
        self.buses = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.cells = {}

    def net_driver(self, net):
        return self.driver.get(net)

    def register_name(self, instance_name):
        """Instance name without the synthesis suffix ($_DFF_P_ and the like)."""
        return instance_name.split("$", 1)[0].lstrip("\\")


def _constant_bits(text):
    match = re.match(r"(\d*)\s*'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [f"1'b{int(text) & 1}"]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": None}[base]
    if per_digit is None:
        value = int(digits)
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += [f"1'b{'x' if digit == 'x' else 'z'}"] * per_digit
        else:
            value = int(digit, 16)
            bits += [f"1'b{(value >> bit) & 1}" for bit in range(per_digit - 1, -1, -1)]
    fill = bits[0] if bits and bits[0] in ("1'bx", "1'bz") else "1'b0"
    bits = [fill] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


def is_constant(net):
    return net.startswith("1'b")


class _Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "bad":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            value = match.group(kind)
            if kind == "escaped":
                if not SIMPLE.match(value):
                    value = "\\" + value
                kind = "name"
            self.tokens.append((kind, value, match.start()))
        self.position = 0

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", None, len(self.text))
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value is not None and token[1] != value):
            wanted = value or kind
            self.fail(token[2], f"expected {wanted}, found {token[1]!r}")
        self.position += 1
        return token


def read(path, cells):
    """Parse a flat netlist of one module against the Liberty cells."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    parser = _Parser(text, path)
    netlist = Netlist()
    netlist.cells = cells
    take, peek = parser.take, parser.peek

    def bus_range():
        take("symbol", "[")
        first = int(take("number")[1])
        take("symbol", ":")
        last = int(take("number")[1])
        take("symbol", "]")
        return first, last

    def bits_of(name, first, last):
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def expression():
        token = peek()
        if token[0] == "symbol" and token[1] == "{":
            take()
            bits = expression()
            while peek()[1] == ",":
                take()
                bits += expression()
            take("symbol", "}")
            return bits
        if token[0] == "number":
            take()
            return _constant_bits(token[1])
        name = take("name")[1]
        if peek()[1] == "[":
            take()
            first = int(take("number")[1])
            if peek()[1] == ":":
                take()
                last = int(take("number")[1])
                take("symbol", "]")
                return bits_of(name, first, last)
            take("symbol", "]")
            return [f"{name}[{first}]"]
        if name in netlist.buses:
            return bits_of(name, *netlist.buses[name])
        return [name]

    def drive(net, source, offset):
        if is_constant(net):
            parser.fail(offset, f"constant {net} is driven")
        if net in netlist.driver:
            parser.fail(offset, f"net {net} has two drivers")
        netlist.driver[net] = source

    def load(net, sink):
        netlist.loads.setdefault(net, []).append(sink)

    take("name", "module")
    netlist.module = take("name")[1]
    take("symbol", "(")
    port_order = []
    while peek()[1] != ")":
        port_order.append(take("name")[1])
        if peek()[1] == ",":
            take()
    take("symbol", ")")
    take("symbol", ";")

    pending = []
    assign_count = 0
    while True:
        token = peek()
        if token[0] != "name":
            parser.fail(token[2], f"unexpected {token[1]!r}")
        keyword = token[1]
        if keyword == "endmodule":
            take()
            break
        if keyword in ("input", "output", "inout", "wire"):
            take()
            span = bus_range() if peek()[1] == "[" else None
            while True:
                name = take("name")[1]
                if span:
                    netlist.buses[name] = span
                if keyword != "wire":
                    if keyword == "inout":
                        parser.fail(token[2], f"inout port {name} is not supported")
                    bits = bits_of(name, *span) if span else [name]
                    netlist.ports[name] = keyword
                    for bit in bits:
                        netlist.port_bits[bit] = keyword
                if peek()[1] == ",":
                    take()
                    continue
                break
            take("symbol", ";")
            continue
        if keyword == "assign":
            take()
            offset = peek()[2]
            target = expression()
            take("symbol", "=")
            source = expression()
            take("symbol", ";")
            if len(target) != len(source):
                parser.fail(offset, "assign of unequal widths")
            for lhs, rhs in zip(target, source):
                assign_count += 1
                instance = Instance(f"assign#{assign_count}", None)
                instance.pins = {"A": rhs, "Y": lhs}
                netlist.instances[instance.name] = instance
                pending.append((instance, offset))
            continue

        # cell instance with named connections
        offset = token[2]
        cell_name = take("name")[1]
        if peek()[1] == "#":
            parser.fail(offset, f"parameters on {cell_name} are not supported")
        instance_name = take("name")[1]
        cell = cells.get(cell_name)
        physical = liberty.PHYSICAL_CELLS.match(cell_name)
        if cell is None and not physical:
            parser.fail(offset, f"unknown cell {cell_name}")
        instance = Instance(instance_name, cell_name)
        take("symbol", "(")
        while peek()[1] != ")":
            take("symbol", ".")
            pin = take("name")[1]
            take("symbol", "(")
            bits = [] if peek()[1] == ")" else expression()
            take("symbol", ")")
            if peek()[1] == ",":
                take()
            if physical:
                if bits:
                    parser.fail(offset, f"{cell_name} {instance_name} has a signal on {pin}")
                continue
            if pin in cell.buses:
                names = cell.bus_bits(pin)
                if bits and len(bits) != len(names):
                    parser.fail(offset, f"{instance_name}.{pin} has {len(bits)} bits, the cell {len(names)}")
            elif pin in cell.pins:
                names = [pin]
                if len(bits) > 1:
                    parser.fail(offset, f"{instance_name}.{pin} has {len(bits)} bits")
            else:
                parser.fail(offset, f"cell {cell_name} has no pin {pin}")
            for name, net in zip(names, bits):
                instance.pins[name] = net
        take("symbol", ")")
        take("symbol", ";")
        if instance_name in netlist.instances:
            parser.fail(offset, f"instance {instance_name} appears twice")
        netlist.instances[instance_name] = instance
        if not physical:
            pending.append((instance, offset))

    if peek()[0] != "end":
        parser.fail(peek()[2], "a second module; only flat netlists are read")
    missing = [name for name in port_order if name not in netlist.ports]
    if missing:
        raise NetlistError(f"{path}: ports without a direction: {' '.join(missing[:5])}")

    for bit, direction in netlist.port_bits.items():
        if direction == "input":
            netlist.driver[bit] = (None, bit)
        else:
            load(bit, (None, bit))
    for instance, offset in pending:
        if instance.cell is None:
            drive(instance.pins["Y"], (instance.name, "Y"), offset)
            load(instance.pins["A"], (instance.name, "A"))
            continue
        pins = cells[instance.cell].pins
        for pin, net in instance.pins.items():
            direction = pins[pin].direction
            if direction == "output":
                drive(net, (instance.name, pin), offset)
            elif direction == "input":
                load(net, (instance.name, pin))
            else:
                parser.fail(offset, f"{instance.name}.{pin} has direction {direction}")
    return netlist


def input_pins(netlist, instance):
    if instance.cell is None:
        return ["A"]
    pins = netlist.cells[instance.cell].pins
    return [pin for pin in instance.pins if pins[pin].direction == "input"]


def is_sequential(netlist, instance):
    cell = netlist.cells.get(instance.cell) if instance.cell is not None else None
    return cell is not None and cell.sequential


def fanin_sources(netlist, nets):
    """Sequential instances, input ports and constants that reach the nets
    through combinational cells alone, with the combinational instances."""
    sources = set()
    ports = set()
    logic = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if is_constant(net):
            continue
        source = netlist.driver.get(net)
        if source is None:
            ports.add(f"undriven {net}")
            continue
        name, pin = source
        if name is None:
            ports.add(pin)
            continue
        instance = netlist.instances[name]
        if is_sequential(netlist, instance):
            sources.add(name)
            continue
        if name in logic:
            continue
        logic.add(name)
        for input_pin in input_pins(netlist, instance):
            stack.append(instance.pins[input_pin])
    return sources, ports, logic


def fanout_sinks(netlist, nets):
    """Sequential input pins and output ports that the nets reach through
    combinational cells alone."""
    sinks = set()
    seen = set()
    visited = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, ()):
            if name is None:
                sinks.add((None, pin))
                continue
            instance = netlist.instances[name]
            if is_sequential(netlist, instance):
                sinks.add((name, pin))
                continue
            if name in visited:
                continue
            visited.add(name)
            cell = netlist.cells.get(instance.cell)
            for output, out_net in instance.pins.items():
                if instance.cell is None:
                    if output == "Y":
                        stack.append(out_net)
                elif cell.pins[output].direction == "output":
                    stack.append(out_net)
    return sinks
