#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py : power by unit, register, clock level and SRAM
# ----------------------------------------------------------------------------
"""Break the typical-corner power of a sign-off run down by unit, register
group, clock network level and SRAM macro."""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^sg13g2_s?df")
GATE_CELL = re.compile(r"lgcp")
BUFFER_CELL = re.compile(r"buf|inv")
MACRO_CELL = re.compile(r"^RM_IHPSG13_")
PHYSICAL_CELL = re.compile(r"fill|decap")
GENERATE_SCOPE = re.compile(r"^(g_|gen)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z]*DFF[A-Z0-9_]*$")
INDEX = re.compile(r"\[\d+\]")
CLOCK_PORTS = ("core_clk", "pclk")
MACRO_CLOCK_PINS = ("A_CLK", "B_CLK")

# Rows of cells whose names carry no unit, by name
LAYOUT_ROWS = (
    ("clock tree", re.compile(r"^(clkbuf_|clkload|cts)")),
    ("hold buffers", re.compile(r"^(eco_)?hold\d")),
    ("repair buffers", re.compile(r"^(rebuffer|fanout|load_slew|split|wire)\d")),
    ("repair remapped gates", re.compile(r"^remap\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("spare cells", re.compile(r"^spare_")),
    ("fill and antenna", re.compile(r"^(FILLER|ANTENNA|TAP|PHY_|decap|fill)")),
    ("top level logic", re.compile(r"^_\d+_$")),
)
TIE_CELL = re.compile(r"^sg13g2_tie")


class InputError(Exception):
    pass


def where(path, text, position):
    line = text.count("\n", 0, position) + 1
    return f"{path}:{line}"


# ============================================================================
# Instance power
# ============================================================================
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
Row = collections.namedtuple("Row", "name cell internal switching leakage total")


def read_instances(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}:1: header is {header}, expected {HEADER}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise InputError(f"{path}:{number}: expected 6 fields and a line end: {line.strip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power is not a number: {line.strip()!r}") from None
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: a power is not finite: {line.strip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-18:
                raise InputError(f"{path}:{number}: total is not the sum of its parts: {line.strip()!r}")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = Row(fields[0], fields[1], *values)
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


# ============================================================================
# Activity
# ============================================================================
ACTIVITY = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    depth = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            text = line.strip()
            if depth is not None:
                # One loop closes the file, and applies the table to pins and ports.
                if depth == 0 and text:
                    raise InputError(f"{path}:{number}: text after the applying loop: {text!r}")
                depth += text.count("{") - text.count("}")
                if depth < 0:
                    raise InputError(f"{path}:{number}: unbalanced braces: {text!r}")
                continue
            if not text or text.startswith("#"):
                continue
            if text.startswith("foreach "):
                depth = text.count("{") - text.count("}")
                continue
            match = ACTIVITY.fullmatch(text)
            if not match:
                raise InputError(f"{path}:{number}: cannot read {text!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: activity is not a number: {text!r}") from None
            if rate < 0 or not 0 <= probability <= 1:
                raise InputError(f"{path}:{number}: activity out of range: {text!r}")
            if name in activity:
                raise InputError(f"{path}:{number}: {name} is set twice")
            activity[name] = (rate, probability)
    if depth not in (None, 0):
        raise InputError(f"{path}: the applying loop is not closed")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# ============================================================================
# Liberty
# ============================================================================
LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|(?:[^\s(){}:;,"\\\[]|\[[^\]]*\])+|[(){}:;,]',
                           re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = Path(path).read_text()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{where(path, text, position)}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token.strip('"') if token.startswith('"') else token, position))
        position = match.end()

    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise InputError(f"{path}: ends inside a group")
        token, at = tokens[index]
        if expected is not None and token != expected:
            raise InputError(f"{where(path, text, at)}: expected {expected!r}, found {token!r}")
        index += 1
        return token

    def body(group):
        nonlocal index
        while index < len(tokens) and tokens[index][0] != "}":
            name = take()
            if tokens[index][0] == ":":
                take(":")
                group.attributes[name] = take()
                if index < len(tokens) and tokens[index][0] == ";":
                    take(";")
                continue
            take("(")
            arguments = []
            while tokens[index][0] != ")":
                arguments.append(take())
                if tokens[index][0] == ",":
                    take(",")
            take(")")
            if index < len(tokens) and tokens[index][0] == "{":
                take("{")
                child = Group(name, arguments)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, arguments)
                if index < len(tokens) and tokens[index][0] == ";":
                    take(";")

    root = Group("", [])
    name = take()
    take("(")
    arguments = [take()]
    take(")")
    take("{")
    library = Group(name, arguments)
    body(library)
    take("}")
    root.groups.append(library)
    return library


def bit_names(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]


def cell_pins(cell):
    """Pin bit name to (direction, is clock, internal power groups)."""
    pins = {}

    def add(group, direction, clock):
        direction = group.attributes.get("direction", direction)
        clock = group.attributes.get("clock", clock) == "true"
        powers = group.find("internal_power")
        for bit in bit_names(group.arguments[0]):
            old = pins.get(bit)
            pins[bit] = (direction or (old and old[0]), clock or bool(old and old[1]),
                         (old[2] if old else []) + powers)

    for group in cell.find("pin"):
        add(group, None, "false")
    for bus in cell.find("bus"):
        for group in bus.find("pin"):
            add(group, bus.attributes.get("direction"), bus.attributes.get("clock", "false"))
    return pins


def liberty_cells(paths):
    cells = {}
    for path in paths:
        for cell in read_liberty(path).find("cell"):
            cells[cell.arguments[0]] = cell_pins(cell)
    return cells


# ============================================================================
# Netlist
# ============================================================================
VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+"
                           r"|[()\[\]{},;.:=#]", re.S)
DECLARATIONS = ("input", "output", "inout", "wire")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.buses = {}
        self.instances = {}


def read_netlist(path):
    text = Path(path).read_text()
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{where(path, text, position)}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("//") or token.startswith("/*")):
            tokens.append((token, position))
        position = match.end()
    tokens.append(("", len(text)))

    netlist = Netlist()
    index = 0

    def fail(message):
        raise InputError(f"{where(path, text, tokens[index][1])}: {message}")

    def take(expected=None):
        nonlocal index
        token = tokens[index][0]
        if token == "":
            fail("the file ends inside the module")
        if expected is not None and token != expected:
            fail(f"expected {expected!r}, found {token!r}")
        index += 1
        return token

    def identifier():
        token = take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
            fail(f"expected a name, found {token!r}")
        return token

    def number():
        token = take()
        if not token.isdigit():
            fail(f"expected a number, found {token!r}")
        return int(token)

    def expression():
        token = tokens[index][0]
        if token == "{":
            take("{")
            bits = expression()
            while tokens[index][0] == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        if re.fullmatch(r"\d+'.*", token):
            take()
            return [None] * int(token.split("'")[0])
        name = identifier()
        if tokens[index][0] == "[":
            take("[")
            bit = number()
            take("]")
            return [f"{name}[{bit}]"]
        if name in netlist.buses:
            high, low = netlist.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    take("module")
    top = identifier()
    take("(")
    while tokens[index][0] != ")":
        identifier()
        if tokens[index][0] == ",":
            take(",")
    take(")")
    take(";")
    while tokens[index][0] != "endmodule":
        keyword = tokens[index][0]
        if keyword in DECLARATIONS:
            take()
            bus = None
            if tokens[index][0] == "[":
                take("[")
                high = number()
                take(":")
                bus = (high, number())
                take("]")
            while True:
                name = identifier()
                if bus:
                    netlist.buses[name] = bus
                if keyword != "wire":
                    netlist.ports[name] = keyword
                if tokens[index][0] != ",":
                    break
                take(",")
            take(";")
            continue
        if keyword in ("assign", "module", ""):
            fail(f"'{keyword or 'end of file'}' is not handled in a flat netlist")
        cell = identifier()
        name = identifier()
        if name in netlist.instances:
            fail(f"instance {name} appears twice")
        pins = {}
        take("(")
        while tokens[index][0] != ")":
            take(".")
            pin = identifier()
            take("(")
            pins[pin] = expression() if tokens[index][0] != ")" else []
            take(")")
            if tokens[index][0] == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances[name] = (cell, pins)
    take("endmodule")
    if tokens[index][0] != "":
        fail("text after the module; a flat netlist has one module")
    netlist.top = top
    return netlist


