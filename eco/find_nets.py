#!/usr/bin/env python3
"""Find the nets of the release 1.1 netlist that the saturation ECO joins.

Synthesis keeps register names but not the names of combinational nets, so each net
that the patch needs is found by its function: every register and SRAM output of the
netlist is given values drawn to suit the fit's run settings, the combinational logic is
evaluated bit-parallel from the Liberty functions, and each target function of the RTL
is compared with every net, in both polarities. A target that matches no net, or a net
whose match rests on too few samples of each value, fails the run.

Writes a Tcl file of net names (eco/saturation_nets.tcl) that the ECO stage sources.
"""
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

LANES = 3
COMPONENTS = 8
SELECT_COPIES = 16
MASK_BITS = 14
WORD_STATUS = 2
WORD_ID = 0


# LIBERTY
def block_end(text, start):
    """The index just past the brace that closes the group opened before start"""
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = text[match.end():block_end(text, match.end())]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = (sequential, pins)
    return cells


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"(\w)\s+(\w)", r"\1 & \2", text)
    text = re.sub(r"(\w)\s+\(", r"\1 & (", text)
    text = re.sub(r"\)\s+(\w)", r") & \1", text)
    return text.strip()


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {"input": set(), "output": set()}
    for kind, body in re.findall(r"\b(input|output)\s+([^;]*);", text):
        for item in re.findall(r"(\\\S+|[\w\[\]:]+)", re.sub(r"\[\d+:\d+\]", "", body)):
            ports[kind].add(item.lstrip("\\"))
    buses = {}
    for kind, msb, lsb, name in re.findall(r"\b(input|output)\s*\[(\d+):(\d+)\]\s*(\S+)\s*;", text):
        buses[name] = (int(msb), int(lsb))
        ports[kind].discard(name)
        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
            ports[kind].add(f"{name}[{bit}]")
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        instances.append((cell, name.lstrip("\\"), pins))
    return ports, instances


class Netlist:
    def __init__(self, netlist_path, liberty):
        self.ports, self.instances = read_netlist(netlist_path)
        self.liberty = liberty
        self.drivers = {}
        self.sources = {}    # cut point net -> (kind, instance name)
        self.flop_output = {}
        self.d_net = {}
        for cell, name, pins in self.instances:
            sequential, cell_pins = liberty.get(cell, (True, {}))
            for pin, net in pins.items():
                direction, function = cell_pins.get(pin, ("output" if cell not in liberty else None, None))
                if direction != "output" or not net:
                    continue
                if sequential or function is None:
                    self.sources[net] = (cell, name, pin)
                    if sequential:
                        self.flop_output[register_name(name)] = net
                else:
                    inputs = {other: pins.get(other, "") for other, (kind, _) in cell_pins.items() if kind == "input"}
                    self.drivers[net] = (cell, name, compile(python_expression(function), name, "eval"), inputs)
            if sequential and "D" in pins:
                self.d_net[register_name(name)] = pins["D"]
        for port in self.ports["input"]:
            self.sources[port] = ("port", port, "")

    def evaluate(self, values, mask):
        cache = dict(values)
        order = []
        for start in self.drivers:
            if start in cache:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in cache:
                    continue
                if expanded:
                    cell, name, code, inputs = self.drivers[net]
                    scope = {pin: cache.get(input_net, 0) for pin, input_net in inputs.items()}
                    cache[net] = eval(code, {}, scope) & mask
                    continue
                stack.append((net, True))
                for input_net in self.drivers[net][3].values():
                    if input_net not in cache and input_net in self.drivers:
                        stack.append((input_net, False))
            order.append(start)
        return cache


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


