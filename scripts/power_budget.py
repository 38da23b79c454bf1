#!/usr/bin/env python3
import argparse
import gzip
import itertools
import json
import math
import os
import re
import sys
import textwrap
from collections import defaultdict

SRAM_MASTER = "fakeram7_64x256"
SRAM_LOCKED_W = 2.5e-3                   # the specification's macro power, added by sign-off to each SRAM
CLOCK_PORTS = ("core_clk", "apb_clk")
CLOCK_MUX = "u_apb_clock_mux.u_clock_ao"
CLOCK_MUX_INPUTS = ("A2", "B2")
CYCLE_RATE = 1e9                         # core_clk edges per second
TOLERANCE_W = 1e-7
LIBERTY_GROUPS = ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}_TT_nldm_220123.lib", "SIMPLE_{vt}_TT_nldm_211120.lib.gz")
VT_NAMES = ("RVT", "LVT", "SLVT")
VT_SUFFIXES = (("_R", "RVT"), ("_L", "LVT"), ("_SL", "SLVT"))
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF)")
PASS_CELLS = re.compile(r"^(BUF|INV|HB)")
BUFFER_CELLS = re.compile(r"^(BUF|HB)")

# One gate and one leaf buffer for each SRAM clock
GATE_CELL = ("SEQ", "RVT", "ICGx4_ASAP7_75t_R")
LEAF_CELL = ("INVBUF", "LVT", "BUFx4_ASAP7_75t_L")
CLOCK_SLEW_PS = 30.0                     # gives the run's own figure for registers whose other pins hold still
WIRE_UM = 40.0                           # the SRAM leaf's reach, from its tap and to its SRAM

HOLD_CLASSES = ("SRAM inputs", "tap ports", "APB ports", "in one unit", "across units", "shift paths",
                "SRAM outputs", "output ports", "other ports")


def fail(message):
    print(f"power_budget FAIL: {message}")
    sys.exit(1)


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


# INSTANCE TABLE

def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}: header is not {' '.join(header)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in instances:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                    "leakage": leakage, "total": total}
    if not instances:
        fail(f"{path}: no instance")
    return instances


# ACTIVITY

ACTIVITY_LINE = re.compile(r'^set "::so::activity\(((?:[^()\\]|\\.)+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    depth = 0
    closed = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            # The file ends with the loop that applies the table, which holds no figure.
            if depth or line.startswith("foreach "):
                closed = True
                depth += line.count("{") - line.count("}")
                if depth < 0:
                    fail(f"{path}:{number}: unbalanced braces")
                continue
            if not line.strip():
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: cannot parse {line[:80]!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: activity of {name} is not a number")
            if rate < 0 or not 0 <= duty <= 1:
                fail(f"{path}:{number}: activity of {name} out of range")
            activity[name] = (rate, duty)
    if depth or not closed:
        fail(f"{path}: the closing loop is missing or cut short")
    if not activity:
        fail(f"{path}: no activity")
    return activity


# LIBERTY

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)', re.S)
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^\s)"]+)"?\s*\)\s*\{', re.M)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            fail(f"{path}: cannot read the Liberty near {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(match.group(1)[1:-1])
        elif match.group(2) is not None or match.group(3) is not None:
            tokens.append(match.group(2) or match.group(3))
    if position != len(text):
        fail(f"{path}: cannot read the Liberty near {text[position:position + 40]!r}")
    return tokens


def liberty_groups(tokens, path):
    # A group is (name, arguments, children), and an attribute has None for children.
    root = ("root", [], [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) > 1:
                stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        if index + 1 >= count:
            fail(f"{path}: the Liberty ends inside {token}")
        following = tokens[index + 1]
        if following == ":":
            if index + 2 >= count:
                fail(f"{path}: the Liberty ends inside {token}")
            stack[-1][2].append((token, tokens[index + 2], None))
            index += 3
            continue
        if following == "(":
            arguments = []
            index += 2
            while index < count and tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index])
                index += 1
            index += 1
            if index < count and tokens[index] == "{":
                group = (token, arguments, [])
                stack[-1][2].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1][2].append((token, arguments, None))
            continue
        fail(f"{path}: unexpected {token!r} in the Liberty")
    return root


def attribute(group, name, default=None):
    for child in group[2]:
        if child[0] == name and child[2] is None:
            return child[1]
    return default


def children(group, name):
    return [child for child in group[2] if child[0] == name and child[2] is not None]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def read_table(group):
    index_1 = attribute(group, "index_1")
    index_2 = attribute(group, "index_2")
    values = attribute(group, "values")
    if values is None:
        return None
    rows = [numbers(row) for row in values]
    return {"index_1": numbers(index_1[0]) if index_1 else [], "index_2": numbers(index_2[0]) if index_2 else [],
            "rows": rows}


def interpolate(axis, values, point):
    if len(axis) < 2:
        return values[0]
    point = min(max(point, axis[0]), axis[-1])
    for position in range(len(axis) - 1):
        if point <= axis[position + 1]:
            share = (point - axis[position]) / (axis[position + 1] - axis[position])
            return values[position] + share * (values[position + 1] - values[position])
    return values[-1]


def table_value(table, slew, load):
    if table is None:
        return 0.0
    rows = table["rows"]
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    if len(rows) == 1:
        return interpolate(table["index_1"], rows[0], slew)
    by_slew = [interpolate(table["index_2"], row, load) for row in rows]
    return interpolate(table["index_1"], by_slew, slew)


def read_library(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = list(LIBERTY_CELL.finditer(text))
    if not starts:
        fail(f"{path}: no cell")
    header = liberty_groups(liberty_tokens(text[:starts[0].start()], path), path)
    library = header[2][0] if header[2] else None
    if library is None or library[0] != "library":
        fail(f"{path}: no library group")
    voltage = attribute(library, "voltage_unit", "1V").strip('"')
    capacitance = attribute(library, "capacitive_load_unit")
    if capacitance is None:
        fail(f"{path}: no capacitive_load_unit")
    volts = {"1V": 1.0, "1mV": 1e-3}.get(voltage)
    farads = float(capacitance[0]) * {"pf": 1e-12, "ff": 1e-15}.get(capacitance[1].lower(), 0.0)
    if volts is None or not farads:
        fail(f"{path}: unknown units {voltage} and {capacitance}")
    cells = {}
    for number, start in enumerate(starts):
        name = start.group(1)
        if name not in wanted:
            continue
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        group = liberty_groups(liberty_tokens(text[start.start():end], path), path)[2][0]
        cells[name] = read_cell(group)
        cells[name]["energy_unit"] = volts * farads
        cells[name]["capacitance_unit"] = farads
    return cells


def read_cell(group):
    pins = {}
    for pin in children(group, "pin") + children(group, "bus"):
        direction = attribute(pin, "direction")
        capacitance = attribute(pin, "capacitance")
        powers = []
        for power in children(pin, "internal_power"):
            rise = children(power, "rise_power")
            fall = children(power, "fall_power")
            powers.append({"related": (attribute(power, "related_pin") or "").strip('"'),
                           "when": (attribute(power, "when") or "").strip('"'),
                           "rise": read_table(rise[0]) if rise else None,
                           "fall": read_table(fall[0]) if fall else None})
        for name in pin[1]:
            pins[name] = {"direction": direction, "capacitance": float(capacitance) if capacitance else 0.0,
                          "powers": powers}
    return {"pins": pins}


# NETLIST

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
                           r"|(\d+)|([()\[\]{},;.:])", re.S)


