#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import os
import re
import subprocess
import sys
import tomllib

import klayout.db as db

CLOCKS = {"core_clk": ["*"], "apb_clk": ["apb_*", "irq"]}
RESETS = ["core_rst_n", "apb_rst_n"]
STATIC = ["scan_mode", "scan_en"]          # under case analysis in func, so without arcs
SOUTH_CENTRE = ["tap_valid", "tap_sof", "freeze", "tap_req"]
TAP_BUS = "tap_data"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SAMPLE_INPUTS = ["tap_data[0]", "tap_valid", "freeze", "apb_psel", "apb_pwdata[0]"]
SAMPLE_OUTPUTS = ["tap_req", "apb_prdata[0]", "apb_pready", "irq"]
TRANSITION = 20.0                        # ps, at every pin where a figure is printed
LOAD = 5.0                               # fF, the budgeted output load

failures = []


def check(ok, text):
    print(("ok    " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)
    return ok


def clock_of(port):
    for clock in ["apb_clk", "core_clk"]:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in CLOCKS[clock]):
            return clock


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# NETLIST PORTS
def netlist(path, top):
    text = read_text(path)
    start = text.index(f"module {top} ")
    body = text[start:text.index("endmodule", start)]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    pins = {}
    for match in re.finditer(r"\.\w+\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", body):
        name = match.group(1).strip().lstrip("\\")
        pins[name] = pins.get(name, 0) + 1
    return ports, pins


# ABSTRACT
def check_lef(path, top, die, ports, pin_layer, supply_layer):
    text = read_text(path)
    macro = re.search(rf"MACRO {re.escape(top)}\b(.*?)END {re.escape(top)}\b", text, re.S)
    if not check(macro is not None, f"lef: macro {top} in {path}"):
        return
    body = macro.group(1)
    size = tuple(float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
    check(size == die, f"lef: SIZE {size[0]} x {size[1]} um against the die {die[0]} x {die[1]} um")
    pins = {}
    for name, pin in re.findall(r"PIN (\S+)(.*?)END \1\s", body, re.S):
        use = re.search(r"USE (\w+)", pin).group(1)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin, re.S):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rects):
                shapes.append((layer, *map(float, rect)))
        pins[name] = (use, shapes)
    signals = {name for name, (use, _) in pins.items() if use == "SIGNAL"}
    check(signals == set(ports), f"lef: {len(signals)} signal pins, {len(ports)} netlist ports, "
          f"{len(signals ^ set(ports))} in one only {sorted(signals ^ set(ports))[:4]}")

    south = {name for name in signals if name.startswith(TAP_BUS + "[") or name in SOUTH_CENTRE}
    misplaced = []
    for name in sorted(signals):
        edge = "south" if name in south else "north"
        for layer, x0, y0, x1, y1 in pins[name][1]:
            on_edge = y0 == 0 if edge == "south" else y1 == die[1]
            if layer != pin_layer or not on_edge:
                misplaced.append(f"{name} {layer} ({x0}, {y0})")
    check(not misplaced, f"lef: {len(south)} pins on the south edge and {len(signals - south)} on the north, "
          f"all on {pin_layer}; {len(misplaced)} off {misplaced[:3]}")

    centre = {name: (shapes[0][1] + shapes[0][3]) / 2 for name, (_, shapes) in pins.items() if shapes}
    bus = sorted((int(name[len(TAP_BUS) + 1:-1]), centre[name]) for name in signals if name.startswith(TAP_BUS + "["))
    rising = all(a[1] < b[1] for a, b in zip(bus, bus[1:]))
    middle = len(bus) // 2
    between = bool(bus) and all(bus[middle - 1][1] < centre.get(name, -1) < bus[middle][1] for name in SOUTH_CENTRE)
    if check(bool(bus) and rising and between, f"lef: {TAP_BUS}[0] to [{len(bus) - 1}] from west to east, "
             f"{', '.join(SOUTH_CENTRE)} between bits {middle - 1} and {middle}"):
        print(f"figure pins {TAP_BUS}[0:{middle - 1}] {bus[0][1]:.2f} to {bus[middle - 1][1]:.2f} um, "
              + ", ".join(f"{name} {centre[name]:.2f}" for name in SOUTH_CENTRE)
              + f", {TAP_BUS}[{middle}:{len(bus) - 1}] {bus[middle][1]:.2f} to {bus[-1][1]:.2f} um")
        scan = sorted(centre[name] for name in signals - south if name.startswith("scan_in") or name.startswith("scan_out"))
        group = sorted(centre[name] for name in signals - south if not name.startswith(("scan_in", "scan_out")))
        print(f"figure pins north group {group[0]:.2f} to {group[-1]:.2f} um, core_clk {centre.get('core_clk', 0):.2f}, "
              f"scan pins {scan[0]:.2f} to {scan[-1]:.2f} um")

    for net, use in SUPPLIES.items():
        shapes = pins.get(net, ("", []))[1]
        layers = {shape[0] for shape in shapes}
        xs = sorted(shape[1] for shape in shapes)
        widths = sorted({round(shape[3] - shape[1], 3) for shape in shapes})
        pitches = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
        check(bool(shapes) and pins[net][0] == use and layers == {supply_layer},
              f"lef: {net} ({use}) {len(shapes)} straps on {sorted(layers)}, width {widths} um, pitch {pitches} um, "
              f"first centred at {(xs or [0])[0] + (widths or [0])[0] / 2:.2f} um")


