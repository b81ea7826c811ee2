"""Stream a routed level to GDS with the platform's KLayout technology, the cells as instances."""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--block-gds", nargs="*", default=[], help="GDS of hardened blocks placed in this level")
parser.add_argument("--out", required=True)
parser.add_argument("--allow-empty", default=None, help="cells with no layout of their own (a regular expression)")
args = parser.parse_args()

# The .lyt names its LEF relative to the DEF's folder, so the LEF files are given outright
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"finish: {args.def_file} has no cell {args.top}")

# Cells from the LEF give way to the kit's layouts. Vias that the DEF defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# A hardened block's GDS holds the kit's cells again, identical, so its cells replace the ones
# already read rather than adding shapes to them
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.block_gds:
    layout.read(path, block_options)

# The top and what it places, without the rest of the kit's library
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(args.top)
streamed_top.copy_tree(top)

errors = []
for cell in streamed.each_cell():
    if cell.is_empty():
        if args.allow_empty and re.fullmatch(args.allow_empty, cell.name):
            print(f"finish: cell {cell.name} has no layout and stays an empty placeholder")
        else:
            errors.append(f"cell {cell.name} has no layout")
    elif cell.name != args.top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")
for error in errors:
    print(f"finish: {error}")
if errors:
    sys.exit(1)

streamed.write(args.out)
print(f"finish: {args.out} with {sum(1 for _ in streamed.each_cell()) - 1} cells under {args.top}")
