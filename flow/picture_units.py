import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "u_capture": ("CAPTURE", 0xE15759),
    "u_fetch": ("FETCH", 0xB07AA1),
    "u_fit": ("FIT", 0xEDC948),
    "u_ctrl": ("CONTROL", 0x76B7B2),
    "u_apb": ("APB BRIDGE", 0xD4166A),
}
LANE_COLOURS = [0x4E79A7, 0xF28E2B, 0x59A14F, 0x8CD17D]
TOP_LEVEL = {"u_core_reset", "u_apb_reset", "u_apb_clock_mux"}  # drawn grey with the buffers
GREY = ("BUFFERS, TOP LEVEL", 0xC4C4C4)
SRAM_FRAME = 0x303030
TEXT = 0x202020
MARKER = 0x000000
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")  # LEF classes left out


def fail(message):
    print(f"picture_units FAIL: {message}")
    sys.exit(1)


# Label and colour of the first instance in the name, None for a cell of the top level.
def unit_of(name):
    match = re.match(r"((?:\\.|[^\\./])+)[./]", name)
    if not match:
        return None
    instance = re.sub(r"\\(.)", r"\1", match.group(1))
    if instance in TOP_LEVEL:
        return None
    lane = re.fullmatch(r"g_lane\[(\d+)\]", instance)
    if lane and int(lane.group(1)) < len(LANE_COLOURS):
        return f"LANE {lane.group(1)}", LANE_COLOURS[int(lane.group(1))]
    if instance in UNITS:
        return UNITS[instance]
    fail(f"no colour for the unit {instance} ({name})")


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return macros


def read_def(path):
    units = die = None
    declared = None
    components = []
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            if declared is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            if not head:
                fail(f"cannot parse the component {statement.strip()}")
            location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
            components.append((head.group(1), head.group(2), location))
            statement = ""
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        fail(f"{path} declares {declared} components, {len(components)} were read")
    return units, die, components


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF files")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000, help="image width in pixels")
parser.add_argument("--markers", help="the global router's congestion report, drawn as frames")
args = parser.parse_args()

for path in [args.def_file] + args.lef + ([args.markers] if args.markers else []):
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# CELLS BY UNIT
macros = read_lef(args.lef)
def_units, die, components = read_def(args.def_file)
scale = 1000.0 / def_units

cells = {}
srams = []
left_out = 0
for name, master, location in components:
    if master not in macros or macros[master]["size"] is None:
        fail(f"{master} of {name} is not in the LEF files")
    kind = macros[master]["class"] or ""
    if kind.startswith(PHYSICAL):
        left_out += 1
        continue
    if location is None:
        fail(f"{name} is not placed")
    width, height = (round(value * 1000) for value in macros[master]["size"])
    if location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = round(location[0] * scale), round(location[1] * scale)
    box = db.Box(x, y, x + width, y + height)
    unit = unit_of(name) or GREY
    if kind.startswith("BLOCK"):
        srams.append((unit, box))
    else:
        cells.setdefault(unit, []).append(box)

lanes = sorted(unit for unit in cells if unit[0].startswith("LANE"))
missing = [label for label, colour in UNITS.values() if (label, colour) not in cells]
if not lanes or missing:
    fail(f"no cells in {', '.join(missing) or 'any lane'}")
if not srams:
    fail("no SRAM (LEF class BLOCK) in the DEF")
legend = lanes + [UNITS[instance] for instance in UNITS] + [GREY]

# LAYOUT
# Every colour is a layer of its own, and the view draws later layers over earlier ones.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
die_box = db.Box(*(round(value * scale) for value in die))
layers = []
labels = db.Region()


def layer(colour, fill=True, frame=None, width=1):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, colour, fill, frame if frame is not None else colour, width))
    return top.shapes(index)


def text(string, x, y, height, centre=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height * layout.dbu / 0.7)  # the font is 0.7 um high
    if centre:
        x -= region.bbox().width() / 2
        y -= region.bbox().height() / 2
    labels.insert(region.moved(round(x), round(y)))
    return region.bbox().width()


layer(0x606060, fill=False).insert(die_box)
unit_shapes = {}
for unit in legend:
    unit_shapes[unit] = layer(unit[1])
    for box in cells.get(unit, []):
        unit_shapes[unit].insert(box)

# Each SRAM is filled with a pale shade of its unit's colour.
sram_shapes = {}
for unit, box in srams:
    if unit not in sram_shapes:
        red, green, blue = (unit[1] >> 16) & 255, (unit[1] >> 8) & 255, unit[1] & 255
        tint = sum(round(255 - 0.4 * (255 - part)) << shift
                   for part, shift in ((red, 16), (green, 8), (blue, 0)))
        sram_shapes[unit] = layer(tint, frame=SRAM_FRAME, width=2)
    sram_shapes[unit].insert(box)
    text(unit[0], box.center().x, box.center().y, 4600, centre=True)

# CONGESTION
# Each gcell edge over its capacity is framed, at least 2 um wide so that it shows.
markers = []
if args.markers:
    with open(args.markers) as report:
        text_of_report = report.read()
    reported = text_of_report.count("violation type:")
    for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text_of_report):
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in match.groups())
        grow_x, grow_y = max(0, 2000 - (x1 - x0)) // 2, max(0, 2000 - (y1 - y0)) // 2
        markers.append(db.Box(x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y))
    if len(markers) != reported:
        fail(f"{args.markers}: {reported} violations, {len(markers)} boxes read")
    marker_shapes = layer(MARKER, fill=False, width=2)
    for box in markers:
        marker_shapes.insert(box)

# LEGEND
# Entries run left to right under the die and wrap at its width.
swatch = 5000
spacing = 7000
row_height = 9000
x = die_box.left
y = die_box.bottom - 4000 - row_height
entries = [(unit[0], unit_shapes[unit]) for unit in legend] + [("SRAM", layer(0xFFFFFF, frame=SRAM_FRAME, width=2))]
if args.markers:
    entries.append(("OVERFLOW", layer(0xFFFFFF, frame=MARKER, width=2)))
for label, shapes in entries:
    width = swatch + 2000 + len(label) * 600 * 5000 // 700
    if x + width > die_box.right:
        x = die_box.left
        y -= row_height
    shapes.insert(db.Box(x, y, x + swatch, y + swatch))
    x += swatch + 2000 + text(label, x + swatch + 2000, y, 5000) + spacing
layer(TEXT).insert(labels)

# PICTURE
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for index, colour, fill, frame, width in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = 2000
target = db.Box(die_box.left - margin, y - margin, die_box.right + margin, die_box.top + margin).to_dtype(layout.dbu)
height = round(args.width * target.height() / target.width())
try:
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, target, False)
except RuntimeError as error:
    fail(str(error))
if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
    fail(f"no image written to {args.out}")

# REPORT
print(f"{'unit':<24} {'cells':>7}")
for unit in legend:
    print(f"{unit[0]:<24} {len(cells.get(unit, [])):>7}")
print(f"{'SRAM':<24} {len(srams):>7}")
print(f"{'fill and taps, left out':<24} {left_out:>7}")
coloured = sum(len(cells[unit]) for unit in legend[:-1])
print(f"picture_units PASS: {coloured} cells in {len(legend) - 1} units, {len(cells.get(GREY, []))} grey, "
      f"{len(srams)} SRAMs, {len(markers)} overflow frames, {args.width} x {height} px in {args.out}")