def verilog_tokens(text, path):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)[1:]))
        elif match.group(2):
            tokens.append(("name", match.group(2)))
        elif match.group(3):
            tokens.append(("constant", match.group(3)))
        elif match.group(4):
            tokens.append(("number", match.group(4)))
        elif match.group(5):
            tokens.append(("mark", match.group(5)))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        fail(f"{path}:{line}: cannot parse {text[position:position + 40]!r}")
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.tokens = verilog_tokens(text, path)
        self.index = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.parse()

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"{self.path}: expected {value or kind}, found {token[1]!r} (token {self.index})")
        self.index += 1
        return token[1]

    def parse(self):
        self.take("name", "module")
        self.module = self.take("name")
        while self.take() != ";":
            pass
        while True:
            keyword = self.take("name")
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword)
            else:
                self.instance(keyword)
        if self.peek()[0] != "end":
            fail(f"{self.path}: text after endmodule")

    def declaration(self, keyword):
        bounds = None
        if self.peek() == ("mark", "["):
            self.take()
            high = int(self.take("number"))
            self.take("mark", ":")
            low = int(self.take("number"))
            self.take("mark", "]")
            bounds = (high, low)
        while True:
            name = self.take("name")
            if bounds:
                self.ranges[name] = bounds
            if keyword != "wire":
                for bit in self.bits(name, bounds):
                    self.ports[bit] = keyword
            mark = self.take("mark")
            if mark == ";":
                return
            if mark != ",":
                fail(f"{self.path}: bad declaration of {name}")

    @staticmethod
    def bits(name, bounds):
        if not bounds:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        token = self.peek()
        if token == ("mark", ")"):
            return []
        if token == ("mark", "{"):
            self.take()
            nets = []
            while True:
                nets.extend(self.expression())
                mark = self.take("mark")
                if mark == "}":
                    return nets
                if mark != ",":
                    fail(f"{self.path}: bad concatenation")
        if token[0] == "constant":
            self.take()
            width = int(token[1].split("'")[0])
            return [None] * width
        name = self.take("name")
        if self.peek() == ("mark", "["):
            self.take()
            high = int(self.take("number"))
            if self.peek() == ("mark", ":"):
                self.take()
                low = int(self.take("number"))
                self.take("mark", "]")
                return self.bits(name, (high, low))
            self.take("mark", "]")
            return [f"{name}[{high}]"]
        return self.bits(name, self.ranges.get(name))

    def instance(self, cell):
        name = self.take("name")
        if name in self.instances:
            fail(f"{self.path}: instance {name} is declared twice")
        self.take("mark", "(")
        pins = {}
        while self.peek() != ("mark", ")"):
            self.take("mark", ".")
            pin = self.take("name")
            self.take("mark", "(")
            nets = self.expression()
            self.take("mark", ")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                    pins[f"{pin}[{bit}]"] = net
            if self.peek() == ("mark", ","):
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        self.instances[name] = {"cell": cell, "pins": pins}


# CONNECTIVITY

class Circuit:
    def __init__(self, netlist, library):
        self.instances = netlist.instances
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, instance in netlist.instances.items():
            cell = instance["cell"]
            if PHYSICAL.match(cell):
                continue
            if cell not in library:
                fail(f"{name}: no Liberty view of {cell}")
            pins = library[cell]["pins"]
            for pin, net in instance["pins"].items():
                base = pin.split("[")[0]
                if base not in pins:
                    fail(f"{name}: {cell} has no pin {pin}")
                if net is None:
                    continue
                if pins[base]["direction"] == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver[net][1]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name]["cell"]

    def direction(self, name, pin):
        return self.library[self.cell(name)]["pins"][pin.split("[")[0]]["direction"]

    def outputs(self, name):
        return [(pin, net) for pin, net in self.instances[name]["pins"].items()
                if net is not None and self.direction(name, pin) == "output"]

    def inputs(self, name):
        return [(pin, net) for pin, net in self.instances[name]["pins"].items()
                if net is not None and self.direction(name, pin) != "output"]

    def is_register(self, name):
        return name in self.instances and bool(REGISTER.match(self.cell(name)))

    def is_sram(self, name):
        return name in self.instances and self.cell(name) == SRAM_MASTER

    def is_combinational(self, name):
        if name not in self.instances:
            return False
        cell = self.cell(name)
        return not (REGISTER.match(cell) or cell == SRAM_MASTER or cell.startswith("ICG") or PHYSICAL.match(cell))

    def forward_cone(self, nets, through):
        # Cells reached from the nets through cells that satisfy through(), and the pins where it stopped.
        cells = set()
        ends = []
        seen = set()
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port" or not through(name):
                    ends.append((name, pin))
                    continue
                if name not in cells:
                    cells.add(name)
                    queue.extend(output for _, output in self.outputs(name))
        return cells, ends

    def backward_cone(self, nets, through):
        cells = set()
        starts = []
        seen = set()
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, pin = self.driver[net]
            if name == "port" or not through(name):
                starts.append((name, pin))
                continue
            if name not in cells:
                cells.add(name)
                queue.extend(source for _, source in self.inputs(name))
        return cells, starts


# CLOCK NETWORK

def trace_clocks(circuit):
    # Each clock net gets the roots that reach it and the clock gate that it is behind, if any.
    roots = defaultdict(set)
    gate_of = {}
    tree = set()
    gates = set()
    sinks = set()
    strays = []
    for port in CLOCK_PORTS:
        if circuit.driver.get(port) != ("port", port):
            fail(f"clock port {port} is not an input of the netlist")
        queue = [(port, None)]
        seen = set()
        while queue:
            net, gate = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            roots[net].add(port)
            if gate:
                gate_of[net] = gate
            for name, pin in circuit.loads.get(net, []):
                cell = "" if name == "port" else circuit.cell(name)
                if cell.startswith("ICG") and pin == "CLK":
                    gates.add(name)
                    queue.append((circuit.instances[name]["pins"]["GCLK"], name))
                elif PASS_CELLS.match(cell) or (name == CLOCK_MUX and pin in CLOCK_MUX_INPUTS):
                    tree.add(name)
                    queue.extend((output, gate) for _, output in circuit.outputs(name))
                elif REGISTER.match(cell) and pin == "CLK" or cell == SRAM_MASTER and pin == "clk":
                    sinks.add(name)
                else:
                    strays.append(f"{net} reaches {name}/{pin}")
    if strays:
        fail(f"clock nets reach pins that are not clock pins: {', '.join(strays[:5])}")
    return {"roots": roots, "gate_of": gate_of, "tree": tree, "gates": gates, "sinks": sinks}


def domain(clocks, net):
    # In functional mode the test clock mux passes apb_clk, and core_clk reaches it only in scan shift.
    found = clocks["roots"].get(net, set())
    return "apb_clk" if "apb_clk" in found else "core_clk" if found else None


# UNITS AND GROUPS

def unit_of(name):
    if name.startswith("spare_g"):
        return "spares"
    match = re.match(r"(g_lane\[\d+\])\.", name)
    if match:
        return match.group(1)
    if "." not in name:
        return "top level"
    first = name.split(".")[0]
    if first in ("u_core_reset", "u_apb_reset"):
        return "reset synchronizers"
    return first


def hold_unit(name):
    # The unit of scripts/hold_classes.tcl: a lane is g_lane[i].u_lane, else the first level.
    match = re.match(r"(g_[^.]+\.[^.]+)\.", name) or re.match(r"([^.]+)\.", name)
    return match.group(1) if match else "top"


def bank_of(name):
    if name.startswith("spare_g"):
        return "spare flops"
    head, _, last = name.rpartition(".")
    last = re.sub(r"\$.*$", "", last)
    last = re.sub(r"(\[\d+\])+$", "", last)
    return f"{head}.{last}" if head else last


def repair_row(name):
    for pattern, row in ((r"rebuffer\d+", "repair buffers (rebufferN)"), (r"load_slew\d+", "slew buffers (load_slewN)"),
                         (r"remap\d+", "restructured gates (remapN)"), (r"(input|output)\d+", "port buffers (inputN, outputN)"),
                         (r"scan_(en|in|out)_buffer.*", "scan buffers")):
        if re.fullmatch(pattern, name):
            return row
    return None