# TIMING MODELS
def liberty_pins(path):
    text = read_text(path)
    header = {key: float(value) for key, value in re.findall(r"nom_(voltage|temperature) : ([-\d.]+);", text)}
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d : (\w+);", body)
        indices = [[float(v) for v in index.split(",")] for index in re.findall(r'index_\d\("([^"]+)"\)', body)]
        templates[name] = list(zip(variables, indices))
    pins = {}
    for block in re.split(r"\n\s*pin\(", text)[1:]:
        name = block[1:block.index('"', 1)]
        arcs = []
        for timing in re.split(r"timing\(\) \{", block)[1:]:
            related = re.search(r'related_pin : "([^"]+)"', timing)
            tables = {}
            for kind, template, values in re.findall(r"(\w+)\((\w+)\) \{\s*values\(([^;]*)\);", timing):
                rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', values)]
                tables[kind] = (templates.get(template, []), rows)
            arcs.append({"related": related.group(1) if related else None,
                         "type": re.search(r"timing_type : (\w+);", timing).group(1),
                         "early": "sdf_cond" in timing, "tables": tables})
        pins[name] = {"clock": re.search(r"clock : true;", block.split("timing()")[0]) is not None, "arcs": arcs}
    return header, pins


# Linear interpolation in a table of one or two dimensions, by the variables' names
def lookup(table, point):
    axes, rows = table
    if not axes:
        return rows[0][0]
    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        for i in range(len(index) - 1):
            if value <= index[i + 1] or i == len(index) - 2:
                share = (value - index[i]) / (index[i + 1] - index[i])
                return [(i, 1 - share), (i + 1, share)]
    first = weights(axes[0][1], point[axes[0][0]])
    second = weights(axes[1][1], point[axes[1][0]]) if len(axes) > 1 else [(0, 1.0)]
    if len(axes) == 1:
        return sum(w * rows[0][i] for i, w in first)
    return sum(w1 * w2 * rows[i][j] for i, w1 in first for j, w2 in second)


# The larger of rise and fall, or the smaller for an early arc
def arc_value(arc, kinds):
    point = {"related_pin_transition": TRANSITION, "constrained_pin_transition": TRANSITION,
             "input_net_transition": TRANSITION, "total_output_net_capacitance": LOAD}
    values = [lookup(arc["tables"][kind], point) for kind in kinds if kind in arc["tables"]]
    return min(values) if arc["early"] else max(values)


def find_arc(pin, kind, related, early=False):
    for arc in pin["arcs"]:
        if arc["type"] == kind and arc["related"] == related and arc["early"] == early:
            return arc


def check_liberty(path, corner, cell_header, ports, unread):
    if not check(os.path.isfile(path), f"lib {corner}: {path}"):
        return {}
    header, pins = liberty_pins(path)
    check(header == cell_header, f"lib {corner}: {header.get('voltage')} V, {header.get('temperature')} C, "
          f"as the cell library ({cell_header.get('voltage')} V, {cell_header.get('temperature')} C)")
    check(set(pins) == set(ports), f"lib {corner}: {len(pins)} pins for {len(ports)} ports")
    missing = []
    for name, direction in sorted(ports.items()):
        pin = pins.get(name, {"clock": False, "arcs": []})
        clock = clock_of(name)
        if name in CLOCKS:
            needed = [] if pin["clock"] else ["clock : true"]
            needed += [kind for kind in ["min_clock_tree_path", "max_clock_tree_path"] if not find_arc(pin, kind, None)]
        elif name in RESETS:
            needed = [] if find_arc(pin, "setup_rising", clock) else ["setup_rising"]
        elif name in STATIC or name in unread:
            needed = [] if not pin["arcs"] else ["no arcs"]
        elif direction == "input":
            needed = [kind for kind in ["setup_rising", "hold_rising"] if not find_arc(pin, kind, clock)]
        else:
            needed = [] if find_arc(pin, "rising_edge", clock) else ["rising_edge"]
        if needed:
            missing.append(f"{name}: {' '.join(needed)}")
    check(not missing, f"lib {corner}: clocks {' '.join(CLOCKS)}, setup and hold on the inputs, clock-to-output on "
          f"the outputs, none on {len(unread)} unread and {len(STATIC)} static inputs; {len(missing)} wrong {missing[:3]}")
    return pins