def connect(netlist, cells):
    """Pin bits of every instance, the driver of every net and its loads."""
    drivers = {}
    loads = collections.defaultdict(list)
    connections = {}
    for name, direction in netlist.ports.items():
        if name in netlist.buses:
            high, low = netlist.buses[name]
            bits = bit_names(f"{name}[{high}:{low}]")
        else:
            bits = [name]
        for bit in bits:
            if direction == "input":
                drivers[bit] = ("port", bit)
            else:
                loads[bit].append(("port", bit))
    for name, (cell, pins) in netlist.instances.items():
        library = cells.get(cell)
        if library is None:
            raise InputError(f"cell {cell} of {name} is in no Liberty file read")
        bits = {}
        for pin, nets in pins.items():
            names = [pin] if len(nets) == 1 and pin in library else bit_names(f"{pin}[{len(nets) - 1}:0]")
            for bit, net in zip(names, nets):
                if bit not in library:
                    raise InputError(f"{name} ({cell}) has no pin {bit}")
                bits[bit] = net
                if net is None:
                    continue
                if library[bit][0] == "output":
                    if net in drivers:
                        raise InputError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                    drivers[net] = (name, bit)
                else:
                    loads[net].append((name, bit))
        connections[name] = bits
    return connections, drivers, loads


# ============================================================================
# Units
# ============================================================================
def unit_of(name, cell):
    segments = name.split(".")
    if len(segments) > 1:
        modules = 0
        for depth, segment in enumerate(segments[:-1], start=1):
            if not GENERATE_SCOPE.match(segment):
                modules += 1
                unit = ".".join(segments[:depth])
                if modules == 2:
                    break
        # Instances of one generate loop share a row.
        if modules:
            return INDEX.sub("[*]", unit), True
    for row, pattern in LAYOUT_ROWS:
        if pattern.match(name):
            return row, False
    if PHYSICAL_CELL.search(cell) or "antenna" in cell:
        return "fill and antenna", False
    if TIE_CELL.match(cell):
        return "tie", False
    return "other top level cells", False


