#!/usr/bin/env python3
"""Checks the block's LEF abstract against its pin map, and the routes to its pins at the level."""

import argparse
import re
import sys
from collections import defaultdict


def read_lef(path):
    macro = {"pins": {}, "obstructions": defaultdict(list), "size": None}
    pin = None
    in_obstruction = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "rects": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif words[0] == "OBS":
            in_obstruction = True
            layer = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and pin is not None and words[1:] == [pin["name"]]:
            pin = None
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                macro["obstructions"][layer].append(rect)
            elif pin is not None:
                pin["rects"].append((layer, rect))
    return macro


def read_pin_map(path):
    expected, supply, blocked = {}, None, None
    for line in open(path):
        words = line.split()
        if words[0] == "pin":
            expected[words[1]] = (words[2], words[3], int(words[4]))
        elif words[0] == "supply":
            supply = words[1]
        elif words[0] == "blocked":
            blocked = (int(words[1][1:]), int(words[2][1:]))
    return expected, supply, blocked


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    edges = [name for name, touches in (("south", y0 == 0), ("north", y1 == height),
                                        ("west", x0 == 0), ("east", x1 == width)) if touches]
    return edges[0] if len(edges) == 1 else None


def covered(point, rects):
    x, y = point
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)


def coverage_holes(rects, openings, width, height):
    """Cells of the block, split at every rectangle edge, that are neither blocked nor a pin opening."""
    xs = sorted({0.0, width} | {value for rect in rects + openings for value in (rect[0], rect[2]) if 0 <= value <= width})
    ys = sorted({0.0, height} | {value for rect in rects + openings for value in (rect[1], rect[3]) if 0 <= value <= height})
    holes = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            centre = ((left + right) / 2, (bottom + top) / 2)
            if not covered(centre, rects) and not covered(centre, openings):
                holes.append((left, bottom, right, top))
    return holes


def check_lef(macro, expected, supply, blocked, failures, notes):
    width, height = macro["size"]
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(expected) - set(signal))
    extra = sorted(set(signal) - set(expected))
    for name in missing:
        failures.append(f"pin {name} of the pin map is not in the abstract")
    for name in extra:
        failures.append(f"pin {name} of the abstract is not in the pin map")

    # Edge, layer and order
    along = defaultdict(list)
    openings = defaultdict(list)
    for name, pin in signal.items():
        if name not in expected:
            continue
        edge, layer, order = expected[name]
        if len(pin["rects"]) != 1:
            failures.append(f"pin {name} has {len(pin['rects'])} shapes, expected one")
            continue
        pin_layer, rect = pin["rects"][0]
        found_edge = edge_of(rect, width, height)
        if pin_layer != layer or found_edge != edge:
            failures.append(f"pin {name} on {pin_layer} at the {found_edge} edge, expected {layer} at the {edge} edge")
            continue
        position = (rect[0] + rect[2]) / 2 if edge in ("south", "north") else (rect[1] + rect[3]) / 2
        along[edge].append((position, order, name))
        openings[pin_layer].append(rect)
    for edge, pins in along.items():
        by_position = [name for _, _, name in sorted(pins)]
        by_order = [name for _, _, name in sorted(pins, key=lambda item: item[1])]
        if by_position != by_order:
            first = next(index for index, (a, b) in enumerate(zip(by_position, by_order)) if a != b)
            failures.append(f"{edge} edge: {by_position[first]} stands where the pin map has {by_order[first]}")
    notes.append(f"signal pins: {len(signal)}, each on its edge and layer in the pin map's order: "
                 f"{len(signal) - len(missing) - len(extra)} matched")

    # Supply pins on the top layer, as straps across the block
    straps = []
    for name, pin in macro["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in pin["rects"]})
        if layers != [supply]:
            failures.append(f"supply pin {name} on {', '.join(layers)}, expected {supply} only")
        for layer, rect in pin["rects"]:
            straps.append(rect)
            if rect[1] != 0 or rect[3] != height:
                failures.append(f"supply pin {name} has a shape {rect} that does not cross the block")
        notes.append(f"supply pin {name}: {len(pin['rects'])} straps on {supply}")

    # Signal layers blocked over the whole block, but for the pins' openings
    low, high = blocked
    for level in range(low, high + 1):
        layer = f"M{level}"
        rects = macro["obstructions"].get(layer, [])
        if not rects:
            failures.append(f"{layer} has no obstruction")
            continue
        pin_openings = []
        for x0, y0, x1, y1 in openings.get(layer, []):
            pin_openings.append((x0, y0, x1, y1))
        # An opening may reach 0.2 um along the edge either side of its pin (two tracks and some
        # room), to the pin's depth
        gaps = []
        for x0, y0, x1, y1 in pin_openings:
            if y0 == 0 or y1 == height:
                gaps.append((x0 - 0.2, y0, x1 + 0.2, y1))
            else:
                gaps.append((x0, y0 - 0.2, x1, y1 + 0.2))
        holes = coverage_holes(rects, gaps, width, height)
        if holes:
            failures.append(f"{layer} is open at {len(holes)} places, the first {holes[0]}")
        for x0, y0, x1, y1 in pin_openings:
            if covered(((x0 + x1) / 2, (y0 + y1) / 2), rects):
                failures.append(f"{layer} obstruction covers a pin at {(x0, y0, x1, y1)}")
        notes.append(f"{layer}: {len(rects)} obstruction shapes, {len(pin_openings)} pin openings, no other opening")

    # Supply layers: the lower one blocked under every strap of the top one
    lower = f"M{int(supply[1:]) - 1}"
    lower_rects = macro["obstructions"].get(lower, [])
    unblocked = [rect for rect in straps if not covered(((rect[0] + rect[2]) / 2, height / 2), lower_rects)]
    if unblocked:
        failures.append(f"{lower} is open under {len(unblocked)} {supply} straps")
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in lower_rects)
    notes.append(f"{lower}: {len(lower_rects)} obstruction shapes, {100 * area / (width * height):.1f}% of the block")
    if macro["obstructions"].get(supply):
        notes.append(f"{supply}: {len(macro['obstructions'][supply])} obstruction shapes beside the straps")


