import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYOUT FROM THE DEF
# The LEF files are named in full here, because the technology file counts its own LEF
# paths from the DEF's folder and drops the vias, with a warning only, when they miss.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

# CELL LAYOUTS
# Each standard cell and macro is emptied and filled again from the GDS files. Via cells stay.
macros = macro_names(args.lef[1:])
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in macros:
        cell.clear()
for path in args.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = [cell.name for cell in merged.each_cell()
           if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
orphans = [cell.name for cell in merged.each_cell()
           if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0]
for name in missing:
    print(f"gds_merge: cell {name} has no layout")
for name in orphans:
    print(f"gds_merge: cell {name} is placed nowhere")
if missing or orphans:
    sys.exit(1)

# No time stamps, so that the same layout always gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(args.out, options)
print(f"gds_merge: {args.out}, {merged.cells()} cells")