def unit_table(rows):
    power = collections.Counter()
    cells = collections.Counter()
    flops = collections.Counter()
    kind = {}
    for row in rows.values():
        unit, named = unit_of(row.name, row.cell)
        power[unit] += row.total
        cells[unit] += 1
        flops[unit] += bool(FLOP.match(row.cell))
        kind[unit] = named
    order = sorted(power, key=lambda unit: (not kind[unit], -power[unit]))
    return [(unit, cells[unit], flops[unit], power[unit], kind[unit]) for unit in order]


# ============================================================================
# Clock network
# ============================================================================
class ClockWalk:
    def __init__(self, netlist, connections, drivers, loads):
        self.netlist = netlist
        self.connections = connections
        self.drivers = drivers
        self.loads = loads
        self.memory = {}

    def cell(self, name):
        return self.netlist.instances[name][0]

    def source(self, net):
        """Root port and nearest gate behind a clock net, through buffers and gates."""
        path = []
        while net not in self.memory:
            if any(step == net for step, _ in path):
                raise InputError(f"the clock net {net} drives itself through buffers")
            driver = self.drivers.get(net)
            if net is None or driver is None:
                root, gate = "undriven", None
                break
            name, pin = driver
            if name == "port":
                root, gate = (pin if pin in CLOCK_PORTS else f"port {pin}"), None
                break
            cell = self.cell(name)
            if GATE_CELL.search(cell) and pin == "GCLK":
                path.append((net, name))
                net = self.connections[name].get("CLK")
            elif BUFFER_CELL.search(cell):
                path.append((net, None))
                net = self.connections[name].get("A")
            else:
                root = "tied" if TIE_CELL.match(cell) else f"driven by {cell}"
                gate = None
                break
        else:
            root, gate = self.memory[net]
        for step, driving_gate in reversed(path):
            gate = driving_gate or gate
            self.memory[step] = (root, gate)
        return root, gate

    def forward(self, port):
        """Cells of the tree of one clock port, by level, and its clock pin loads."""
        levels = {}
        pins = collections.Counter()
        others = []
        queue = [(port, False)]
        seen = {port}
        while queue:
            net, gated = queue.pop()
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    others.append(f"port {pin}")
                    continue
                cell = self.cell(name)
                output = None
                if GATE_CELL.search(cell) and pin == "CLK":
                    levels[name] = "gate"
                    output, behind = self.connections[name].get("GCLK"), True
                elif BUFFER_CELL.search(cell):
                    levels.setdefault(name, "gate outputs" if gated else "root and trunk")
                    bits = self.connections[name]
                    output = bits.get("X", bits.get("Y"))
                    behind = gated
                elif FLOP.match(cell) and pin == "CLK":
                    pins["gated flop clock pins" if gated else "free flop clock pins"] += 1
                    self.mark_leaf(levels, net)
                elif MACRO_CELL.match(cell) and pin in MACRO_CLOCK_PINS:
                    pins["gated macro clock pins" if gated else "free macro clock pins"] += 1
                    self.mark_leaf(levels, net)
                else:
                    others.append(f"{name}.{pin} ({cell})")
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, behind))
        return levels, pins, others

    def mark_leaf(self, levels, net):
        driver = self.drivers.get(net)
        if driver and driver[0] != "port" and levels.get(driver[0]) == "root and trunk":
            levels[driver[0]] = "leaves"


