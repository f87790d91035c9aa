#!/usr/bin/env python3
"""Nearest metal beside each signal wire of a routed DEF, by layer, in tracks."""

import argparse
import bisect
import re
import sys
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
TRACKS = 4
LONG_SHAPE = 20.0


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Layer names of the technology LEF, and the default width of each, in um
def read_lef_widths(path):
    widths = {}
    names = set()
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
                names.add(layer)
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[:1] == ["WIDTH"] and layer not in widths:
                widths[layer] = float(words[1])
    for name in LAYERS:
        if name not in widths:
            raise InputError(f"{path}: no WIDTH for {name}")
    return widths, names


def sections(path):
    """UNITS and TRACKS lines, and the lines of each section that the census reads."""
    found = {"header": []}
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()[:2]
            if current is not None:
                if words == ["END", current]:
                    current = None
                else:
                    found[current].append(line)
            elif words and words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
                current = words[0]
                found[current] = []
            elif words and words[0] in ("UNITS", "TRACKS"):
                found["header"].append(line)
    if current is not None:
        raise InputError(f"{path}: section {current} not closed")
    for name in ("VIAS", "SPECIALNETS", "NETS"):
        if name not in found:
            raise InputError(f"{path}: no {name} section")
    return found


def statements(lines, path, section):
    for number, statement in enumerate("".join(lines).split(";")):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise InputError(f"{path}: {section} statement {number} does not start with '-': {statement[:60]}")
        yield statement


# Track pitch across a wire, per layer and axis of the wire: the smallest step between tracks of
# the other axis (M2's tracks come in several offsets a row)
def read_pitches(header, path):
    starts = defaultdict(list)
    steps = defaultdict(list)
    units = None
    for line in header:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["TRACKS"]:
            match = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER (.+) ;", line.strip())
            if not match:
                raise InputError(f"{path}: cannot read {line.strip()}")
            axis, start, _, step, layers = match.groups()
            for layer in layers.split():
                starts[layer, axis].append(int(start))
                steps[layer, axis].append(int(step))
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    pitches = {}
    for layer in LAYERS:
        for wire_axis, track_axis in (("h", "Y"), ("v", "X")):
            if (layer, track_axis) not in starts:
                raise InputError(f"{path}: no TRACKS {track_axis} on {layer}")
            offsets = sorted(set(starts[layer, track_axis]))
            gaps = [b - a for a, b in zip(offsets, offsets[1:])] + steps[layer, track_axis]
            pitches[layer, wire_axis] = min(gap for gap in gaps if gap > 0)
    return units, pitches


def read_ndr(lines, path):
    rules = {}
    for statement in statements(lines, path, "NONDEFAULTRULES"):
        name = statement.split()[1]
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement):
            rules.setdefault(name, {})[layer] = int(width)
    return rules


# Metal of each via on the routing layers, as rectangles about its origin
def read_vias(lines, path):
    vias = {}
    for statement in statements(lines, path, "VIAS"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        name = words[1]
        shapes = []
        if "VIARULE" in words:
            options = {}
            index = 2
            while index < len(words):
                if words[index] != "+":
                    raise InputError(f"{path}: via {name}: cannot read '{words[index]}'")
                key = words[index + 1]
                count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                         "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key)
                if count is None:
                    raise InputError(f"{path}: via {name}: cannot read '+ {key}'")
                options[key] = words[index + 2:index + 2 + count]
                index += 2 + count
            try:
                cut_x, cut_y = map(int, options["CUTSIZE"])
                space_x, space_y = map(int, options["CUTSPACING"])
                bottom_x, bottom_y, top_x, top_y = map(int, options["ENCLOSURE"])
                rows, columns = map(int, options.get("ROWCOL", ["1", "1"]))
                origin_x, origin_y = map(int, options.get("ORIGIN", ["0", "0"]))
                offsets = list(map(int, options.get("OFFSET", ["0", "0", "0", "0"])))
                bottom, _, top = options["LAYERS"]
            except (KeyError, ValueError):
                raise InputError(f"{path}: via {name}: incomplete via rule parameters")
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, (bottom_x, bottom_y), offsets[0:2]), (top, (top_x, top_y), offsets[2:4])):
                centre_x = origin_x + shift_x
                centre_y = origin_y + shift_y
                shapes.append((layer, centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                               centre_x + half_x + enclose_x, centre_y + half_y + enclose_y))
        else:
            for match in re.finditer(r"\+ (RECT|POLYGON) (\S+)((?: \( -?\d+ -?\d+ \))+)", " ".join(words)):
                kind, layer, points = match.groups()
                values = list(map(int, re.findall(r"-?\d+", points)))
                xs, ys = values[0::2], values[1::2]
                if kind == "RECT" and len(values) != 4:
                    raise InputError(f"{path}: via {name}: bad RECT")
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            rest = re.sub(r"\+ (RECT|POLYGON) \S+(?: \( -?\d+ -?\d+ \))+", "", " ".join(words[2:])).strip()
            if rest:
                raise InputError(f"{path}: via {name}: cannot read '{rest[:40]}'")
        vias[name] = [shape for shape in shapes if shape[0] in LAYERS]
    return vias