def read_def_routes(path, instance):
    """Placement of the instance and the routed shapes of each net that meets it."""
    location, pins_of_net, routes = None, defaultdict(list), defaultdict(list)
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"-\s+" + re.escape(instance) + r"\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if match:
        location = (int(match.group(1)) / scale, int(match.group(2)) / scale, match.group(3))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for statement in nets.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = head.group(1)
        for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if cell == instance:
                pins_of_net[net].append(pin)
        if net not in pins_of_net:
            continue
        for part in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            points, via = [], None
            for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z_]\w*)", part[len(words[0]) + 1:]):
                if token.group(3):
                    via = token.group(3)
                    continue
                x = points[-1][0] if token.group(1) == "*" else int(token.group(1)) / scale
                y = points[-1][1] if token.group(2) == "*" else int(token.group(2)) / scale
                points.append((x, y))
            routes[net].append((layer, points, via))
    return location, pins_of_net, routes


def check_routes(macro, def_path, instance, failures, notes):
    location, pins_of_net, routes = read_def_routes(def_path, instance)
    if location is None:
        failures.append(f"{instance} is not placed in {def_path}")
        return
    origin_x, origin_y, orientation = location
    if orientation != "N":
        failures.append(f"{instance} stands {orientation}; the route check reads N only")
        return
    reached = 0
    connected = {pin for pins in pins_of_net.values() for pin in pins}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in connected:
            failures.append(f"{instance}/{name} is on no net")
            continue
        net = next(net for net, pins in pins_of_net.items() if name in pins)
        layer, (x0, y0, x1, y1) = pin["rects"][0]
        box = (origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)
        touches = False
        for route_layer, points, via in routes.get(net, []):
            if route_layer == layer and len(points) >= 2:
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    if min(ax, bx) <= box[2] and max(ax, bx) >= box[0] and min(ay, by) <= box[3] and max(ay, by) >= box[1]:
                        touches = True
            if via and points and covered(points[-1], [box]):
                touches = True
        if touches:
            reached += 1
        else:
            failures.append(f"{instance}/{name} (net {net}) is not reached by a route")
    notes.append(f"routes reach {reached} of {sum(1 for pin in macro['pins'].values() if pin['use'] not in ('POWER', 'GROUND'))} signal pins of {instance}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin-map", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--instance")
    args = parser.parse_args()

    failures, notes = [], []
    macro = read_lef(args.lef)
    if macro["size"] is None:
        sys.exit(f"check_abstract: {args.lef} has no SIZE")
    expected, supply, blocked = read_pin_map(args.pin_map)
    if not expected or supply is None or blocked is None:
        sys.exit(f"check_abstract: {args.pin_map} is incomplete")
    check_lef(macro, expected, supply, blocked, failures, notes)
    if args.def_path:
        check_routes(macro, args.def_path, args.instance, failures, notes)
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"abstract: {'FAIL' if failures else 'PASS'} {len(failures)} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