CLOCK_LEVELS = ("root and trunk", "leaves", "gate", "gate outputs")


# ============================================================================
# Register groups
# ============================================================================
def group_of(name):
    if name.startswith("spare_"):
        return re.sub(r"^spare_\d+_", "spare_*_", name)
    return INDEX.sub("", REGISTER_SUFFIX.sub("", name))


def gate_label(gates):
    if not gates:
        return "-"
    if len(gates) == 1:
        return next(iter(gates))
    patterns = collections.Counter(INDEX.sub("[*]", gate) for gate in gates)
    return ", ".join(f"{pattern} ({count})" for pattern, count in sorted(patterns.items()))


def net_activity(activity, net, driver, loads):
    for key in [net] + [f"{name}.{pin}" for name, pin in [driver] + loads if name != "port"]:
        if key in activity:
            return activity[key]
    return None


def register_table(rows, connections, drivers, loads, activity, walk, periods):
    groups = collections.OrderedDict()
    unconnected = []
    for row in rows.values():
        if not FLOP.match(row.cell):
            continue
        bits = connections.get(row.name)
        if bits is None:
            raise InputError(f"flip-flop {row.name} is not in the netlist")
        root, gate = walk.source(bits.get("CLK"))
        group = groups.setdefault(group_of(row.name), {
            "flops": 0, "power": 0.0, "toggles": [], "states": collections.Counter(),
            "gates": set(), "clocks": collections.Counter()})
        group["flops"] += 1
        group["power"] += row.total
        group["clocks"][root] += 1
        if root in CLOCK_PORTS:
            group["states"]["gated" if gate else "free"] += 1
        if gate:
            group["gates"].add(gate)
        net = bits.get("Q")
        if net is None:
            unconnected.append(row.name)
            continue
        found = net_activity(activity, net, drivers.get(net, (row.name, "Q")), loads.get(net, []))
        if found is None:
            raise InputError(f"no activity for the net {net} on {row.name}.Q")
        group["toggles"].append(found[0] * periods.get(root, periods["core_clk"]) * 1e-9)
    table = []
    for name, group in groups.items():
        states = group["states"]
        if not states:
            gated = "tied"
        elif set(states) == {"gated"}:
            gated = "yes"
        elif set(states) == {"free"}:
            gated = "no"
        else:
            gated = "mixed"
        clock = "/".join(sorted(group["clocks"]))
        toggles = sum(group["toggles"]) / len(group["toggles"]) if group["toggles"] else None
        table.append({"group": name, "clock": clock, "flops": group["flops"], "power": group["power"],
                      "toggles": toggles, "gated": gated, "gate": gate_label(group["gates"])})
    table.sort(key=lambda entry: -entry["power"])
    return table, unconnected


