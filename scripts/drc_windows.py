"""Which of the die's DRC windows each sign-off draw judged, and what is left unjudged.

The sign-off command's drc group cuts the die into windows of about 10 um, runs the deck on a
draw of them, and leaves each window's clip in its drc folder as windowN.gds. Its report names
the draw's size but not the windows, so this script places each clip from its content. The die
is cut into ceil(width / 10) by ceil(height / 10) equal windows. For each layer whose shapes in
the clip span no more than 13 um either way, the extent's centre is taken, weighted by the
extent's area; the clip goes to the window that holds the weighted mean. Over the SRAMs, which
have no layout, a clip holds the SRAM grid's straps and one tap cell at the stack's edge, and
the weights let the straps decide. A clip is marked uncertain where the median of the layers'
centres falls in another window. The
placement is the project's reading of the clips, not a statement of the sign-off command.

    python3 scripts/drc_windows.py --die 284.58 142.29 --out runs/drc_windows.csv \
        DRAW_NAME=build/signoff/drc_seed2 ...

Each folder must hold report.json, whose drc check passed or failed, and its windowN.gds files.
A draw counts a window as clean only when its drc check passed with no violation. The output
lists every window with the draws that judged it; the last line gives the coverage. It fails on
a missing folder, report or clip, on a clip that maps to no window or to one already taken in
the same draw, and on a draw whose clip count differs from the windows it says it ran.

--previous MAP keeps the draws of an earlier map of the same layout, whose folders may be gone,
with the flags that it gives each window; it fails on a map of another die or on a line that it
cannot read.
"""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"drc_windows FAIL: {message}")
    sys.exit(1)


def clip_centres(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres = []
    total = sum_x = sum_y = 0.0
    for index in layout.layer_indexes():
        extent = top.dbbox_per_layer(index)
        if extent.empty() or extent.width() > 13.0 or extent.height() > 13.0:
            continue
        x = (extent.left + extent.right) / 2
        y = (extent.bottom + extent.top) / 2
        weight = max(extent.area(), 1e-6)
        total += weight
        sum_x += weight * x
        sum_y += weight * y
        centres.append((x, y))
    if not centres:
        return None, None
    centres.sort()
    return (sum_x / total, sum_y / total), centres[len(centres) // 2]


parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--window", type=float, default=10.0)
parser.add_argument("--out", required=True)
parser.add_argument("--previous", help="an earlier map of the same layout, whose draws are kept")
parser.add_argument("draws", nargs="+", help="NAME=FOLDER of a sign-off run with --only drc")
args = parser.parse_args()

width, height = args.die
columns = math.ceil(width / args.window)
rows = math.ceil(height / args.window)
judged = {}
summary = []
earlier = []

# EARLIER MAP
# Its draws count with the clean and certain flags that it gives each window, so the layout
# must be the one that those draws judged.
if args.previous:
    if not os.path.isfile(args.previous):
        fail(f"{args.previous} is missing")
    die_line = f"# die {width} x {height} um, {columns} x {rows} windows; column, row from the lower left"
    with open(args.previous) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or lines[1] != die_line:
        fail(f"{args.previous} is not a map of this die ({die_line[2:]})")
    for line in lines[2:]:
        match = re.fullmatch(r"# draw (\S+): (\d+) windows, drc (clean|\d+ violations)", line)
        if match:
            earlier.append(line[2:] + f" (from {args.previous})")
            continue
        if line == "column,row,x0_um,y0_um,draws,clean,certain" or re.fullmatch(r"# \d+ of \d+ windows judged.*", line):
            continue
        fields = line.split(",")
        if len(fields) != 7 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[5] not in ("yes", "no") or fields[6] not in ("yes", "no"):
            fail(f"{args.previous}: unread line {line!r}")
        column, row = int(fields[0]), int(fields[1])
        if not (0 <= column < columns and 0 <= row < rows):
            fail(f"{args.previous}: window ({column}, {row}) lies outside the die")
        for name in fields[4].split():
            judged.setdefault((column, row), []).append((name, fields[5] == "yes", fields[6] == "yes"))
    if not earlier:
        fail(f"{args.previous} names no draw")
for item in args.draws:
    if "=" not in item:
        fail(f"{item} is not NAME=FOLDER")
    name, folder = item.split("=", 1)
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{report_path} is missing")
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if not drc:
        fail(f"{report_path} has no drc check")
    violations = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if violations is None:
        fail(f"{report_path} gives no drc_violations")
    clean = drc.get("status") == "pass" and violations == 0
    stated = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            stated = (int(match.group(1)), int(match.group(2)))
    if stated is None:
        fail(f"{report_path} does not say how many windows the deck ran on")
    if stated[1] != columns * rows:
        fail(f"{name}: the die has {stated[1]} windows, this grid {columns * rows}")
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(clips) != stated[0]:
        fail(f"{name}: {len(clips)} clips, but the deck ran on {stated[0]} windows")
    seen = set()
    for clip in clips:
        centre, median = clip_centres(clip)
        if centre is None:
            fail(f"{clip} holds no shape that fits a window")
        column = int(centre[0] // (width / columns))
        row = int(centre[1] // (height / rows))
        certain = (int(median[0] // (width / columns)), int(median[1] // (height / rows))) == (column, row)
        if not (0 <= column < columns and 0 <= row < rows):
            fail(f"{clip} lies outside the die")
        if (column, row) in seen:
            fail(f"{name}: two clips map to window ({column}, {row})")
        seen.add((column, row))
        judged.setdefault((column, row), []).append((name, clean, certain))
    summary.append((name, len(seen), clean, violations))

with open(args.out, "w") as out:
    out.write("# generated by scripts/drc_windows.py from the sign-off command's drc folders\n")
    out.write(f"# die {width} x {height} um, {columns} x {rows} windows; column, row from the lower left\n")
    for line in earlier:
        out.write(f"# {line}\n")
    for name, count, clean, violations in summary:
        out.write(f"# draw {name}: {count} windows, drc {'clean' if clean else f'{violations} violations'}\n")
    out.write("column,row,x0_um,y0_um,draws,clean,certain\n")
    covered = 0
    certain_count = 0
    for row in range(rows):
        for column in range(columns):
            draws = judged.get((column, row), [])
            ok = bool(draws) and all(clean for _, clean, _ in draws)
            sure = ok and any(certain for _, _, certain in draws)
            covered += ok
            certain_count += sure
            out.write(f"{column},{row},{column * width / columns:.2f},{row * height / rows:.2f},"
                      f"{' '.join(name for name, _, _ in draws)},{'yes' if ok else 'no'},{'yes' if sure else 'no'}\n")
    out.write(f"# {covered} of {columns * rows} windows judged with no marker, {certain_count} of them "
              f"placed with certainty by at least one clip\n")
print(f"drc_windows {'PASS' if covered == columns * rows else 'OPEN'}: {covered} of {columns * rows} windows "
      f"judged with no marker in {len(summary) + len(earlier)} draws ({certain_count} placed with certainty); {args.out}")
sys.exit(0 if covered == columns * rows else 1)
