"""GDS of a routed block, merged in KLayout."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's .lyt")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
parser.add_argument("--out", required=True)
parser.add_argument("--picture", help="PNG of the merged layout")
parser.add_argument("--layer-properties", help="KLayout layer properties (.lyp) for the picture")
arguments = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, so the LEFs are given in full here
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
# Regions and placement blockages have no layer in the map, and would land on a made-up one
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

# Cells from the LEF keep only their name: their shapes come from the GDS files. The vias that
# the DEF reader makes (VIA_*) stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in arguments.cells:
    layout.read(name)

# Only the tree under the top cell goes out
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(arguments.top).copy_tree(top)

errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is placed nowhere")
        errors += 1

result.write(arguments.out)

if arguments.picture:
    import klayout.lay as lay

    view = lay.LayoutView()
    view.load_layout(arguments.out, False)
    if arguments.layer_properties:
        view.load_layer_props(arguments.layer_properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(arguments.picture, 1600, 800)
print(f"gds: {arguments.out}, {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