# ============================================================================
# SRAM macros
# ============================================================================
def condition_probability(condition, probability):
    """Probability of a Liberty condition, taking its pins as independent."""
    tokens = re.findall(r"\w+|[!&|()*+]", condition)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def primary():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = either()
            if peek() != ")":
                raise InputError(f"cannot read the condition {condition!r}")
            position += 1
            return value
        if token is None or not re.fullmatch(r"\w+", token):
            raise InputError(f"cannot read the condition {condition!r}")
        return probability(token)

    def both():
        nonlocal position
        value = primary()
        while peek() in ("&", "*"):
            position += 1
            value *= primary()
        return value

    def either():
        nonlocal position
        value = both()
        while peek() in ("|", "+"):
            position += 1
            other = both()
            value = value + other - value * other
        return value

    value = either()
    if position != len(tokens):
        raise InputError(f"cannot read the condition {condition!r}")
    return value


def scalar(group, kind):
    found = group.find(kind)
    if len(found) != 1:
        raise InputError(f"internal_power has {len(found)} {kind} tables")
    values = found[0].attributes.get("values")
    if not values or len(values) != 1 or "," in values[0]:
        raise InputError(f"{kind} is not a single value: {values}")
    return float(values[0])


def pin_group(bit):
    match = re.match(r"[AB]_(DIN|BM|ADDR)\[", bit)
    return match.group(1) if match else "others"


def sram_table(rows, connections, activity, cells):
    macros = [row for row in rows.values() if MACRO_CELL.match(row.cell)]
    table = []
    for row in sorted(macros, key=lambda row: row.name):
        pins = cells[row.cell]

        def probability(pin):
            key = f"{row.name}.{pin}"
            if key not in activity:
                raise InputError(f"no activity for {key}")
            return activity[key][1]

        power = collections.Counter()
        for bit, (direction, clock, groups) in pins.items():
            if direction != "input" or clock or connections[row.name].get(bit) is None:
                continue
            key = f"{row.name}.{bit}"
            if key not in activity:
                raise InputError(f"no activity for {key}")
            energy = 0.0
            for group in groups:
                condition = group.attributes.get("when")
                weight = condition_probability(condition, probability) if condition else 1.0
                energy += weight * (scalar(group, "rise_power") + scalar(group, "fall_power")) / 2
            # Liberty energy is in pJ a transition
            power[pin_group(bit)] += activity[key][0] * energy * 1e-12
        ports = [port for port in "AB" if f"{port}_MEN" in pins]
        entry = {"instance": row.name, "macro": row.cell, "power": row.total, "pins": dict(power), "ports": {}}
        for port in ports:
            entry["ports"][port] = {signal: probability(f"{port}_{signal}") for signal in ("MEN", "WEN", "REN")}
        table.append(entry)
    return table