# SAMPLES
def draw_samples(netlist, count, seed):
    generator = random.Random(seed)
    register = {}

    def set_bit(name, sample, value):
        register[name] = register.get(name, 0) | (int(value) << sample)

    # Each copy of the lane select gets a lane of its own, so that a net is tied to one copy.
    lanes = []
    shifts = []
    words = []
    access = []
    mapped = [0x000, 0x001, 0x002, 0x003, 0x004, 0x005, 0x006, 0x008, 0x009, 0x00A, 0x00B, 0x00C, 0x00D]
    mapped += [0x040 + 0x10 * lane + index for lane in range(4) for index in range(16)]
    for sample in range(count):
        copies = [generator.choice([0, 1, 2, 0, 1, 2, None]) for copy in range(SELECT_COPIES)]
        shift = generator.choice(list(range(0, 18)) + [generator.randrange(18, 32)])
        lanes.append(copies)
        shifts.append(shift)
        sample_words = []
        for lane_index in range(LANES):
            lane_words = []
            for component in range(COMPONENTS):
                width = generator.randrange(1, 33)
                value = generator.randrange(-(1 << (width - 1)), 1 << (width - 1)) & 0xFFFFFFFF
                lane_words.append(value)
                for bit in range(32):
                    set_bit(f"g_lane[{lane_index}].u_lane.acc_q[{32 * component + bit}]", sample, (value >> bit) & 1)
            sample_words.append(lane_words)
        words.append(sample_words)
        for copy in range(SELECT_COPIES):
            for lane_index in range(LANES):
                set_bit(f"u_fit.wait_select_q[{copy * LANES + lane_index}]", sample, copies[copy] == lane_index)
        mask = (((1 << MASK_BITS) - 1) << shift) & ((1 << MASK_BITS) - 1)
        for bit in range(MASK_BITS):
            set_bit(f"u_fit.overflow_mask_q[{bit}]", sample, (mask >> bit) & 1)
        word = generator.choice([WORD_ID, WORD_STATUS, generator.choice(mapped), generator.randrange(1024)])
        access.append(word)
        for bit in range(10):
            set_bit(f"u_ctrl.access_word_q[{bit}]", sample, (word >> bit) & 1)
    return register, lanes, shifts, words, access


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--samples", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, liberty)
    count = args.samples
    mask = (1 << count) - 1
    register, lanes, shifts, words, access = draw_samples(netlist, count, args.seed)

    # Every register output not drawn above gets random bits. The flops hold the register's
    # value and give its complement on QN.
    generator = random.Random(args.seed + 1)
    values = {}
    for net, (cell, name, pin) in netlist.sources.items():
        values[net] = generator.getrandbits(count)
    for name, net in netlist.flop_output.items():
        if name in register:
            values[net] = ~register[name] & mask
    cache = netlist.evaluate(values, mask)

    def bits(function):
        result = 0
        for sample in range(count):
            if function(sample):
                result |= 1 << sample
        return result

    # The upper half of a component, which holds every bit that the clip test reads, takes
    # its lane from select copy 2i+1.
    def clipped(sample, component):
        lane = lanes[sample][2 * component + 1]
        if lane is None:
            return False
        value = words[sample][lane][component]
        signed = value - (1 << 32) if value >> 31 else value
        shifted = signed >> shifts[sample]
        return not -131072 <= shifted <= 131071

    def state(name):
        return ~values[netlist.flop_output[name]] & mask

    rst = state("u_core_reset.rst_q")
    valid = state("u_fit.valid_q[2]")
    hold_front = state("u_fit.hold_local_q[1]")
    targets = {}
    for component in range(COMPONENTS):
        targets[f"clip_{component}"] = bits(lambda s, c=component: clipped(s, c))
    targets["clip_any"] = bits(lambda s: any(clipped(s, c) for c in range(COMPONENTS)))
    targets["sat_enable"] = rst | (valid & ~hold_front & mask)
    targets["reset"] = rst
    is_id = bits(lambda s: access[s] == WORD_ID)
    is_status = bits(lambda s: access[s] == WORD_STATUS)
    targets["is_id"] = is_id
    targets["is_status"] = is_status
    targets["is_id_out_of_reset"] = is_id & ~rst & mask
    targets["is_status_out_of_reset"] = is_status & ~rst & mask
    targets["scan_en"] = values["scan_en"]
    for lane in range(LANES):
        targets[f"lane_select_{lane}"] = state(f"u_fit.wait_select_q[{(SELECT_COPIES - 1) * LANES + lane}]")

    # Coverage of each target: both values must be seen often
    failures = []
    for name, value in targets.items():
        ones = bin(value).count("1")
        if ones < count // 20 or count - ones < count // 20:
            failures.append(f"{name}: {ones} of {count} samples are 1, too few of one value to judge")

    # Nets that the patch can do without: it builds them from spare gates where none exists
    optional = {"clip_any", "is_status_out_of_reset"}

    # The reset and the scan enable are taken from their buffer trees alone, whose nets are
    # equal to the source by construction and not only on these samples.
    tree_roles = {"reset": "u_core_reset.rst_q", "scan_en": "scan_en"}

    def in_tree(net, source):
        for depth in range(64):
            if net in netlist.drivers:
                cell, name, code, inputs = netlist.drivers[net]
                if not re.match(r"^(BUF|INV|HB)", cell) or len(inputs) != 1:
                    return False
                net = next(iter(inputs.values()))
                continue
            origin = netlist.sources.get(net)
            return origin is not None and (register_name(origin[1]) == source or origin[1] == source)
        return False

    matches = defaultdict(list)
    for net, value in cache.items():
        for name, target in targets.items():
            if name in tree_roles and not in_tree(net, tree_roles[name]):
                continue
            if value == target:
                matches[name].append((net, "true"))
            elif value == (~target & mask):
                matches[name].append((net, "inverted"))

    with open(args.out, "w") as out:
        out.write("# Generated by eco/find_nets.py from the release 1.1 netlist; do not edit.\n")
        out.write(f"# {count} samples, seed {args.seed}. Each entry: net, polarity against the target, driver.\n")
        out.write("set eco_nets [dict create]\n")
        for name in targets:
            found = matches.get(name, [])
            if not found and name not in optional:
                failures.append(f"{name}: no net matches")
            entries = []
            for net, polarity in sorted(found):
                driver = netlist.drivers.get(net, netlist.sources.get(net, ("?", "?")))
                entries.append(f"{{{{{net}}} {polarity} {{{driver[1]}}} {driver[0]}}}")
            out.write(f"dict set eco_nets {name} [list {' '.join(entries)}]\n")
            print(f"find_nets: {name}: {len(found)} nets" + (f", first {found[0][0]} ({found[0][1]})" if found else ""))
        for bit in (4, 5, 8, 9, 10):
            net = netlist.d_net.get(f"u_ctrl.read_register_q[{bit}]")
            if net is None:
                failures.append(f"read_register_q[{bit}] has no D net")
            out.write(f"dict set eco_nets read_register_d_{bit} [list {{{{{net}}} true {{}} {{}}}}]\n")
    for failure in failures:
        print(f"find_nets: {failure}")
    print(f"find_nets {'FAIL' if failures else 'PASS'}: {len(targets)} targets, {len(failures)} failures, {args.out}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