# One wiring statement (after ROUTED, FIXED, COVER, SHIELD or NEW): layer, width for special wiring,
# points with their extension, and via names. Yields ("wire", layer, width, p1, p2, ext1, ext2),
# ("rect", layer, x1, y1, x2, y2) and ("via", name, x, y).
def wiring(part, name, path, special, layers):
    tokens = part.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens:
        raise InputError(f"{path}: net {name}: empty wiring")
    layer = tokens[0]
    if layer not in layers:
        raise InputError(f"{path}: net {name}: unknown layer {layer}")
    index = 1
    width = None
    taper = False
    if special:
        try:
            width = int(tokens[1])
        except (IndexError, ValueError):
            raise InputError(f"{path}: net {name}: no width in special wiring '{part[:40]}'")
        index = 2
    points = []
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                raise InputError(f"{path}: net {name}: unclosed point")
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise InputError(f"{path}: net {name}: bad point {' '.join(values)}")
            last = points[-1] if points else None
            try:
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
            except ValueError:
                raise InputError(f"{path}: net {name}: bad point {' '.join(values)}")
            points.append((x, y, extension))
            index = close + 1
        elif token == "RECT":
            try:
                dx1, dy1, dx2, dy2 = map(int, tokens[index + 2:index + 6])
            except ValueError:
                raise InputError(f"{path}: net {name}: bad RECT")
            if not points or tokens[index + 1:index + 2] != ["("] or tokens[index + 6:index + 7] != [")"]:
                raise InputError(f"{path}: net {name}: bad RECT")
            x, y, _ = points[-1]
            yield ("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2)
            index += 7
        elif token == "MASK":
            index += 2
        elif token in ("VIRTUAL", "TAPER"):
            taper = taper or token == "TAPER"
            index += 1
        elif token == "TAPERRULE":
            index += 2
        elif token == "+" and special and index + 2 < len(tokens) and tokens[index + 1] == "SHAPE":
            index += 3
        elif re.fullmatch(r"[A-Za-z][\w\[\]]*", token) and points:
            x, y, _ = points[-1]
            yield ("via", token, x, y)
            index += 1
        else:
            raise InputError(f"{path}: net {name}: cannot read '{token}'")
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        if x1 != x2 and y1 != y2:
            raise InputError(f"{path}: net {name}: diagonal wire ({x1} {y1}) ({x2} {y2})")
        yield ("wire", layer, width, (x1, y1), (x2, y2), e1, e2, taper)


def wire_rect(start, end, width, ext1, ext2):
    (x1, y1), (x2, y2) = start, end
    half = width / 2
    if (x1, y1) > (x2, y2):
        (x1, y1), (x2, y2), ext1, ext2 = (x2, y2), (x1, y1), ext2, ext1
    if y1 == y2:
        return x1 - ext1, y1 - half, x2 + ext2, y2 + half
    return x1 - half, y1 - ext1, x2 + half, y2 + ext2


def read_layout(def_path, lef_path):
    lef_widths, layers = read_lef_widths(lef_path)
    parts = sections(def_path)
    units, pitches = read_pitches(parts["header"], def_path)
    widths = {layer: round(lef_widths[layer] * units) for layer in LAYERS}
    rules = read_ndr(parts.get("NONDEFAULTRULES", []), def_path)
    vias = read_vias(parts["VIAS"], def_path)
    metal = defaultdict(list)
    signal = defaultdict(list)
    net_ids = {}

    # Supply stripes and rails, and the pads of the supply vias
    for statement in statements(parts["SPECIALNETS"], def_path, "SPECIALNETS"):
        name = plain(statement.split()[1])
        owner = net_ids.setdefault(name, len(net_ids))
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) |\bNEW ", statement)[1:]:
            part = re.split(r"\s\+ (?!SHAPE)", part)[0]
            for item in wiring(part, name, def_path, True, layers):
                if item[0] == "via":
                    place_via(item, vias, metal, owner, def_path, name)
                elif item[0] == "rect":
                    if item[1] in LAYERS:
                        metal[item[1]].append(item[2:] + (owner,))
                elif item[1] in LAYERS:
                    _, layer, width, start, end, ext1, ext2, _ = item
                    metal[layer].append(wire_rect(start, end, width, ext1 or 0, ext2 or 0) + (owner,))

    # Signal and clock nets. Signal via pads are left out, as their metal lies on the wire's own track.
    counted_nets = 0
    for statement in statements(parts["NETS"], def_path, "NETS"):
        name = plain(statement.split()[1])
        owner = net_ids.setdefault(name, len(net_ids))
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        if rule and rule.group(1) not in rules:
            raise InputError(f"{def_path}: net {name}: unknown rule {rule.group(1)}")
        use = re.search(r"\+ USE (\w+)", statement)
        counted = not rule and not (use and use.group(1) in ("POWER", "GROUND", "CLOCK"))
        counted_nets += counted
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |\bNEW ", statement)[1:]:
            part = re.split(r"\s\+\s", part)[0]
            for item in wiring(part, name, def_path, False, layers):
                if item[0] == "via":
                    continue
                if item[1] not in LAYERS:
                    continue
                if item[0] == "rect":
                    metal[item[1]].append(item[2:] + (owner,))
                    continue
                _, layer, _, start, end, ext1, ext2, taper = item
                width = widths[layer]
                if rule and not taper:
                    width = rules[rule.group(1)].get(layer, width)
                default = width // 2
                shape = wire_rect(start, end, width, default if ext1 is None else ext1, default if ext2 is None else ext2)
                metal[layer].append(shape + (owner,))
                if counted and start != end:
                    signal[layer].append((start, end, width, owner))
    if not counted_nets or not any(signal.values()):
        raise InputError(f"{def_path}: no routed signal wire on {', '.join(LAYERS)}")
    return units, pitches, metal, signal