# ============================================================================
# Output
# ============================================================================
def print_table(title, note, columns, lines, formats):
    texts = [None if line is None else [format_cell(value, spec) for value, spec in zip(line, formats)]
             for line in lines]
    widths = [max([len(column)] + [len(text[index]) for text in texts if text is not None])
              for index, column in enumerate(columns)]

    def join(values):
        return "  ".join(value.ljust(width) if spec == "s" else value.rjust(width)
                         for value, width, spec in zip(values, widths, formats)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    print(title)
    print("-" * len(title))
    if note:
        print(note)
    print(rule)
    print(join(columns))
    print(rule)
    for text in texts:
        print(rule.replace("=", "-") if text is None else join(text))
    print(rule)
    print()


def format_cell(value, spec):
    if value is None or value == "":
        return "-" if spec != "s" else ""
    if spec == "s":
        return str(value)
    return format(value, spec)


def write_csv(folder, name, columns, lines):
    if folder is None:
        return
    with open(Path(folder) / name, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(columns)
        for line in lines:
            if line is not None:
                writer.writerow(["" if value is None else value for value in line])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--period-ns", type=float, default=8.6956, help="core_clk period")
    parser.add_argument("--pclk-period-ns", type=float, default=25.0, help="pclk period")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--tolerance-pct", type=float, default=0.1, help="allowed gap to the run's total")
    parser.add_argument("--csv", metavar="OUTDIR", help="also write one CSV a table into OUTDIR")
    options = parser.parse_args()

    run = Path(options.run)
    try:
        return breakdown(run, options)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"POWER BREAKDOWN FAIL {error}")
        return 1


def breakdown(run, options):
    if options.csv:
        Path(options.csv).mkdir(parents=True, exist_ok=True)
    periods = {"core_clk": options.period_ns, "pclk": options.pclk_period_ns}

    # Inputs
    rows = read_instances(run / "power/instances.tsv")
    figures = json.loads((run / "report.json").read_text()).get("figures", {})
    reported = {}
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{run / 'report.json'} gives no figure {key}")
        reported[key] = float(figures[key])

    # The table must hold the whole run before anything is split.
    total_mw = sum(row.total for row in rows.values()) * 1e3
    gap_pct = 100.0 * (total_mw - reported["power_mw"]) / reported["power_mw"]
    if abs(gap_pct) > options.tolerance_pct:
        print(f"POWER BREAKDOWN FAIL the {len(rows)} instances of instances.tsv add up to {total_mw:.4f} mW "
              f"and report.json gives {reported['power_mw']:.4f} mW ({gap_pct:+.4f} %, limit "
              f"{options.tolerance_pct} %)")
        return 1

    activity = read_activity(run / "activity/activity.tcl")
    netlist = read_netlist(run / "layout/final.v")
    used = {cell for cell, _ in netlist.instances.values()}
    liberty = [Path(options.pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    liberty += [Path(options.pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / f"{cell}_typ_1p20V_25C.lib"
                for cell in sorted(used) if MACRO_CELL.match(cell)]
    cells = liberty_cells(liberty)
    connections, drivers, loads = connect(netlist, cells)

    # Netlist and power table agree
    for name, (cell, _) in netlist.instances.items():
        if name not in rows:
            raise InputError(f"{name} of the netlist has no power row")
        if rows[name].cell != cell:
            raise InputError(f"{name} is {cell} in the netlist and {rows[name].cell} in the power table")
    for row in rows.values():
        if row.name not in netlist.instances and not PHYSICAL_CELL.search(row.cell):
            raise InputError(f"{row.name} ({row.cell}) has power but is not in the netlist")

    print(f"Run {run}, typical corner, core_clk {options.period_ns} ns, pclk {options.pclk_period_ns} ns")
    print(f"{len(rows)} instances, {len(netlist.instances)} in the netlist, {len(activity)} activity entries")
    print()

    # (a) Units
    units = unit_table(rows)
    lines = []
    named = True
    for unit, count, flops, power, is_unit in units:
        if named and not is_unit:
            lines.append(None)
            named = False
        lines.append((unit, count, flops, power * 1e3, 100.0 * power * 1e3 / total_mw))
    lines.append(None)
    lines.append(("total of instances.tsv", len(rows), sum(line[2] for line in units), total_mw, 100.0))
    lines.append(("report.json power_mw", None, None, reported["power_mw"], None))
    columns = ("unit", "cells", "flip-flops", "power mW", "share %")
    formats = ("s", "d", "d", ".3f", ".2f")
    print_table("(a) Power by unit", f"The total differs from report.json by {gap_pct:+.4f} %.",
                columns, lines, formats)
    write_csv(options.csv, "units.csv", columns, lines)

    # (b) Register groups
    walk = ClockWalk(netlist, connections, drivers, loads)
    groups, unconnected = register_table(rows, connections, drivers, loads, activity, walk, periods)
    lines = [(entry["group"], entry["clock"], entry["flops"], entry["power"] * 1e3,
              100.0 * entry["power"] * 1e3 / total_mw, entry["toggles"], entry["gated"], entry["gate"])
             for entry in groups]
    columns = ("register group", "clock", "flops", "power mW", "share %", "Q toggles/cycle", "gated", "gate")
    formats = ("s", "s", "d", ".3f", ".2f", ".4f", "s", "s")
    note = (f"{len(groups)} groups. Q toggles a cycle of the group's own clock, from the activity of the "
            f"net on Q.")
    if unconnected:
        note += (f"\n{len(unconnected)} flops have no net on Q (such as {unconnected[0]}) and are left "
                 f"out of the mean.")
    print_table("(b) Power by register group", note, columns, lines, formats)
    write_csv(options.csv, "register_groups.csv", columns, lines)

    summary = collections.OrderedDict((state, [0, 0, 0.0]) for state in ("yes", "mixed", "no", "tied"))
    for entry in groups:
        summary[entry["gated"]][0] += 1
        summary[entry["gated"]][1] += entry["flops"]
        summary[entry["gated"]][2] += entry["power"] * 1e3
    flop_power = sum(entry["power"] for entry in groups) * 1e3
    lines = [(state, count, flops, power, 100.0 * power / total_mw)
             for state, (count, flops, power) in summary.items() if count]
    lines.append(None)
    lines.append(("all flip-flops", len(groups), sum(entry["flops"] for entry in groups), flop_power,
                  100.0 * flop_power / total_mw))
    lines.append(("report.json sequential_power_mw", None, None, reported["sequential_power_mw"], None))
    columns = ("gated", "groups", "flops", "power mW", "share %")
    formats = ("s", "d", "d", ".3f", ".2f")
    print_table("(b) Register groups by gated state", None, columns, lines, formats)
    write_csv(options.csv, "register_gating.csv", columns, lines)

    # (c) Clock network
    lines = []
    extra = []
    clock_power = 0.0
    reached = set()
    for port in CLOCK_PORTS:
        if port not in netlist.ports:
            raise InputError(f"the netlist has no port {port}")
        levels, pins, others = walk.forward(port)
        reached |= set(levels)
        for level in CLOCK_LEVELS:
            members = [name for name, found in levels.items() if found == level]
            power = sum(rows[name].total for name in members) * 1e3
            clock_power += power
            lines.append((port, level, len(members), power, 100.0 * power / total_mw))
        for kind in ("free flop clock pins", "gated flop clock pins", "free macro clock pins",
                     "gated macro clock pins"):
            extra.append((port, kind, pins[kind]))
        if others:
            extra.append((port, f"other loads, such as {others[0]}", len(others)))
        lines.append(None)
    in_tree_row = sum(unit_of(name, rows[name].cell)[0] == "clock tree" for name in reached)
    lines.append(("both", "clock network", len(reached), clock_power, 100.0 * clock_power / total_mw))
    lines.append(("", "report.json clock_power_mw", None, reported["clock_power_mw"], None))
    columns = ("clock", "level", "cells", "power mW", "share %")
    formats = ("s", "s", "d", ".3f", ".2f")
    print_table("(c) Clock network by level",
                "Cell power only. The clock pins of the flip-flops are counted with the flops in (b).\n"
                f"Of the {len(reached)} cells reached from the clock ports, {in_tree_row} stand in the clock "
                f"tree row of (a) and {len(reached) - in_tree_row} in their units.",
                columns, lines, formats)
    write_csv(options.csv, "clock_levels.csv", columns, lines)
    columns = ("clock", "load", "pins")
    print_table("(c) Clock pins", None, columns, extra, ("s", "s", "d"))
    write_csv(options.csv, "clock_pins.csv", columns, extra)

    # (d) SRAM macros
    macros = sram_table(rows, connections, activity, cells)
    lines = []
    for entry in macros:
        pins = [entry["pins"].get(group, 0.0) * 1e3 for group in ("DIN", "BM", "ADDR", "others")]
        power = entry["power"] * 1e3
        for number, (port, probabilities) in enumerate(entry["ports"].items()):
            shown = [probabilities["MEN"], probabilities["WEN"], probabilities["REN"]]
            if number == 0:
                share = 100.0 * sum(pins) / power if power > 0 else None
                lines.append((entry["instance"], port, power, *shown, *pins, sum(pins), share))
            else:
                lines.append(("", port, None, *shown, *([None] * 6)))
    macro_power = sum(entry["power"] for entry in macros) * 1e3
    pin_power = [sum(entry["pins"].get(group, 0.0) for entry in macros) * 1e3
                 for group in ("DIN", "BM", "ADDR", "others")]
    lines.append(None)
    lines.append(("all macros", "", macro_power, None, None, None, *pin_power, sum(pin_power),
                  100.0 * sum(pin_power) / macro_power))
    lines.append(("report.json macro_power_mw", "", reported["macro_power_mw"], *([None] * 9)))
    columns = ("instance", "port", "power mW", "MEN p", "WEN p", "REN p", "DIN mW", "BM mW", "ADDR mW",
               "others mW", "pins mW", "pins %")
    formats = ("s", "s", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f", ".1f")
    print_table("(d) SRAM macros",
                "MEN p, the static probability of the enable, is the accesses a cycle. Whether MEN and WEN "
                "are high together\ncannot be had from per-pin data, so WEN p and REN p are given alone. "
                "Pin power is the input internal\npower of the typical Liberty, (rise + fall) / 2 a "
                "transition weighted by its conditions (pins taken as\nindependent), times the pin's "
                "transitions a second. Clock pins are not counted in 'others'.",
                columns, lines, formats)
    write_csv(options.csv, "sram.csv", columns, lines)

    # Kinds against the run's own split
    logic_power = total_mw - clock_power - flop_power - macro_power
    lines = [(kind, power, reported[key], power - reported[key]) for kind, power, key in (
        ("clock network, from (c)", clock_power, "clock_power_mw"),
        ("flip-flops, from (b)", flop_power, "sequential_power_mw"),
        ("SRAM macros, from (d)", macro_power, "macro_power_mw"),
        ("all other cells", logic_power, "combinational_power_mw"),
        ("total, from (a)", total_mw, "power_mw"))]
    columns = ("kind", "power mW", "report.json mW", "difference mW")
    formats = ("s", ".4f", ".4f", "+.4f")
    print_table("Power by kind against report.json", None, columns, lines, formats)
    write_csv(options.csv, "kinds.csv", columns, lines)

    print(f"POWER BREAKDOWN PASS {total_mw:.4f} mW against report.json's {reported['power_mw']:.4f} mW "
          f"({gap_pct:+.4f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