def assign_groups(instances, circuit, clocks):
    groups = {}
    for name, row in instances.items():
        cell = row["cell"]
        if PHYSICAL.match(cell):
            groups[name] = ("physical cells", re.match(r"[A-Z]+", cell).group(0).lower())
        elif cell == SRAM_MASTER:
            groups[name] = ("SRAMs", name)
        elif cell.startswith("ICG"):
            groups[name] = ("clock gates", unit_of(name))
        elif name in clocks["tree"]:
            groups[name] = ("clock tree", tree_row(circuit, clocks, name))
        elif REGISTER.match(cell):
            groups[name] = ("registers", unit_of(name))
        elif re.fullmatch(r"hold\d+", name):
            groups[name] = ("hold buffers", "holdN")
        elif repair_row(name):
            groups[name] = ("other buffers at top level", repair_row(name))
        else:
            groups[name] = ("combinational logic", unit_of(name))
    return groups


def tree_row(circuit, clocks, name):
    if name == CLOCK_MUX:
        return "test clock mux"
    net = circuit.outputs(name)[0][1]
    if domain(clocks, net) == "apb_clk":
        return "apb_clk tree"
    if clocks["gate_of"].get(net):
        return "core_clk, behind clock gates"
    if any(circuit.is_sram(load) for load, _ in circuit.loads[net]):
        return "core_clk, SRAM leaf buffers"
    return "core_clk, ungated"


# LIBERTY POWER

WHEN_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|(.))")


def when_variables(text):
    return sorted({match.group(1) for match in WHEN_TOKEN.finditer(text) if match.group(1)})


def when_value(text, values):
    tokens = [match.group(1) or match.group(2) for match in WHEN_TOKEN.finditer(text) if (match.group(1) or match.group(2)).strip()]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def factor():
        token = peek()
        position[0] += 1
        if token == "!":
            return not factor()
        if token == "(":
            value = either()
            if peek() != ")":
                fail(f"bad when condition {text!r}")
            position[0] += 1
            return value
        if token not in values:
            fail(f"bad when condition {text!r}")
        return values[token]

    def both():
        value = factor()
        while peek() in ("*", "&"):
            position[0] += 1
            value = factor() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            operator = tokens[position[0]]
            position[0] += 1
            other = both()
            value = (value != other) if operator == "^" else (value or other)
        return value

    result = either()
    if peek() is not None:
        fail(f"bad when condition {text!r}")
    return result


WHEN_TABLES = {}


def when_probability(text, duties):
    if not text:
        return 1.0
    if text not in WHEN_TABLES:
        variables = when_variables(text)
        states = [states for states in itertools.product((False, True), repeat=len(variables))
                  if when_value(text, dict(zip(variables, states)))]
        WHEN_TABLES[text] = (variables, states)
    variables, states = WHEN_TABLES[text]
    total = 0.0
    for state in states:
        weight = 1.0
        for variable, high in zip(variables, state):
            weight *= duties[variable] if high else 1.0 - duties[variable]
        total += weight
    return total


def input_pin_power(cell_view, pin, rate, duties, slew):
    # Energy of the pin's own internal power groups, each weighted by the share of time its when
    # condition holds, with the pins taken as independent. Every rail's group counts, as the
    # sign-off run's power does (its ICGx1 figures match only with both).
    total = 0.0
    for power in cell_view["pins"][pin]["powers"]:
        if power["related"]:
            continue
        energy = table_value(power["rise"], slew, 0.0) + table_value(power["fall"], slew, 0.0)
        total += when_probability(power["when"], duties) * energy * rate / 2
    return total * cell_view["energy_unit"]


def cycle_energy(cell_view, output, related, slew, load, condition):
    # Energy of one rise and one fall of the output and of its related input in the given state.
    energy = 0.0
    for power in cell_view["pins"][output]["powers"]:
        if power["related"] == related and (not power["when"] or when_value(power["when"], condition)):
            energy += table_value(power["rise"], slew, load) + table_value(power["fall"], slew, load)
    for power in cell_view["pins"][related]["powers"]:
        if not power["related"] and (not power["when"] or when_value(power["when"], condition)):
            energy += table_value(power["rise"], slew, 0.0) + table_value(power["fall"], slew, 0.0)
    return energy * cell_view["energy_unit"]


# FIGURES

def pin_activity(activity, name, pin):
    key = f"{name}.{pin}"
    if key not in activity:
        return None
    return activity[key]


def cell_duties(circuit, activity, name):
    # A pin left open has no activity; its state is taken as even. Only spare flops have one (QN).
    duties = defaultdict(lambda: 0.5)
    for pin, net in circuit.instances[name]["pins"].items():
        if net is None:
            continue
        found = pin_activity(activity, name, pin)
        if found is None:
            fail(f"{name}/{pin} has no activity")
        duties[pin] = found[1]
    return duties


def sram_figures(circuit, instances, activity, sram_view):
    rows = []
    for name in sorted(name for name in instances if instances[name]["cell"] == SRAM_MASTER):
        missing = [pin for pin, net in circuit.instances[name]["pins"].items()
                   if net is not None and pin_activity(activity, name, pin) is None]
        if missing:
            fail(f"SRAM {name} has no activity on {len(missing)} pins, {', '.join(sorted(missing)[:4])}")
        for pin in ("clk", "ce_in", "we_in"):
            if pin_activity(activity, name, pin) is None:
                fail(f"SRAM {name} has no activity on {pin}")
        clock_rate = activity[f"{name}.clk"][0]
        clock_w = input_pin_power(sram_view, "clk", clock_rate, {}, CLOCK_SLEW_PS)
        row = instances[name]
        if clock_w > row["internal"] + TOLERANCE_W:
            fail(f"SRAM {name}: its clock pin takes {clock_w:.6g} W, more than its internal power")
        rows.append({"name": name, "unit": unit_of(name), "clock_rate": clock_rate, "clock_w": clock_w,
                     "pins_w": row["internal"] - clock_w + row["switching"], "leakage_w": row["leakage"],
                     "total_w": row["total"], "ce_duty": activity[f"{name}.ce_in"][1],
                     "we_duty": activity[f"{name}.we_in"][1]})
    if not rows:
        fail("no SRAM in the instance table")
    return rows


def register_figures(circuit, instances, activity, library, clocks):
    rows = []
    for name in sorted(name for name in instances if REGISTER.match(instances[name]["cell"])):
        pins = circuit.instances[name]["pins"]
        clock = pins.get("CLK")
        if name not in clocks["sinks"]:
            fail(f"register {name} is not on a traced clock")
        clock_activity = pin_activity(activity, name, "CLK")
        if clock_activity is None:
            fail(f"{name}/CLK has no activity")
        duties = cell_duties(circuit, activity, name)
        view = library[instances[name]["cell"]]
        outputs = [pin for pin, net in pins.items() if net is not None and view["pins"][pin]["direction"] == "output"]
        toggle_rate = max((activity[f"{name}.{pin}"][0] for pin in outputs), default=0.0)
        clock_w = input_pin_power(view, "CLK", clock_activity[0], duties, CLOCK_SLEW_PS)
        row = instances[name]
        rows.append({"name": name, "unit": unit_of(name), "bank": bank_of(name), "domain": domain(clocks, clock),
                     "gate": clocks["gate_of"].get(clock), "clock_rate": clock_activity[0], "clock_w": clock_w,
                     "toggle_rate": toggle_rate, "internal_w": row["internal"], "total_w": row["total"],
                     "leakage_w": row["leakage"]})
    return rows


def gate_figures(circuit, instances, activity, clocks, registers):
    behind = defaultdict(list)
    for row in registers:
        if row["gate"]:
            behind[row["gate"]].append(row)
    buffers = defaultdict(list)
    for name in clocks["tree"]:
        gate = clocks["gate_of"].get(circuit.outputs(name)[0][1])
        if gate:
            buffers[gate].append(name)
    rows = []
    for name in sorted(clocks["gates"]):
        enable = pin_activity(activity, name, "ENA")
        gated = pin_activity(activity, name, "GCLK")
        if enable is None or gated is None:
            fail(f"clock gate {name} has no activity on ENA or GCLK")
        rows.append({"name": name, "unit": unit_of(name), "enable_duty": enable[1], "gated_rate": gated[0], "registers": len(behind[name]),
                     "register_w": sum(row["total_w"] for row in behind[name]),
                     "buffers": len(buffers[name]), "buffer_w": sum(instances[buffer]["total"] for buffer in buffers[name]),
                     "total_w": instances[name]["total"]})
    return rows