# FIGURES
def print_figures(models):
    for corner, pins in models.items():
        for clock in CLOCKS:
            pin = pins[clock]
            low = arc_value(find_arc(pin, "min_clock_tree_path", None), ["cell_rise"])
            high = arc_value(find_arc(pin, "max_clock_tree_path", None), ["cell_rise"])
            print(f"figure {corner} {clock} insertion {low:.1f} to {high:.1f} ps")
        for name in SAMPLE_INPUTS:
            setup = arc_value(find_arc(pins[name], "setup_rising", clock_of(name)), ["rise_constraint", "fall_constraint"])
            hold = arc_value(find_arc(pins[name], "hold_rising", clock_of(name)), ["rise_constraint", "fall_constraint"])
            print(f"figure {corner} {name} setup {setup:.1f} hold {hold:.1f} ps")
        for name in SAMPLE_OUTPUTS:
            late = arc_value(find_arc(pins[name], "rising_edge", clock_of(name)), ["cell_rise", "cell_fall"])
            early = arc_value(find_arc(pins[name], "rising_edge", clock_of(name), True), ["cell_rise", "cell_fall"])
            print(f"figure {corner} {name} clock-to-output {early:.1f} to {late:.1f} ps")


# CONSTRAINTS
def check_sdc(path, ports, limits, period):
    text = read_text(path).replace("\\\n", " ")
    check(not re.search(r"^\s*source\b|at_mean_arrival", text, re.M), f"sdc: {path} sources no helper")
    delays = {}
    for line in text.splitlines():
        match = re.match(r"set_(input|output)_delay (\S+) .*-(max|min) .*get_ports \{(\S+)\}\]$", line)
        if match:
            delays[(match.group(4), match.group(1), match.group(3))] = float(match.group(2))
    drivers = {port: cell for cell, port in re.findall(r"^set_driving_cell .*-lib_cell (\S+) .*get_ports \{(\S+)\}\]$", text, re.M)}
    loads = {port: float(load) for load, port in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", text, re.M)}
    clocks = set(re.findall(r"^create_clock .*get_ports \{(\S+)\}\]$", text, re.M))
    unbounded = set()
    for command in re.findall(r"^set_max_delay .*-from (.*)$", text, re.M):
        unbounded.update(re.findall(r"get_ports \{(\S+)\}", command))
    wrong = []
    for name, direction in sorted(ports.items()):
        side = "input" if direction == "input" else "output"
        for entry in limits:
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]):
                continue
            if "driver" in entry and side == "input" and drivers.get(name) != entry["driver"]:
                wrong.append(f"{name} driver {drivers.get(name)}")
            if "load_ff" in entry and side == "output" and loads.get(name) != entry["load_ff"]:
                wrong.append(f"{name} load {loads.get(name)}")
            if name in clocks or name in unbounded:
                continue
            budget = entry.get(f"{side}_ns")
            budget = [1000 * value for value in budget] if budget else None
            if f"{side}_pct" in entry:
                budget = [period * value / 100 for value in entry[f"{side}_pct"]]
            if budget:
                found = [delays.get((name, side, "min")), delays.get((name, side, "max"))]
                if found != budget:
                    wrong.append(f"{name} {side} {found} for {budget}")
    check(not wrong, f"sdc: port delays, drivers and loads of {len(ports)} ports against the budgets; "
          f"{len(wrong)} wrong {wrong[:3]}")


def read_in_sta(sta, netlist_path, sdc, top, corner, cell_files, scratch):
    script = os.path.join(scratch, f"sdc_{corner}.tcl")
    with open(script, "w") as handle:
        for path in cell_files:
            handle.write(f"read_liberty {{{path}}}\n")
        handle.write(f"read_verilog {{{netlist_path}}}\nlink_design {top}\nputs SDC_BEGIN\n")
        handle.write(f"if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{ puts \"Error: $message\" }}\nputs SDC_END\n")
    result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    output = result.stdout + result.stderr
    after = output.split("SDC_BEGIN", 1)[-1] if "SDC_BEGIN" in output else ""
    messages = [line for line in after.splitlines() if re.match(r"(Error|Warning)", line)]
    check("SDC_END" in after and not messages, f"sdc: read at {corner} in plain STA with the netlist; {len(messages)} "
          f"messages {messages[:2]}")


def cell_liberty(platform, corner, sram):
    files = []
    for vt in ["RVT", "LVT", "SLVT"]:
        for group in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
            files += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*"))[-1:]
    return files + [f"{platform}/lib/NLDM/{sram}.lib"]