def place_via(item, vias, metal, owner, path, name):
    _, via, x, y = item
    if via not in vias:
        raise InputError(f"{path}: net {name}: via {via} is not defined in the DEF")
    for layer, x1, y1, x2, y2 in vias[via]:
        metal[layer].append((x + x1, y + y1, x + x2, y + y2, owner))


# Shapes of one layer binned by their extent across wires of one axis, each bin one pitch wide.
# Within a bin the short shapes are sorted by their start along the axis and the long ones kept apart.
class Index:
    def __init__(self, shapes, axis, pitch, long_limit):
        self.pitch = pitch
        self.long_limit = long_limit
        bins = defaultdict(list)
        for shape in shapes:
            x1, y1, x2, y2, owner = shape
            along = (x1, x2) if axis == "h" else (y1, y2)
            across = (y1, y2) if axis == "h" else (x1, x2)
            for number in range(int(across[0] // pitch), int(across[1] // pitch) + 1):
                bins[number].append((along[0], along[1], across[0], across[1], owner))
        self.bins = {}
        for number, items in bins.items():
            short = sorted(item for item in items if item[1] - item[0] <= self.long_limit)
            long = [item for item in items if item[1] - item[0] > self.long_limit]
            self.bins[number] = ([item[0] for item in short], short, long)

    def near(self, low, high, start, end):
        """Shapes whose extent across lies in [low, high] or crosses it, overlapping [start, end] along."""
        seen = set()
        for number in range(int(low // self.pitch), int(high // self.pitch) + 1):
            entry = self.bins.get(number)
            if not entry:
                continue
            starts, short, long = entry
            first = bisect.bisect_left(starts, start - self.long_limit)
            last = bisect.bisect_right(starts, end)
            for item in short[first:last]:
                if item[1] > start and item not in seen:
                    seen.add(item)
                    yield item
            for item in long:
                if item[0] < end and item[1] > start and item not in seen:
                    seen.add(item)
                    yield item


def union_length(intervals):
    total = 0
    reach = None
    for start, end in sorted(intervals):
        if reach is None or start > reach:
            total += end - start
            reach = end
        elif end > reach:
            total += end - reach
            reach = end
    return total


# Length of a wire by the distance of its nearest neighbour: index 0 for none within reach, else tracks
def by_distance(pieces, length):
    shares = [0.0] * (TRACKS + 1)
    covered = 0
    pooled = []
    for tracks in range(1, TRACKS + 1):
        pooled += pieces[tracks]
        reached = union_length(pooled)
        shares[tracks] = reached - covered
        covered = reached
    shares[0] = length - covered
    return shares


# Per layer, the signal wire length by its nearest neighbour on the nearer side, and on each side
# apart (each side counting half the length)
def census(units, pitches, metal, signal):
    table = {}
    for layer in LAYERS:
        nearer = [0.0] * (TRACKS + 1)
        sides = [0.0] * (TRACKS + 1)
        indexes = {axis: Index(metal[layer], axis, pitches[layer, axis], round(LONG_SHAPE * units)) for axis in ("h", "v")}
        for start, end, width, owner in signal[layer]:
            axis = "h" if start[1] == end[1] else "v"
            pitch = pitches[layer, axis]
            along = sorted((start[0], end[0]) if axis == "h" else (start[1], end[1]))
            centre = start[1] if axis == "h" else start[0]
            low_edge, high_edge = centre - width / 2, centre + width / 2
            reach = TRACKS * pitch
            pieces = {side: [[] for _ in range(TRACKS + 1)] for side in (-1, 1)}
            for a1, a2, c1, c2, other in indexes[axis].near(int(low_edge - reach), int(high_edge + reach), along[0], along[1]):
                if other == owner:
                    continue
                if c1 >= high_edge:
                    gap, side = c1 - high_edge, 1
                elif c2 <= low_edge:
                    gap, side = low_edge - c2, -1
                else:
                    gap, side = 0, 1 if c1 + c2 > 2 * centre else -1
                tracks = max(1, int((gap + width) / pitch + 1e-6))
                if tracks <= TRACKS:
                    pieces[side][tracks].append((max(a1, along[0]), min(a2, along[1])))
            length = along[1] - along[0]
            both = [pieces[-1][tracks] + pieces[1][tracks] for tracks in range(TRACKS + 1)]
            for tracks, value in enumerate(by_distance(both, length)):
                nearer[tracks] += value
            for side in (-1, 1):
                for tracks, value in enumerate(by_distance(pieces[side], length)):
                    sides[tracks] += value / 2
        table[layer] = ([value / units for value in nearer], [value / units for value in sides])
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()

    try:
        units, pitches, metal, signal = read_layout(arguments.def_file, arguments.tech_lef)
        table = census(units, pitches, metal, signal)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL cannot count: {error}")
        return 1

    print(f"def   {arguments.def_file}")
    print("Share of each layer's signal wire by the nearest metal of another net on the same layer (signal and clock")
    print("wires, supply stripes, rails, fill and via pads), in tracks, on the nearer side and on each side apart")
    heading = " ".join(f"{n:>6}" for n in ("1", "2", "3", "4", "none"))
    print(f"{'layer':6} {'length um':>10}  nearer: {heading}   each side: {heading}")
    failed = False
    for layer in LAYERS:
        nearer, sides = table[layer]
        length = sum(nearer)
        if length <= 0:
            print(f"FAIL {layer}: no signal wire")
            failed = True
            continue
        shares = [value / length for value in nearer[1:] + nearer[:1]]
        side_shares = [value / length for value in sides[1:] + sides[:1]]
        if abs(sum(shares) - 1) > 1e-6 or abs(sum(side_shares) - 1) > 1e-6:
            print(f"FAIL {layer}: the shares do not add up to one")
            failed = True
        print(f"{layer:6} {length:10.0f}          " + " ".join(f"{share:6.3f}" for share in shares)
              + "              " + " ".join(f"{share:6.3f}" for share in side_shares))
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
