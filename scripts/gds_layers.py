#!/usr/bin/env python3
"""The GDS layers on which two layouts of one block differ: the top cell's own shapes compared layer
by layer, and its cell references compared as a whole (run with the Python that has klayout).

    gds_layers.py build/psel_a1/start/psel_a0/13_gds/psel.gds build/psel_a1/13_gds/psel.gds --top psel
"""
import argparse
import collections
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL gds-layers: {message}")
    sys.exit(1)


def top_cell(path, name):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        fail(f"{path}: no cell {name}")
    return layout, cell


def shapes_by_layer(layout, cell):
    found = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            found[(info.layer, info.datatype)][str(shape)] += 1
    return found


def layer_names(path):
    """Names of the layers from KLayout layer properties, such as 20/0 as M2 drawing."""
    names = {}
    if path:
        import re
        text = open(path).read()
        for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)</name>\s*<source>(\d+)/(\d+)@", text):
            names[(int(layer), int(datatype))] = name
    return names


def cell_layers(layout, cell):
    """The layers that a cell and its children draw on."""
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def references(layout, cell, base_below):
    """The top cell's references, split into cells that draw below the first metal and the rest (vias)."""
    cells, vias = collections.Counter(), collections.Counter()
    layers = {}
    for instance in cell.each_inst():
        child = instance.cell
        if child.name not in layers:
            layers[child.name] = cell_layers(layout, child)
        key = f"{child.name} {instance.trans}"
        if any(layer < base_below for layer, _ in layers[child.name]):
            cells[key] += 1
        else:
            vias[key] += 1
    return cells, vias, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-properties", help="KLayout layer properties that name the layers")
    parser.add_argument("--first-metal", type=int, default=19, help="GDS layer number of the first metal")
    args = parser.parse_args()

    base_layout, base = top_cell(args.base, args.top)
    changed_layout, changed = top_cell(args.changed, args.top)
    names = layer_names(args.layer_properties)
    base_cells, base_vias, base_layers = references(base_layout, base, args.first_metal)
    changed_cells, changed_vias, changed_layers = references(changed_layout, changed, args.first_metal)
    if not base_cells:
        fail(f"{args.base}: the top cell references no cell that draws below layer {args.first_metal}")
    added = sum((changed_cells - base_cells).values())
    removed = sum((base_cells - changed_cells).values())
    cells_added, cells_removed = added, removed
    print(f"gds-layers: cell references {sum(base_cells.values())} and {sum(changed_cells.values())}, "
          f"{added} added and {removed} removed or moved")
    via_layers = set()
    for key in (changed_vias - base_vias):
        via_layers |= changed_layers[key.split()[0]]
    for key in (base_vias - changed_vias):
        via_layers |= base_layers[key.split()[0]]
    print(f"gds-layers: via references {sum(base_vias.values())} and {sum(changed_vias.values())}, "
          f"{sum((changed_vias - base_vias).values())} added and {sum((base_vias - changed_vias).values())} removed, "
          f"on layers {' '.join(f'{l}/{d} ({names.get((l, d), chr(63))})' for l, d in sorted(via_layers)) or 'none'}")

    base_shapes = shapes_by_layer(base_layout, base)
    changed_shapes = shapes_by_layer(changed_layout, changed)
    if not base_shapes:
        fail(f"{args.base}: the top cell has no shape")
    differ = []
    for key in sorted(set(base_shapes) | set(changed_shapes)):
        added = sum((changed_shapes[key] - base_shapes[key]).values())
        removed = sum((base_shapes[key] - changed_shapes[key]).values())
        total = sum(base_shapes[key].values())
        state = "differs" if added or removed else "same"
        name = names.get(key, "?")
        print(f"layer {key[0]}/{key[1]} ({name}): {total} shapes in the top cell, {added} added, {removed} removed, {state}")
        if added or removed:
            differ.append(key)
    masks = sorted(set(differ) | via_layers)
    print(f"gds-layers: {len(masks)} layers differ: " + (" ".join(f"{l}/{d} ({names.get((l, d), '?')})" for l, d in masks) or "none"))
    if cells_added or cells_removed:
        fail(f"{cells_added + cells_removed} cell references below the first metal differ, so the change is not metal alone")


if __name__ == "__main__":
    main()