SYNCHRONIZER = re.compile(r"\.(stage1_q|stage2_q)\b|^u_(core|apb)_reset\.")


def candidate_banks(registers):
    # One enable for the bank must be on at every edge where some bit of it changes. With the bits
    # taken as independent that is 1 - prod(1 - t), for t the toggles of a bit per clock cycle.
    # The busiest bit alone gives the least it can be.
    banks = defaultdict(list)
    for row in registers:
        if not row["gate"]:
            banks[row["bank"]].append(row)
    rows = []
    for bank, members in banks.items():
        cycles = members[0]["clock_rate"] / 2
        densities = [min(1.0, member["toggle_rate"] / cycles) if cycles else 1.0 for member in members]
        enable = 1.0 - math.prod(1.0 - density for density in densities)
        least = max(densities)
        clock_w = math.fsum(member["clock_w"] for member in members)
        synchronizer = any(SYNCHRONIZER.search(member["name"]) for member in members)
        rows.append({"bank": bank, "unit": members[0]["unit"], "domain": members[0]["domain"], "count": len(members),
                     "clock_w": clock_w, "total_w": math.fsum(member["total_w"] for member in members),
                     "enable": enable, "least": least, "synchronizer": synchronizer,
                     "saving_w": 0.0 if synchronizer else clock_w * (1.0 - enable),
                     "bound_w": 0.0 if synchronizer else clock_w * (1.0 - least)})
    rows.sort(key=lambda row: (-row["saving_w"], row["bank"]))
    return rows


def hold_figures(circuit, instances, groups):
    def buffer_like(name):
        return name in circuit.instances and bool(BUFFER_CELLS.match(circuit.cell(name)))

    rows = []
    for name in sorted(name for name, group in groups.items() if group[0] == "hold buffers"):
        output = circuit.outputs(name)[0][1]
        source = circuit.instances[name]["pins"]["A"]
        _, ends = circuit.forward_cone([output], buffer_like)
        _, starts = circuit.backward_cone([source], buffer_like)
        if not starts or not ends:
            fail(f"hold buffer {name} has no start or no end")
        classes = [hold_class(circuit, start, end) for start in starts for end in ends]
        counted = sorted(set(classes), key=lambda item: (-classes.count(item), HOLD_CLASSES.index(item)))
        rows.append({"name": name, "cell": instances[name]["cell"], "class": counted[0], "total_w": instances[name]["total"]})
    return rows


def hold_class(circuit, start, end):
    start_name, start_pin = start
    end_name, end_pin = end
    if end_name == "port":
        return "output ports"
    if circuit.is_sram(end_name):
        return "SRAM inputs"
    if circuit.is_register(end_name) and end_pin == "SI":
        return "shift paths"
    if start_name == "port":
        if start_pin.startswith("tap_") or start_pin == "freeze":
            return "tap ports"
        return "APB ports" if start_pin.startswith("apb_") else "other ports"
    if circuit.is_sram(start_name):
        return "SRAM outputs"
    return "in one unit" if hold_unit(start_name) == hold_unit(end_name) else "across units"


def register_outputs(circuit, names):
    return [net for name in names for _, net in circuit.outputs(name)]


def register_inputs(circuit, names):
    return [circuit.instances[name]["pins"]["D"] for name in names if circuit.instances[name]["pins"].get("D")]


def between(circuit, sources, targets):
    # Cells on combinational paths from the source registers' outputs to the target registers' D pins.
    forward, _ = circuit.forward_cone(register_outputs(circuit, sources), circuit.is_combinational)
    backward, _ = circuit.backward_cone(register_inputs(circuit, targets), circuit.is_combinational)
    return forward & backward


def lane_figures(circuit, instances, activity):
    def named(pattern):
        found = sorted(name for name in circuit.instances if re.fullmatch(pattern, name))
        if not found:
            fail(f"no register matches {pattern}")
        return found

    def valid_duty(pattern):
        name = named(pattern)[0]
        pin = circuit.outputs(name)[0][0]
        found = pin_activity(activity, name, pin)
        if found is None:
            fail(f"{name}/{pin} has no activity")
        return found[1] if pin == "Q" else 1.0 - found[1]

    def enabled_share(gate):
        found = pin_activity(activity, gate, "GCLK")
        if found is None:
            fail(f"{gate}/GCLK has no activity")
        return found[0] / 2 / CYCLE_RATE

    def mean_density(names):
        rates = []
        for name in names:
            for pin, _ in circuit.outputs(name):
                found = pin_activity(activity, name, pin)
                if found is None:
                    fail(f"{name}/{pin} has no activity")
                rates.append(found[0])
        return sum(rates) / len(rates) / CYCLE_RATE

    lanes = sorted({re.match(r"(g_lane\[\d+\])", name).group(1) for name in circuit.instances if name.startswith("g_lane[")},
                   key=lambda lane: int(re.search(r"\d+", lane).group(0)))
    lead_registers = named(r"u_fetch\.lead_bin_q\[\d+\]\$.*")
    partner_registers = named(r"u_fetch\.partner_bins_q\[\d+\]\$.*")
    fetch_valid = valid_duty(r"u_fetch\.bin_valid_q\$.*")
    fetch_enabled = enabled_share("u_fetch.u_output_gate.u_icg")
    width = len(partner_registers) // len(lanes)
    if width * len(lanes) != len(partner_registers):
        fail(f"{len(partner_registers)} partner registers do not divide among {len(lanes)} lanes")
    rows = []
    all_lead_inputs = []
    for number, lane in enumerate(lanes):
        prefix = re.escape(f"{lane}.u_lane.")
        lead_inputs = named(prefix + r"in_lead_q\[\d+\]\$.*")
        partner_inputs = named(prefix + r"in_partner_q\[\d+\]\$.*")
        products = named(prefix + r"product_(sum|carry)_q\[\d+\]\$.*")
        all_lead_inputs += lead_inputs
        tree = between(circuit, lead_inputs + partner_inputs, products)
        own = [name for name in partner_registers
               if number * width <= int(re.search(r"\[(\d+)\]", name).group(1)) < (number + 1) * width]
        partner = between(circuit, own, partner_inputs)
        gate = f"{lane}.u_lane.u_in_gate.u_icg"
        rows.append({"lane": lane, "tree_cells": len(tree), "tree_w": sum(instances[name]["total"] for name in tree),
                     "tree_named": sum(1 for name in tree if ".g_row" in name),
                     "partner_cells": len(partner),
                     "partner_w": sum(instances[name]["total"] for name in partner)
                     + sum(instances[name]["switching"] for name in own),
                     "input_density": mean_density(lead_inputs + partner_inputs),
                     "valid_duty": valid_duty(prefix + r"in_valid_q\$.*"), "enabled_share": enabled_share(gate)})
    lead = between(circuit, lead_registers, all_lead_inputs)
    broadcast = {"cells": len(lead), "w": sum(instances[name]["total"] for name in lead)
                 + sum(instances[name]["switching"] for name in lead_registers),
                 "valid_duty": fetch_valid, "enabled_share": fetch_enabled,
                 "density": mean_density(lead_registers + partner_registers)}
    return rows, broadcast


def outside_share(enabled, streaming):
    # An input register can change only at an enabled edge of its gate. Enabled edges beyond the
    # streaming cycles must fall outside them.
    return max(0.0, enabled - streaming) / enabled if enabled else 0.0


# TABLES