# PARASITICS
def check_spef(path, top, ports, pins):
    names = {}
    nets = set()
    design = None
    section = None
    with open(path) as handle:
        for line in handle:
            if re.match(r"\*[A-Z]", line):
                section = line.split()[0]
            if section == "*DESIGN":
                design = line.split('"')[1]
            elif section == "*D_NET":
                key = line.split()[1]
                nets.add(names.get(key, key))
            elif section == "*NAME_MAP" and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
    wired = {name for name, count in pins.items() if count + (name in ports) >= 2} | set(ports)
    missing = sorted(wired - nets)
    check(design == top and not missing, f"spef: design {design}, {len(nets)} nets for {len(wired)} netlist nets "
          f"with two pins or a port; {len(missing)} missing {missing[:3]}")


# LAYOUT
def check_gds(path, top, die, empty):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if tops else None
    size = (round(box.width(), 3), round(box.height(), 3)) if box else None
    check(tops == [top] and size == die, f"gds: top cells {tops}, {size} um")
    blank = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    check(blank == sorted(empty), f"gds: empty cells {blank}, for {sorted(empty)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die")
    parser.add_argument("--config", required=True, help="sign-off configuration, for port budgets and unread inputs")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--sram", default="fakeram7_64x256")
    parser.add_argument("--pin-layer", default="M5")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--sdc", help="the grade's constraints view, in place of TOP.sdc")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--scratch", default="/tmp")
    args = parser.parse_args()

    files = {kind: os.path.join(args.views, args.top + kind) for kind in [".v", ".lef", ".sdc", ".spef", ".gds"]}
    if args.sdc:
        files[".sdc"] = args.sdc
    absent = [path for path in list(files.values()) + [args.def_file, args.config] if not os.path.isfile(path)]
    if absent:
        print(f"check_views FAIL: missing {' '.join(absent)}")
        sys.exit(1)

    # The configuration's includes add up: the locked limits and the part that both grades share.
    config = tomllib.load(open(args.config, "rb"))
    root = os.path.dirname(os.path.dirname(os.path.abspath(args.config)))
    includes = config["include"] if isinstance(config["include"], list) else [config["include"]]
    parts = [config] + [tomllib.load(open(os.path.join(root, path), "rb")) for path in includes]
    limits = next(part for part in parts[1:] if "timing" in part)
    period = min(1000 * clock["period_ns"] for clock in limits["timing"]["clock"] if "func" in clock["modes"])
    ports, pins = netlist(files[".v"], args.top)
    allowed = [name for part in parts for entry in part.get("allow", []) if entry["what"] == "unread_input"
               for name in entry["names"]]
    unread = {port for port in ports if port in allowed or port.split("[")[0] in allowed}

    definition = read_text(args.def_file)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
    corners = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", definition).groups()
    die = (round((float(corners[2]) - float(corners[0])) / scale, 3), round((float(corners[3]) - float(corners[1])) / scale, 3))

    check_lef(files[".lef"], args.top, die, ports, args.pin_layer, args.supply_layer)
    models = {}
    for corner in args.corners:
        cell_files = cell_liberty(args.platform, corner, args.sram)
        cell_header = {key: float(value) for key, value in
                       re.findall(r"nom_(voltage|temperature) : ([-\d.]+);", read_text(cell_files[0]))}
        library = os.path.join(args.views, f"{args.top}_{corner}.lib")
        models[corner] = check_liberty(library, corner, cell_header, ports, unread)
        read_in_sta(args.sta, files[".v"], files[".sdc"], args.top, corner, cell_files, args.scratch)
    # A fast cell takes about 60% of its slow delay, so a fast model that kept the slow
    # clock-to-output, as one written with both corners loaded does, stands out.
    if all(models.get(corner) for corner in ["SS", "FF"]):
        slow = [name for name, direction in ports.items() if direction == "output" and
                arc_value(find_arc(models["FF"][name], "rising_edge", clock_of(name)), ["cell_rise", "cell_fall"]) >
                0.8 * arc_value(find_arc(models["SS"][name], "rising_edge", clock_of(name)), ["cell_rise", "cell_fall"])]
        check(not slow, f"lib FF: every clock-to-output under 0.8 of its SS value; {len(slow)} not {slow[:3]}")
    check_sdc(files[".sdc"], ports, limits["timing"]["port"], period)
    check_spef(files[".spef"], args.top, ports, pins)
    check_gds(files[".gds"], args.top, die, [args.sram])
    if all(models.get(corner) for corner in ["SS", "FF"]) and not failures:
        print_figures(models)

    if failures:
        print(f"check_views FAIL: {len(failures)} items failed in {args.views}")
        sys.exit(1)
    print(f"check_views PASS: GDS, abstract, netlist, {len(models)} timing models, parasitics and constraints of {args.top}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, AttributeError, IndexError, TypeError) as error:
        print(f"check_views FAIL: a view could not be read ({type(error).__name__}: {error})")
        sys.exit(1)
