# Stream a routed level to GDS with the layouts of its cells, SRAMs and partitions
import argparse
import os
import re
import sys

import klayout.db as db

# The SRAM layouts hold empty placeholder cells of their bit cell kit
PLACEHOLDERS = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts, the first that holds a cell gives it")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Reader options of the platform, with every path made absolute, since a
# relative LEF path counts from the DEF's folder and a miss only warns
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(lef) for lef in args.lef]
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), "sg13g2.map")
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Macros from LEF become ghosts, which the first layout that has them fills
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    layout.read(path, merge)

# Only the top's own tree is written
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not PLACEHOLDERS.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} cells have no layout")
# No time stamps, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(args.out, options)
print(f"gds: {args.out} with {result.cells()} cells")
