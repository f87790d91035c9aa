#!/usr/bin/env python3
"""Which cells that a functional ECO added lie in the windows that the sign-off's DRC checked."""

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb


def window_boxes(folder, layer):
    """Extent of each window in um, from the clips that the DRC check wrote. A clip keeps every
    shape that reaches into its window whole, so wires and cells stick out of it. The small vias
    of one layer don't, and their extent is taken as the window's."""
    boxes = []
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            raise ValueError(f"{path}: no top cell")
        index = layout.find_layer(layer, 0)
        region = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            # no via: a window over a memory or a blank area, where no connected cell can lie
            print(f"{path}: no shapes on layer {layer}/0, taken as holding no cell")
            continue
        box = region.bbox().to_dtype(layout.dbu)
        boxes.append((os.path.basename(path), box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise ValueError(f"{folder}: no window clips")
    return boxes


def added_cells(report):
    names = []
    with open(report) as file:
        for line in file:
            match = re.match(r"added (\S+) (\S+)$", line.rstrip("\n"))
            if match:
                names.append(match.group(1))
    if not names:
        raise ValueError(f"{report}: no added cell")
    return names


def placements(def_path, names, lef_sizes):
    wanted = set(names)
    found = {}
    units = None
    with open(def_path) as file:
        for line in file:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(1) in wanted:
                name, master, x, y, orient = match.groups()
                if master not in lef_sizes:
                    raise ValueError(f"{def_path}: {name} is a {master}, which no LEF gives a size")
                width, height = lef_sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left, bottom = int(x) / units, int(y) / units
                found[name] = (left, bottom, left + width, bottom + height)
    missing = wanted - set(found)
    if missing:
        raise ValueError(f"{def_path}: {len(missing)} added cells not placed, {sorted(missing)[0]} first")
    return found


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="reports/functional_eco.txt")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--drc", action="append", required=True, help="a sign-off run's drc folder, once for each draw")
    parser.add_argument("--via-layer", type=int, default=21, help="GDS layer of the vias that mark a window's extent")
    args = parser.parse_args(argv)

    try:
        names = added_cells(args.report)
        cells = placements(args.def_path, names, lef_sizes(args.lef))
        draws = [(folder, window_boxes(folder, args.via_layer)) for folder in args.drc]
    except (OSError, ValueError) as error:
        print(f"FAIL drc-windows: {error}")
        return 1

    unchecked = []
    for name in sorted(cells):
        left, bottom, right, top = cells[name]
        where = []
        for folder, boxes in draws:
            for window, wl, wb, wr, wt in boxes:
                if left >= wl - 1e-6 and right <= wr + 1e-6 and bottom >= wb - 1e-6 and top <= wt + 1e-6:
                    where.append(f"{os.path.basename(os.path.dirname(os.path.abspath(folder)))}/{window}")
        if where:
            print(f"{name} checked in {', '.join(where)}")
        else:
            unchecked.append(name)
            print(f"{name} in no checked window")
    for folder, boxes in draws:
        print(f"draw {folder}: {len(boxes)} windows")
    print(f"drc-windows: {len(cells) - len(unchecked)} of {len(cells)} added cells lay in a checked window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
