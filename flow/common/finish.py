"""Stream a routed level to GDS with the platform's KLayout technology, the cells as instances."""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="the technology LEF first, then the cells' and macros'")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--block-gds", nargs="*", default=[], help="GDS of hardened blocks placed in this level")
parser.add_argument("--out", required=True)
parser.add_argument("--pins-only", default=None,
                    help="cells with no layout in the kit, drawn from their LEF pins alone (a regular expression)")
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
# already read rather than adding shapes to them. Its vias, though, come from its own DEF, and a
# via of the same name may have other shapes there (VIA45_1_2_58_58 has a 0.12 x 0.096 um M4
# enclosure at the tile and a smaller one in the partition), so this level's vias are renamed
# first and the block's keep their own cells.
if args.block_gds:
    for cell in list(layout.each_cell()):
        if cell.name.startswith("VIA_"):
            cell.name = f"{args.top}_{cell.name}"
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.block_gds:
    layout.read(path, block_options)

# A macro that the kit ships with no layout (its SRAMs) is drawn from its LEF pins, as the kit
# draws its cells' pins: the pin's metal on the drawing layer and its name as a text on the
# layer's pin datatype (M4 pins on 40/0 and 40/251). Obstructions are not drawn. The cell stands
# in for the memory's layout until chip assembly replaces it. The LEF files are read on their own,
# with the technology LEF (the first --lef) for the layers, since a macro read through the DEF
# stays a ghost cell.
if args.pins_only:
    pin_options = technology.load_layout_options
    config = pin_options.lefdef_config
    config.lef_files = [os.path.abspath(args.lef[0])]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2  # LEF geometry even where FOREIGN names a layout
    config.produce_obstructions = False
    pin_suffix, label_suffix = config.lef_pins_suffix, config.lef_labels_suffix
    pin_options.lefdef_config = config
    macros = db.Layout()
    macros.dbu = layout.dbu
    for path in args.lef[1:]:
        with open(path) as handle:
            defined = re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE)
        if any(re.fullmatch(args.pins_only, name) for name in defined):
            macros.read(os.path.abspath(path), pin_options)
    drawn = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not re.fullmatch(args.pins_only, cell.name):
            continue
        source = macros.cell(cell.name)
        if source is None:
            sys.exit(f"finish: no LEF given defines {cell.name}")
        shapes = 0
        labels = set()
        for index in macros.layer_indexes():
            info = macros.get_info(index)
            if not info.name.endswith((pin_suffix, label_suffix)):
                continue
            drawing = layout.layer(info.layer, 0)
            label = layout.layer(info.layer, 251)
            for shape in source.shapes(index).each():
                if shape.is_text():
                    cell.shapes(label).insert(shape.text)
                    labels.add(shape.text_string)
                elif info.name.endswith(pin_suffix):
                    cell.shapes(drawing).insert(shape.polygon)
                    shapes += 1
        if shapes == 0 or not labels:
            sys.exit(f"finish: the LEF of {cell.name} gives no pin shape or no pin name")
        drawn[cell.name] = (shapes, len(labels))
    for name, (shapes, labels) in sorted(drawn.items()):
        print(f"finish: cell {name} drawn from its LEF: {shapes} pin shapes of {labels} pins")

# The top and what it places, without the rest of the kit's library
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(args.top)
streamed_top.copy_tree(top)

errors = []
for cell in streamed.each_cell():
    if cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
    elif cell.name != args.top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")
for error in errors:
    print(f"finish: {error}")
if errors:
    sys.exit(1)

# Without the writer's time stamps, the same database gives the same bytes, so a rebuilt GDS can
# be compared with the one that was signed off
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
streamed.write(args.out, save_options)
print(f"finish: {args.out} with {sum(1 for _ in streamed.each_cell()) - 1} cells under {args.top}")