def simple_table(headers, rows):
    columns = list(zip(*([headers] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def fraction(value):
    return f"{value:.3f}"


def microwatts(watts):
    return f"{watts * 1e6:.1f}"


def vt_of(cell):
    for suffix, name in VT_SUFFIXES:
        if cell.endswith(suffix):
            return name
    return None


def read_report(path):
    with open(path) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError):
            fail(f"{path}: no figures")
    needed = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
              "wire_capacitance_TT_pf", "wire_length_um")
    for name in needed:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: figure {name} is missing")
    return figures


# OUTPUTS

HOLD_CAUSES = {"SRAM inputs": "the 50 ps SRAM clock lead", "tap ports": "none, the limit stands",
               "APB ports": "none, the limit stands", "shift paths": "reordering the chains by leaf"}


def write_outputs(args, figures, instances, table_sum, sums, group_names, srams, locked, registers, gates, banks,
                  holds, lanes, broadcast, gate_w, leaf_w, gate_load, leaf_load, wire_f_per_um, circuit):
    run = f"the {args.run} (power_mw {figures['power_mw']:.3f} mW)"
    text = []
    tsv = [["section", "name", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "duty",
            "toggles_per_cycle", "saving_mw", "note"]]

    def add(section, name, count="", internal=None, switching=None, leakage=None, total=None, duty=None,
            toggles=None, saving=None, note=""):
        values = [section, name, str(count)]
        values += ["" if value is None else f"{value * 1e3:.6f}" for value in (internal, switching, leakage, total)]
        values += ["" if value is None else f"{value:.6f}" for value in (duty, toggles)]
        values += ["" if saving is None else f"{saving * 1e3:.6f}", note]
        tsv.append(values)

    def section(title, lines):
        text.extend([title, "~" * len(title), ""])
        for line in lines:
            if line.startswith("=") or not line:
                text.append(line)
            else:
                indent = "  " if line.startswith("- ") else ""
                text.append(textwrap.fill(line, 76, subsequent_indent=indent, break_on_hyphens=False))
        text.append("")

    # BY GROUP
    rows = []
    for group in group_names:
        part = sums[(group, None)]
        rows.append([group, f"{part['count']:,}", milliwatts(part["internal"]), milliwatts(part["switching"]),
                     milliwatts(part["leakage"]), milliwatts(part["total"])])
        add("group", group, part["count"], part["internal"], part["switching"], part["leakage"], part["total"])
    rows.append(["instance table", f"{len(instances):,}", milliwatts(table_sum["internal"]),
                 milliwatts(table_sum["switching"]), milliwatts(table_sum["leakage"]), milliwatts(table_sum["total"])])
    rows.append(["locked SRAM power", f"{len(srams)} SRAMs", "", "", "", milliwatts(locked)])
    rows.append(["sign-off power", "", "", "", "", milliwatts(table_sum["total"] + locked)])
    add("group", "locked SRAM power", len(srams), total=locked, note="the specification's 2.5 mW per SRAM")
    section("Power by group", [
        f"Power at TT over the workload in {run}, in mW. Every instance of the table is in exactly one group.", "",
        simple_table(["group", "cells", "internal", "switching", "leakage", "total"], rows)])

    # AGAINST THE SIGN-OFF FIGURES
    clock_w = sums[("clock tree", None)]["total"] + sums[("clock gates", None)]["total"]
    sequential_w = sums[("registers", None)]["total"]
    macro_w = sums[("SRAMs", None)]["total"] + locked
    rest_w = table_sum["total"] - clock_w - sequential_w - sums[("SRAMs", None)]["total"]
    mapping = [("power_mw", "instance table and locked SRAM power", table_sum["total"] + locked),
               ("internal_power_mw", "internal column of the instance table", table_sum["internal"]),
               ("switching_power_mw", "switching column of the instance table", table_sum["switching"]),
               ("leakage_power_mw", "leakage column of the instance table", table_sum["leakage"]),
               ("macro_power_mw", "SRAMs and locked SRAM power", macro_w),
               ("clock_power_mw", "clock tree and clock gates", clock_w),
               ("sequential_power_mw", "registers", sequential_w),
               ("combinational_power_mw", "all other groups", rest_w)]
    rows = []
    for name, groups, ours in mapping:
        difference = ours - figures[name] * 1e-3
        if abs(difference) > TOLERANCE_W:
            fail(f"{name} is {figures[name]:.6f} mW in the report and {ours * 1e3:.6f} mW from the groups")
        rows.append([f"``{name}``", groups, f"{figures[name]:.3f}", milliwatts(ours), f"{abs(difference) * 1e6:.4f}"])
        add("sign-off figure", name, total=ours, note=f"report {figures[name]:.6f} mW, {groups}")
    section("Sign-off figures", [
        f"The power figures of the report of {run}, against the groups that make them up (mW, difference in uW).", "",
        simple_table(["figure", "groups", "report", "groups here", "difference"], rows)])

    # SRAMS
    rows = []
    saving_a = 0.0
    for row in srams:
        # A clock pin that misses edges already sits behind a gate of its own.
        gated = row["clock_rate"] < 1.999 * CYCLE_RATE
        saving = 0.0 if gated else row["clock_w"] * (1.0 - row["ce_duty"]) - gate_w - leaf_w
        saving_a += saving
        row["saving_w"] = saving
        rows.append([f"``{row['name'].replace('.u_macro', '')}``", fraction(row["ce_duty"]), fraction(row["we_duty"]),
                     milliwatts(row["clock_w"]), milliwatts(row["pins_w"]), milliwatts(row["leakage_w"]),
                     milliwatts(row["total_w"] + SRAM_LOCKED_W), milliwatts(saving)])
        add("SRAM", row["name"], 1, total=row["total_w"], leakage=row["leakage_w"], duty=row["ce_duty"],
            toggles=row["clock_rate"] / CYCLE_RATE, saving=saving,
            note=f"clock pin {row['clock_w'] * 1e3:.6f} mW, data and address {row['pins_w'] * 1e3:.6f} mW, we_in duty {row['we_duty']:.6f}")
    rows.append(["all SRAMs", "", "", milliwatts(sum(row["clock_w"] for row in srams)),
                 milliwatts(sum(row["pins_w"] for row in srams)), milliwatts(sum(row["leakage_w"] for row in srams)),
                 milliwatts(sum(row["total_w"] for row in srams) + locked), milliwatts(saving_a)])
    sram_view = circuit.library[SRAM_MASTER]
    rise, fall = (sum(table_value(power[edge], CLOCK_SLEW_PS, 0.0) for power in sram_view["pins"]["clk"]["powers"])
                  * sram_view["energy_unit"] for edge in ("rise", "fall"))
    section("SRAMs", [
        f"Each SRAM in {run}, in mW. The clock pin takes {rise * 1e12:.3f} pJ per rise and {fall * 1e12:.3f} pJ per fall "
        f"(the SRAM's Liberty view) at its toggle rate. The data and address pins take the rest of its internal "
        f"and switching power, and the total includes the locked {SRAM_LOCKED_W * 1e3:.1f} mW. The duties are the "
        "share of cycles with ``ce_in`` and ``we_in`` high. The last column is the saving of a clock gate of its own "
        "(measure a). These figures rest on the single typical Liberty view of the SRAM and are estimates.", "",
        simple_table(["SRAM", "ce_in", "we_in", "clock", "pins", "leakage", "total", "saves"], rows)])

    # CLOCK TREE
    rows = []
    for name in ("core_clk, ungated", "core_clk, SRAM leaf buffers", "core_clk, behind clock gates", "apb_clk tree",
                 "test clock mux"):
        part = sums.get(("clock tree", name))
        if part is None:
            continue
        rows.append([name, f"{part['count']:,}", milliwatts(part["total"]), milliwatts(part["leakage"])])
        add("clock tree", name, part["count"], part["internal"], part["switching"], part["leakage"], part["total"])
    part = sums[("clock gates", None)]
    rows.append(["clock gates (ICG)", f"{part['count']:,}", milliwatts(part["total"]), milliwatts(part["leakage"])])
    rows.append(["clock network", "", milliwatts(clock_w), ""])
    section("Clock network", [
        f"Cells that drive clock nets from ``core_clk`` and ``apb_clk`` through buffers, the test clock mux and the "
        f"clock gates, in {run}, in mW. Switching power is that of the nets that each cell drives.", "",
        simple_table(["part", "cells", "total", "leakage"], rows)])

    # CLOCK GATES
    by_unit = defaultdict(list)
    for row in gates:
        by_unit[row["unit"]].append(row)
        add("clock gate", row["name"], 1, total=row["total_w"], duty=row["enable_duty"],
            toggles=row["gated_rate"] / CYCLE_RATE,
            note=f"{row['registers']} registers ({row['register_w'] * 1e3:.6f} mW), {row['buffers']} tree buffers "
                 f"({row['buffer_w'] * 1e3:.6f} mW)")
    rows = []
    for unit in sorted(by_unit):
        members = by_unit[unit]
        duties = [row["enable_duty"] for row in members]
        rows.append([unit, str(len(members)), fraction(sum(duties) / len(duties)), fraction(min(duties)),
                     fraction(max(duties)), microwatts(sum(row["total_w"] for row in members)),
                     f"{sum(row['registers'] for row in members):,}", milliwatts(sum(row["register_w"] for row in members)),
                     milliwatts(sum(row["buffer_w"] for row in members))])
    section("Clock gates", [
        f"The clock gates by unit in {run}. The enable duty is the share of time that ``ENA`` is high. Gate power "
        "is in uW, the power of the registers and tree buffers behind the gates in mW. The tab-separated table has "
        "one row per gate.", "",
        simple_table(["unit", "gates", "enable", "lowest", "highest", "gates uW", "registers", "their mW", "tree mW"], rows)])

    # REGISTERS
    by_unit = defaultdict(lambda: {"gated": [], "free": []})
    for row in registers:
        by_unit[row["unit"]]["gated" if row["gate"] else "free"].append(row)
    rows = []
    order = sorted(by_unit, key=unit_order)
    for unit in order:
        gated, free = by_unit[unit]["gated"], by_unit[unit]["free"]
        density = sum(row["toggle_rate"] for row in free) / len(free) / CYCLE_RATE if free else 0.0
        rows.append([unit, f"{len(gated):,}", milliwatts(sum(row["total_w"] for row in gated)), f"{len(free):,}",
                     milliwatts(sum(row["total_w"] for row in free)), milliwatts(sum(row["clock_w"] for row in free)),
                     fraction(density) if free else ""])
        add("registers", f"{unit}, gated", len(gated), total=math.fsum(row["total_w"] for row in gated))
        add("registers", f"{unit}, free-running", len(free), total=math.fsum(row["total_w"] for row in free),
            toggles=density if free else None, note=f"clock pin {sum(row['clock_w'] for row in free) * 1e3:.6f} mW")
    gated = [row for row in registers if row["gate"]]
    free = [row for row in registers if not row["gate"]]
    rows.append(["all registers", f"{len(gated):,}", milliwatts(sum(row["total_w"] for row in gated)), f"{len(free):,}",
                 milliwatts(sum(row["total_w"] for row in free)), milliwatts(sum(row["clock_w"] for row in free)),
                 fraction(sum(row["toggle_rate"] for row in free) / len(free) / CYCLE_RATE)])
    section("Registers", [
        f"Registers (DFF and SDF cells) by unit in {run}, in mW: those whose clock comes through a clock gate and "
        "those on free-running leaves. For the free-running ones, the clock pin column is the power of the clock "
        f"pin's own groups in the TT Liberty at {CLOCK_SLEW_PS:.0f} ps, weighted by the state of the other pins, "
        "and the last column is the mean toggles of Q or QN per cycle at 1 GHz.", "",
        simple_table(["unit", "gated", "mW", "free-running", "mW", "clock pin", "toggles"], rows)])

    # LOGIC AND OTHER CELLS
    rows = []
    for unit in sorted((row for group, row in sums if group == "combinational logic" and row), key=unit_order):
        part = sums[("combinational logic", unit)]
        rows.append([unit, f"{part['count']:,}", milliwatts(part["total"]), milliwatts(part["leakage"])])
        add("combinational logic", unit, part["count"], part["internal"], part["switching"], part["leakage"], part["total"])
    section("Combinational logic", [
        f"Logic cells by unit in {run}, in mW, without the clock network, registers and the buffers below. Cells "
        "named at the top level by synthesis are in the top level row, and the spare gates and ties in the spares row.", "",
        simple_table(["unit", "cells", "total", "leakage"], rows)])
    rows = []
    for group in ("hold buffers", "other buffers at top level"):
        for key in sorted(row for name, row in sums if name == group and row):
            part = sums[(group, key)]
            rows.append([key if group != "hold buffers" else "hold buffers (holdN)", f"{part['count']:,}",
                         milliwatts(part["total"]), milliwatts(part["leakage"])])
            add(group, key, part["count"], part["internal"], part["switching"], part["leakage"], part["total"])
    section("Buffers at top level", [
        f"Cells that the flow adds at the top level, by the names that it gives them, in {run}, in mW.", "",
        simple_table(["cells", "count", "total", "leakage"], rows)])

    # HOLD CLASSES
    by_class = defaultdict(list)
    for row in holds:
        by_class[row["class"]].append(row)
    rows = []
    for name in HOLD_CLASSES:
        members = by_class.get(name, [])
        if not members:
            continue
        rows.append([name, f"{len(members):,}", milliwatts(sum(row["total_w"] for row in members)),
                     HOLD_CAUSES.get(name, "none")])
        add("hold class", name, len(members), total=math.fsum(row["total_w"] for row in members),
            note=HOLD_CAUSES.get(name, "none"))
    hold_w = math.fsum(row["total_w"] for row in holds)
    rows.append(["all", f"{len(holds):,}", milliwatts(hold_w), ""])
    section("Hold buffers by class", [
        f"Hold buffers in {run} by the classes of the hold check script, in mW. The class is taken from the "
        "netlist, not from timing: the cells reached through buffers before and after each hold buffer give its "
        "start and end, and a buffer that serves several ends takes their most common class.", "",
        simple_table(["class", "buffers", "total", "fixed at the cause by"], rows)])

    # LANES
    rows = []
    outside_total = 0.0
    for row in lanes:
        share = outside_share(row["enabled_share"], row["valid_duty"])
        row["outside"] = share
        outside_total += (row["tree_w"] + row["partner_w"]) * share
        rows.append([row["lane"], f"{row['tree_cells']:,}", milliwatts(row["tree_w"]), str(row["partner_cells"]),
                     milliwatts(row["partner_w"]), fraction(row["input_density"]), fraction(row["valid_duty"]),
                     fraction(row["enabled_share"]), fraction(share)])
        add("lane", f"{row['lane']} product trees", row["tree_cells"], total=row["tree_w"], duty=row["valid_duty"],
            toggles=row["input_density"], saving=row["tree_w"] * share,
            note=f"enabled edges per cycle {row['enabled_share']:.6f}, share outside streaming {share:.6f}")
        add("lane", f"{row['lane']} partner broadcast", row["partner_cells"], total=row["partner_w"],
            saving=row["partner_w"] * share)
    share = outside_share(broadcast["enabled_share"], broadcast["valid_duty"])
    outside_total += broadcast["w"] * share
    rows.append(["lead (u_fetch)", "", "", str(broadcast["cells"]), milliwatts(broadcast["w"]),
                 fraction(broadcast["density"]), fraction(broadcast["valid_duty"]), fraction(broadcast["enabled_share"]),
                 fraction(share)])
    add("lane", "lead broadcast", broadcast["cells"], total=broadcast["w"], duty=broadcast["valid_duty"],
        toggles=broadcast["density"], saving=broadcast["w"] * share)
    trees_w = sum(row["tree_w"] for row in lanes)
    row_cells = sum(row["tree_named"] for row in lanes)
    named_rows = ("No cell of the trees has ``g_row`` in its name, since synthesis flattened the lane." if not row_cells
                  else f"{row_cells:,} cells of the trees have ``g_row`` in their names.")
    broadcast_w = broadcast["w"] + sum(row["partner_w"] for row in lanes)
    section("Lanes", [
        f"The product trees and the broadcast into each lane in {run}, in mW. {named_rows} The trees are the cells "
        "on paths from the lane's "
        "``in_lead_q`` and ``in_partner_q`` to its ``product_sum_q`` and ``product_carry_q``, and the broadcast the "
        "cells on paths from ``u_fetch.lead_bin_q`` and ``partner_bins_q`` to those input registers, with the "
        "switching power of the nets that the fetch registers drive. The toggles are those of the input registers' "
        "outputs per cycle (of the fetch registers' outputs in the last row), the valid duty that of "
        "``in_valid_q`` (``bin_valid_q``), and the enabled edges per cycle those of the input clock gate "
        "(``u_output_gate``).", "",
        simple_table(["lane", "tree cells", "trees", "broadcast cells", "broadcast", "toggles", "valid",
                      "enabled", "outside"], rows)])

    # LEAKAGE
    flavors = defaultdict(lambda: [0, 0.0])
    for name, row in instances.items():
        if row["cell"] == SRAM_MASTER or PHYSICAL.match(row["cell"]):
            continue
        flavor = vt_of(row["cell"])
        if flavor is None:
            fail(f"{name}: {row['cell']} has no Vt suffix")
        flavors[flavor][0] += 1
        flavors[flavor][1] += row["leakage"]
    rows = []
    for _, flavor in VT_SUFFIXES:
        count, leakage = flavors[flavor]
        rows.append([flavor, f"{count:,}", microwatts(leakage)])
        add("leakage", flavor, count, leakage=leakage)
    sram_leakage = sum(row["leakage_w"] for row in srams)
    rows.append(["SRAMs", str(len(srams)), microwatts(sram_leakage)])
    rows.append(["all", "", microwatts(table_sum["leakage"])])
    add("leakage", "SRAMs", len(srams), leakage=sram_leakage)
    section("Leakage", [
        f"Leakage at TT by Vt flavor of the standard cells, and of the SRAMs, in {run}, in uW. The leakage of each "
        "group is in the first table.", "",
        simple_table(["cells", "count", "leakage uW"], rows)])

    # CANDIDATE BANKS
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in banks:
        entry = by_unit[row["unit"]]
        entry[0] += row["count"]
        entry[1] += row["clock_w"]
        entry[2] += row["saving_w"]
        entry[3] += row["bound_w"]
        add("free-running bank", row["bank"], row["count"], total=row["total_w"], duty=row["enable"],
            toggles=row["least"], saving=row["saving_w"],
            note=("synchronizer, must sample every edge" if row["synchronizer"] else
                  f"clock pin {row['clock_w'] * 1e3:.6f} mW, busiest bit gives {row['bound_w'] * 1e3:.6f} mW"))
    rows = []
    named = []
    for unit in sorted(by_unit, key=unit_order):
        count, clock_pin, saving, bound = by_unit[unit]
        rows.append([unit, f"{count:,}", milliwatts(clock_pin), milliwatts(saving), milliwatts(bound)])
        if saving > 1e-4:
            named.append(f"{unit} ({saving * 1e3:.4f})")
        add("measure b", unit, count, saving=saving, note=f"clock pin {clock_pin * 1e3:.6f} mW, bound {bound * 1e3:.6f} mW")
    saving_b = math.fsum(row["saving_w"] for row in banks)
    bound_b = math.fsum(row["bound_w"] for row in banks)
    rows.append(["all", f"{sum(entry[0] for entry in by_unit.values()):,}",
                 milliwatts(sum(entry[1] for entry in by_unit.values())), milliwatts(saving_b), milliwatts(bound_b)])
    top = [row for row in banks if row["saving_w"] > 1e-5][:10]
    bank_rows = [[f"``{row['bank']}``", str(row["count"]), milliwatts(row["clock_w"]), fraction(row["enable"]),
                  milliwatts(row["saving_w"])] for row in top]
    section("Free-running registers", [
        f"Measure b by unit in {run}, in mW: the clock pin power of the free-running registers, the saving with the "
        "estimated enable duty, and the bound that the busiest bit of each bank gives. Synchronizers are left out, "
        "since they must sample every edge. The units that would save more than 0.1 mW are "
        f"{' and '.join([', '.join(named[:-1]), named[-1]] if len(named) > 1 else named) or 'none'}.", "",
        simple_table(["unit", "registers", "clock pin", "saving", "bound"], rows), "",
        "The banks that would save most, with their estimated enable duty:", "",
        simple_table(["bank", "registers", "clock pin", "enable", "saving"], bank_rows)])

    # SAVINGS
    saving_c = outside_total
    leakage_low = flavors["LVT"][1] + flavors["SLVT"][1]
    class_text = ", ".join(f"{name} {milliwatts(sum(row['total_w'] for row in by_class[name]))}"
                           for name in HOLD_CLASSES if by_class.get(name))
    rows = [["SRAM clock gating (a)", milliwatts(saving_a)],
            ["gates for free-running registers (b)", milliwatts(saving_b)],
            ["operand isolation of the lanes (c)", milliwatts(saving_c)],
            ["hold buffers removed at their cause (d)", f"at most {milliwatts(hold_w)}"],
            ["Vt swap, leakage at TT (e)", f"at most {milliwatts(leakage_low)}"]]
    add("saving", "a", len(srams), saving=saving_a,
        note=f"gate {gate_w * 1e6:.3f} uW and leaf {leaf_w * 1e6:.3f} uW per SRAM")
    add("saving", "b", saving=saving_b, note=f"bound {bound_b * 1e3:.6f} mW")
    add("saving", "c", saving=saving_c, note=f"trees {trees_w * 1e3:.6f} mW, broadcast {broadcast_w * 1e3:.6f} mW")
    add("saving", "d", len(holds), saving=hold_w, note=class_text)
    add("saving", "e", saving=leakage_low, note="LVT and SLVT leakage")
    section("Planned savings", [
        f"Savings at TT over the workload from the figures of {run}, in mW, each computed as follows.", "",
        f"- Measure a, SRAM clock gating. For each SRAM, ``P_clk * (1 - d_ce) - (P_gate + P_leaf)``, where P_clk is its clock pin power and d_ce "
        f"the duty of ``ce_in``. P_gate is one {GATE_CELL[2]} and P_leaf one {LEAF_CELL[2]}, each clocked at every "
        f"edge of 1 GHz, from the TT Liberty at {CLOCK_SLEW_PS:.0f} ps: {gate_w * 1e6:.2f} uW for the gate into "
        f"{gate_load * 1e15:.1f} fF (the buffer's input and {WIRE_UM:.0f} um of wire) and {leaf_w * 1e6:.2f} uW for the "
        f"buffer into {leaf_load * 1e15:.1f} fF (the SRAM's clock pin and {WIRE_UM:.0f} um of wire), with the run's mean "
        f"wire capacitance of {wire_f_per_um * 1e15:.3f} fF/um. The sign-off's locked "
        f"{SRAM_LOCKED_W * 1e3:.1f} mW per SRAM does not change. An SRAM whose clock pin misses edges is "
        f"already behind a gate of its own and saves nothing more.",
        "- Measure b, clock gates for free-running registers. For each bank of free-running registers, ``P_clk * (1 - d_en)``, where P_clk is the clock pin power of "
        "its registers and ``d_en = 1 - prod(1 - t)`` over its bits, t being the toggles of Q or QN per clock cycle. "
        f"The busiest bit alone gives d_en at least ``max(t)`` and the saving at most {milliwatts(bound_b)}.",
        f"- Measure c, operand isolation of the lanes. ``(P_trees + P_broadcast) * s``, with ``s = max(0, e - v) / e``, where e is the enabled edges per cycle of "
        "the clock gate ahead of the input registers (half the toggles of its GCLK) and v the valid duty. The input "
        "registers, and so the trees, can change only at an enabled edge, and s is the share of enabled edges that "
        "the cycles with the valid high cannot hold. A positive s shows toggles outside streaming. A zero s shows "
        "none from the activity, and it is exact where the gate's enable is the condition that loads the valid. "
        f"The trees take {milliwatts(trees_w)} and the broadcast {milliwatts(broadcast_w)}.",
        f"- Measure d, hold buffers removed at their cause. The power of the hold buffers, by class: {class_text}. Removing a buffer leaves its net to be "
        "driven, so this is a bound.",
        f"- Measure e, cell size and Vt where slack allows. The leakage of the LVT and SLVT cells, {microwatts(flavors['LVT'][1])} and "
        f"{microwatts(flavors['SLVT'][1])} uW, bounds what a swap to RVT can save at TT.", "",
        simple_table(["measure", "saving"], rows)])

    with open(args.out, "w") as handle:
        handle.write("\n".join(text).rstrip() + "\n")
    with open(args.tsv, "w") as handle:
        handle.write("\n".join("\t".join(row) for row in tsv) + "\n")
    print(f"power_budget: {table_sum['total'] * 1e3:.3f} mW in {len(instances):,} instances, "
          f"{(table_sum['total'] + locked) * 1e3:.3f} mW with the locked SRAM power; savings a {milliwatts(saving_a)}, "
          f"b {milliwatts(saving_b)}, c {milliwatts(saving_c)}, d at most {milliwatts(hold_w)}, "
          f"e at most {milliwatts(leakage_low)} mW; {args.out}, {args.tsv}")


def unit_order(unit):
    names = ["g_lane", "u_capture", "u_fetch", "u_fit", "u_ctrl", "u_apb", "u_apb_clock_mux", "reset synchronizers",
             "top level", "spares"]
    for position, name in enumerate(names):
        if unit.startswith(name):
            return (position, unit)
    return (len(names), unit)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="power budget by group from a sign-off run's power by instance")
    parser.add_argument("--instances", required=True, help="the sign-off run's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="the activity that the power was computed with")
    parser.add_argument("--netlist", required=True, help="the routed netlist (Verilog)")
    parser.add_argument("--sram-liberty", required=True, help="the SRAM Liberty view that the power used")
    parser.add_argument("--sram", default="fakeram7_64x256", help="the SRAM master")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--run", required=True, help="name of the sign-off run, for the captions")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", required=True, help="reStructuredText fragment")
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    globals()["SRAM_MASTER"] = args.sram

    for path in (args.instances, args.activity, args.netlist, args.sram_liberty, args.report):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    instances = read_instances(args.instances)
    activity = read_activity(args.activity)
    figures = read_report(args.report)
    netlist = Netlist(args.netlist)

    # LIBRARIES
    wanted = {instance["cell"] for instance in netlist.instances.values()} | {GATE_CELL[2], LEAF_CELL[2]}
    library = {}
    library_files = {}
    for vt in VT_NAMES:
        for group in LIBERTY_GROUPS:
            path = os.path.join(args.liberty_dir, "asap7sc7p5t_" + group.format(vt=vt))
            if not os.path.isfile(path):
                fail(f"{path} is missing")
            found = read_library(path, wanted)
            library.update(found)
            for cell in found:
                library_files[cell] = (group.split("_")[0], vt)
    sram_library = read_library(args.sram_liberty, {SRAM_MASTER})
    if SRAM_MASTER not in sram_library:
        fail(f"{args.sram_liberty} has no {SRAM_MASTER}")
    library.update(sram_library)
    sram_view = sram_library[SRAM_MASTER]
    for cell in (GATE_CELL, LEAF_CELL):
        if library_files.get(cell[2]) != cell[:2]:
            fail(f"{cell[2]} is not in the {cell[0]} {cell[1]} TT Liberty")

    # INSTANCES AGAINST THE NETLIST
    for name, row in instances.items():
        if PHYSICAL.match(row["cell"]):
            continue
        if name not in netlist.instances:
            fail(f"{name} of the instance table is not in the netlist")
        if netlist.instances[name]["cell"] != row["cell"]:
            fail(f"{name} is {row['cell']} in the table and {netlist.instances[name]['cell']} in the netlist")
    for name in netlist.instances:
        if name not in instances:
            fail(f"{name} of the netlist is not in the instance table")

    circuit = Circuit(netlist, library)
    clocks = trace_clocks(circuit)
    groups = assign_groups(instances, circuit, clocks)

    # GROUP SUMS
    table_sum = {part: math.fsum(row[part] for row in instances.values()) for part in ("internal", "switching", "leakage", "total")}
    sums = defaultdict(lambda: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
    for name, (group, row) in groups.items():
        for key in ((group, row), (group, None)):
            sums[key]["count"] += 1
            for part in ("internal", "switching", "leakage", "total"):
                sums[key][part] += instances[name][part]
    group_names = ("SRAMs", "clock tree", "clock gates", "registers", "hold buffers", "other buffers at top level",
                   "combinational logic", "physical cells")
    unknown = {group for group, _ in sums} - set(group_names)
    if unknown:
        fail(f"instances in no listed group: {', '.join(sorted(unknown))}")
    grouped = math.fsum(sums[(group, None)]["total"] for group in group_names)
    if abs(grouped - table_sum["total"]) > TOLERANCE_W:
        fail(f"the groups add up to {grouped * 1e3:.6f} mW, the instance table to {table_sum['total'] * 1e3:.6f} mW")

    # SRAMS
    srams = sram_figures(circuit, instances, activity, sram_view)
    locked = SRAM_LOCKED_W * len(srams)
    sram_parts = math.fsum(row["clock_w"] + row["pins_w"] + row["leakage_w"] for row in srams)
    if abs(sram_parts - sums[("SRAMs", None)]["total"]) > TOLERANCE_W:
        fail("the SRAM parts do not add up to the SRAM instances")

    # REGISTERS AND CLOCK GATES
    registers = register_figures(circuit, instances, activity, library, clocks)
    gates = gate_figures(circuit, instances, activity, clocks, registers)
    banks = candidate_banks(registers)

    # HOLD BUFFERS AND LANES
    holds = hold_figures(circuit, instances, groups)
    lanes, broadcast = lane_figures(circuit, instances, activity)

    # COST OF ONE SRAM CLOCK GATE
    wire_f_per_um = figures["wire_capacitance_TT_pf"] * 1e-12 / figures["wire_length_um"]
    gate_view = library[GATE_CELL[2]]
    leaf_view = library[LEAF_CELL[2]]
    wire_f = WIRE_UM * wire_f_per_um
    gate_load = leaf_view["pins"]["A"]["capacitance"] * leaf_view["capacitance_unit"] + wire_f
    leaf_load = sram_view["pins"]["clk"]["capacitance"] * sram_view["capacitance_unit"] + wire_f
    enabled = {"ENA": True, "SE": False, "GCLK": False, "CLK": False}
    gate_w = cycle_energy(gate_view, "GCLK", "CLK", CLOCK_SLEW_PS, gate_load / gate_view["capacitance_unit"],
                          enabled) * CYCLE_RATE
    leaf_w = cycle_energy(leaf_view, "Y", "A", CLOCK_SLEW_PS, leaf_load / leaf_view["capacitance_unit"], {}) * CYCLE_RATE

    write_outputs(args, figures, instances, table_sum, sums, group_names, srams, locked, registers, gates, banks,
                  holds, lanes, broadcast, gate_w, leaf_w, gate_load, leaf_load, wire_f_per_um, circuit)


if __name__ == "__main__":
    main()
