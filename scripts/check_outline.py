#!/usr/bin/env python3
"""Outline, signal pins, pin order per edge and M9 supply straps of a LEF abstract or a DEF against a
release's LEF abstract (design review G1): a speed grade must take the floorplan of the release.
With --max-width, a narrower tile against its base's abstract instead (design review B2)."""

import argparse
import re
import sys

TOL = 0.0005
SUPPLY_LAYER = "M9"
SUPPLY = ("POWER", "GROUND")
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
          "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
          "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
# LEF statements read past without a value
LEF_SKIP = {"top": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"},
            "macro": {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"},
            "pin": {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"},
            "port": {"CLASS"}}
SPECIAL_SKIP = {"VIA", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP", "FREQUENCY",
                "PROPERTY", "POLYGON"}


class InputError(Exception):
    pass


def read_lef(path):
    block = {"size": None, "pins": {}}
    state, macros, skip = "top", 0, None
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].replace(";", " ").split()
        key = words[0] if words else None
        if state in ("skip", "obs"):
            if words == (["END", skip] if state == "skip" else ["END"]):
                state = "top" if state == "skip" else "macro"
        elif not words:
            pass
        elif key == "END":
            if state == "top" and words != ["END", "LIBRARY"] or state == "pin" and words != ["END", name]:
                raise InputError(f"{path}:{number}: unexpected {line.strip()!r}")
            state = {"top": "top", "macro": "top", "pin": "macro", "port": "pin"}[state]
        elif state == "top" and key in ("UNITS", "PROPERTYDEFINITIONS"):
            state, skip = "skip", key
        elif state == "top" and key == "MACRO":
            state, macros = "macro", macros + 1
        elif state == "macro" and key == "SIZE" and len(words) == 4:
            block["size"] = (float(words[1]), float(words[3]))
        elif state == "macro" and key == "ORIGIN" and [float(value) for value in words[1:3]] == [0, 0]:
            pass
        elif state == "macro" and key == "OBS":
            state = "obs"
        elif state == "macro" and key == "PIN":
            name, state = words[1], "pin"
            pin = block["pins"].setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": []})
        elif state == "pin" and key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[1]
        elif state == "pin" and key == "PORT":
            state, layer = "port", None
        elif state == "port" and key == "LAYER":
            layer = words[1]
        elif state == "port" and key == "RECT" and layer and re.fullmatch(r"(MASK \d+ )?(-?[\d.]+ ){3}-?[\d.]+", " ".join(words[1:])):
            x0, y0, x1, y1 = (float(value) for value in words[-4:])
            pin["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif key not in LEF_SKIP[state] and not (state == "pin" and key.startswith("ANTENNA")):
            raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if state != "top" or macros != 1 or block["size"] is None:
        raise InputError(f"{path}: {macros} MACROs, no SIZE, or the file ends inside a MACRO")
    block["supplies"] = {"pins": {name: [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER]
                                  for name, pin in block["pins"].items() if pin["use"] in SUPPLY}}
    return block


def point(tokens, index, previous=(None, None)):
    # ( x y [ext] ), * for the previous point's coordinate
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if tokens[index] != "(" or len(values) not in (2, 3):
        raise ValueError
    x, y = (previous[n] if values[n] == "*" else float(values[n]) for n in (0, 1))
    if x is None or y is None:
        raise ValueError
    return (x, y, float(values[2]) if len(values) == 3 else 0.0), end + 1


def skip(tokens, index):
    while index < len(tokens) and tokens[index] != "+":
        index += 1
    return index


def wiring(tokens, index, straps):
    # layer width [+ SHAPE s] [+ MASK n] points and vias [NEW layer ...]; special wires end flush
    while True:
        layer, width = tokens[index], float(tokens[index + 1])
        index += 2
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[index + 1] == "STYLE" and layer == SUPPLY_LAYER:
                raise ValueError
            index += 3
        points, via = [], False
        while index < len(tokens) and tokens[index] not in ("+", "NEW"):
            if tokens[index] == "(" and not via:
                p, index = point(tokens, index, points[-1] if points else (None, None))
                points.append(p)
            elif tokens[index] in ("MASK", "DO", "("):  # a point after a via: KeyError, not read
                index += {"MASK": 2, "DO": 7}[tokens[index]]
            else:
                via = True
                index += 2 if index + 1 < len(tokens) and tokens[index + 1] in ORIENT else 1
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]) if layer == SUPPLY_LAYER else []:
            (e0, e1), half = ((e0, e1) if (x0, y0) <= (x1, y1) else (e1, e0)), width / 2
            if x0 != x1 and y0 != y1:
                raise ValueError
            straps.append((x0 - half, min(y0, y1) - e0, x0 + half, max(y0, y1) + e1) if x0 == x1 else
                          (min(x0, x1) - e0, y0 - half, max(x0, x1) + e1, y0 + half))
        if index >= len(tokens) or tokens[index] != "NEW":
            return index
        index += 1


def statements(text, path, section, count):
    tokens = re.sub(r"([();])", r" \1 ", text).split()
    ends = [index for index, token in enumerate(tokens) if token == ";"]
    result = [tokens[start + 1:end] for start, end in zip([-1] + ends, ends)]
    if tokens[ends[-1] + 1 if ends else 0:] or any(len(s) < 2 or s[0] != "-" for s in result):
        raise InputError(f"{path}: {section}: statements that do not start with '- name' or end in ';'")
    if count is not None and len(result) != count:
        raise InputError(f"{path}: {section} {count} declared, {len(result)} read")
    return result


def read_def(path):
    sections, counts, dbu, die, name = {}, {}, None, None, None
    for line in open(path):
        words = line.split()
        if name:
            if words[:2] == ["END", name]:
                sections[name], name = "".join(lines), None
            elif name in ("PINS", "SPECIALNETS"):
                lines.append(line)
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = [float(value) for value in re.findall(r"-?\d+", line)]
        elif re.fullmatch(r"[A-Z]+( \d+)? ;", line.strip()) and words[0] not in ("DESIGN", "VERSION", "TECHNOLOGY"):
            name, lines, counts[words[0]] = words[0], [], int(words[1]) if len(words) == 3 else None
    if "PINS" not in sections or "SPECIALNETS" not in sections:
        raise InputError(f"{path}: no PINS or no SPECIALNETS section")
    if not dbu or not die or len(die) != 4 or die[:2] != [0, 0]:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS, or a DIEAREA that is no rectangle from 0 0: {die}")
    block = {"size": (die[2] / dbu, die[3] / dbu), "pins": {}, "supplies": {"pins": {}, "SPECIALNETS": {}}}
    nets = {}
    for statement in statements(sections["PINS"], path, "PINS", counts["PINS"]):
        pin, ports, index = {"direction": None, "use": "SIGNAL", "shapes": []}, [], 2
        try:
            while index < len(statement):
                key = statement[index + 1] if statement[index] == "+" else None
                index += 2
                if key in ("NET", "DIRECTION", "USE"):
                    pin[key.lower()], index = statement[index], index + 1
                elif key == "PORT" or key == "LAYER" and not ports:
                    ports.append({"boxes": [], "place": None})
                    index -= 2 if key == "LAYER" else 0
                elif key == "LAYER":
                    layer = statement[index]
                    index += 3 if statement[index + 1] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
                    (x0, y0, _), index = point(statement, index)
                    (x1, y1, _), index = point(statement, index)
                    ports[-1]["boxes"].append((layer, x0, y0, x1, y1))
                elif key in ("PLACED", "FIXED", "COVER") and ports:
                    (x, y, _), index = point(statement, index)
                    ports[-1]["place"], index = (x, y, ORIENT[statement[index]]), index + 1
                elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "SPECIAL") or key and key.startswith("ANTENNA"):
                    index = skip(statement, index)
                else:
                    raise ValueError
        except (ValueError, IndexError, KeyError):
            raise InputError(f"{path}: PINS: cannot read {' '.join(statement)[:160]!r}")
        for port in ports:
            if port["place"] is None:
                raise InputError(f"{path}: PINS: pin {statement[1]} is not placed")
            x, y, turn = port["place"]
            for layer, x0, y0, x1, y1 in port["boxes"]:
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                rect = (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))
                pin["shapes"].append((layer, tuple(value / dbu for value in rect)))
        nets[statement[1]] = pin.pop("net", statement[1])
        block["pins"][statement[1]] = pin
    straps = {}
    for statement in statements(sections["SPECIALNETS"], path, "SPECIALNETS", counts["SPECIALNETS"]):
        rects, index = straps.setdefault(statement[1], []), 2
        try:
            while index < len(statement) and statement[index] == "(":
                index = statement.index(")", index) + 1
            while index < len(statement):
                key = statement[index + 1] if statement[index] == "+" else None
                index += 2
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    index += key == "SHIELD"
                    index = index if statement[index] == "+" else wiring(statement, index, rects)
                elif key == "RECT":
                    layer = statement[index]
                    index += 4 if statement[index + 1] == "+" else 1
                    (x0, y0, _), index = point(statement, index)
                    (x1, y1, _), index = point(statement, index)
                    rects += [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))] if layer == SUPPLY_LAYER else []
                elif key in SPECIAL_SKIP and not (key == "POLYGON" and statement[index] == SUPPLY_LAYER):
                    index = skip(statement, index)
                else:
                    raise ValueError
        except (ValueError, IndexError, KeyError):
            raise InputError(f"{path}: SPECIALNETS: cannot read the wiring of {statement[1]} near token {index}")
    for name, pin in block["pins"].items():
        if pin["use"] in SUPPLY:
            block["supplies"]["pins"][name] = [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER]
            block["supplies"]["SPECIALNETS"][name] = [tuple(v / dbu for v in rect) for rect in straps.get(nets[name], [])]
    return block


def same(a, b):
    return all(abs(p - q) <= TOL for p, q in zip(a, b))


def merged(rects):
    # Pieces of one strap become one rectangle; pieces inside another are dropped
    rects = sorted(rects)
    while True:
        for a, b in ((a, b) for a in range(len(rects)) for b in range(len(rects)) if a != b):
            r, s = rects[a], rects[b]
            if same((r[0], r[2]), (s[0], s[2])) and s[1] <= r[3] + TOL and r[1] <= s[3] + TOL:
                rects[a] = (r[0], min(r[1], s[1]), r[2], max(r[3], s[3]))
            elif same((r[1], r[3]), (s[1], s[3])) and s[0] <= r[2] + TOL and r[0] <= s[2] + TOL:
                rects[a] = (min(r[0], s[0]), r[1], max(r[2], s[2]), r[3])
            elif not (r[0] <= s[0] + TOL and r[1] <= s[1] + TOL and s[2] <= r[2] + TOL and s[3] <= r[3] + TOL):
                continue
            del rects[b]
            break
        else:
            return sorted(rects)


def box(rect):
    return "(" + " ".join(f"{value:.3f}" for value in rect) + ")"


def text(shapes):
    return ", ".join(f"{layer} {box(rect)}" for layer, rect in shapes) or "none"


def edges(block):
    # Signal pins by the one edge that their shapes touch, in order along it
    width, height = block["size"]
    result = {"south": [], "north": [], "west": [], "east": []}
    for name, pin in block["pins"].items():
        if pin["use"] in SUPPLY or not pin["shapes"]:
            continue
        x0, y0 = (min(rect[n] for _, rect in pin["shapes"]) for n in (0, 1))
        x1, y1 = (max(rect[n] for _, rect in pin["shapes"]) for n in (2, 3))
        touches = [edge for edge, gap in (("south", y0), ("north", height - y1), ("west", x0), ("east", width - x1))
                   if abs(gap) <= TOL]
        if len(touches) == 1:
            result[touches[0]].append(((x0 + x1 if touches[0] in ("south", "north") else y0 + y1) / 2, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in result.items()}


def shape_fails(name, shapes, released, where=""):
    a, b = sorted(shapes), sorted(released)
    if len(a) == len(b) and all(p[0] == q[0] and same(p[1], q[1]) for p, q in zip(a, b)):
        return []
    moved, shift = "", [p - q for p, q in zip(a[0][1], b[0][1])] if a and b else []
    if len(a) == len(b) == 1 and a[0][0] == b[0][0] and same(shift[:2], shift[2:]):
        moved = ", moved by {:+.3f} {:+.3f} um".format(*shift[:2])
    return [f"pin {name} shape {text(a)}, reference {text(b)}{where}{moved}"]


def order_fails(theirs, ours):
    # Order along each edge of the pins that both have there
    fails = []
    for edge in theirs:
        a = [name for name in ours[edge] if name in theirs[edge]]
        b = [name for name in theirs[edge] if name in ours[edge]]
        for index, name in ((index, name) for index, name in enumerate(a) if name != b[index]):
            where = b.index(name)
            fails.append(f"pin {name} order on the {edge} edge: number {index + 1} of {len(a)}, after "
                         f"{a[index - 1] if index else 'none'}; reference number {where + 1}, after "
                         f"{b[where - 1] if where else 'none'}")
    return fails


def compare(reference, candidate):
    fails = {kind: [] for kind in ("outline", "missing", "added", "direction", "shape", "order", "supply")}
    if not same(reference["size"], candidate["size"]):
        fails["outline"].append("outline {:.3f} x {:.3f} um, reference {:.3f} x {:.3f} um".format(*candidate["size"], *reference["size"]))
    ours, theirs = ({name for name, pin in block["pins"].items() if pin["use"] not in SUPPLY} for block in (candidate, reference))
    fails["missing"] = [f"pin {name} missing" for name in sorted(theirs - ours)]
    fails["added"] = [f"pin {name} added, not in the reference" for name in sorted(ours - theirs)]
    for name in sorted(ours & theirs):
        pin, released = candidate["pins"][name], reference["pins"][name]
        if pin["direction"] != released["direction"]:
            fails["direction"].append(f"pin {name} direction {pin['direction']}, reference {released['direction']}")
        fails["shape"] += shape_fails(name, pin["shapes"], released["shapes"])
    fails["order"] = order_fails(edges(reference), edges(candidate))
    released, pins = reference["supplies"]["pins"], candidate["supplies"]["pins"]
    fails["supply"] += [f"supply pin {name} {'added' if name in pins else 'missing'}" for name in sorted(set(released) ^ set(pins))]
    for source, supplies in candidate["supplies"].items():
        for name in sorted(set(released) & set(pins)):
            a, b = merged(supplies[name]), merged(released[name])
            where = f"supply {name} {SUPPLY_LAYER} {'strap' if source == 'SPECIALNETS' else 'pin'} rect"
            fails["supply"] += [f"{where} {box(rect)} of the reference missing"
                                for rect in b if not any(same(rect, other) for other in a)]
            fails["supply"] += [f"{where} {box(rect)} not in the reference"
                                for rect in a if not any(same(rect, other) for other in b)]
            fails["supply"] += [f"supply {name}: no {SUPPLY_LAYER} rect in the reference"] if not b else []
    return fails


def compare_tile(reference, candidate, max_width):
    # The base's height and ring pins (west, and east at the new edge), the base's pin order on every
    # edge, the width at most max_width. South and north pins move in the shorter span, so only their
    # edge and order are compared, and the M9 straps are the tile's own.
    fails = {kind: [] for kind in ("outline", "missing", "added", "direction", "edge", "shape", "order", "supply")}
    (width, height), (released_width, released_height) = candidate["size"], reference["size"]
    if abs(height - released_height) > TOL:
        fails["outline"].append(f"outline height {height:.3f} um, reference {released_height:.3f} um")
    if width > max_width + TOL:
        fails["outline"].append(f"outline width {width:.3f} um, above the limit of {max_width:.3f} um")
    ours, theirs = ({name for name, pin in block["pins"].items() if pin["use"] not in SUPPLY} for block in (candidate, reference))
    fails["missing"] = [f"pin {name} missing" for name in sorted(theirs - ours)]
    fails["added"] = [f"pin {name} added, not in the reference" for name in sorted(ours - theirs)]
    sides, released_sides = edges(candidate), edges(reference)
    side = {name: edge for edge, names in sides.items() for name in names}
    released_side = {name: edge for edge, names in released_sides.items() for name in names}
    for name in sorted(ours & theirs):
        pin, released = candidate["pins"][name], reference["pins"][name]
        if pin["direction"] != released["direction"]:
            fails["direction"].append(f"pin {name} direction {pin['direction']}, reference {released['direction']}")
        if name not in released_side:
            fails["edge"].append(f"pin {name} touches no single edge of the reference, so it cannot be compared")
        elif side.get(name) != released_side[name]:
            fails["edge"].append(f"pin {name} on {'the ' + side[name] if name in side else 'no single'} edge, "
                                 f"reference on the {released_side[name]} edge")
        elif side[name] == "west":
            fails["shape"] += shape_fails(name, pin["shapes"], released["shapes"])
        elif side[name] == "east":
            shift = width - released_width
            moved = [(layer, (round(x0 + shift, 6), y0, round(x1 + shift, 6), y1)) for layer, (x0, y0, x1, y1) in released["shapes"]]
            fails["shape"] += shape_fails(name, pin["shapes"], moved, f" shifted to the east edge at {width:.3f} um")
    fails["order"] = order_fails(released_sides, sides)
    released, pins = reference["supplies"]["pins"], candidate["supplies"]["pins"]
    fails["supply"] = [f"supply pin {name} {'added' if name in pins else 'missing'}" for name in sorted(set(released) ^ set(pins))]
    return fails


def read(path, kind):
    head = open(path).read(1 << 16)
    kind = kind or ("def" if re.search(r"^\s*DIEAREA\b", head, re.M) else "lef" if re.search(r"^\s*MACRO\s", head, re.M) else None)
    if kind is None:
        raise InputError(f"{path}: neither a DEF (DIEAREA) nor a LEF (MACRO)")
    block = read_def(path) if kind == "def" else read_lef(path)
    if not any(pin["use"] not in SUPPLY for pin in block["pins"].values()):
        raise InputError(f"{path}: no signal pins read")
    return block


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="LEF abstract of the release")
    group = parser.add_mutually_exclusive_group()
    group.add_argument("--lef", dest="kind", action="store_const", const="lef", help="the candidate is a LEF")
    group.add_argument("--def", dest="kind", action="store_const", const="def", help="the candidate is a DEF")
    parser.add_argument("--max-width", type=float, metavar="UM",
                        help="compare as a narrower tile: the reference's height, west and east pins and pin order, "
                             "the width at most UM, no M9 straps")
    parser.add_argument("candidate", help="LEF abstract, or placed or routed DEF")
    args = parser.parse_args()
    try:
        reference, candidate = read(args.reference, "lef"), read(args.candidate, args.kind)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL check-outline: {error}")
        print(f"check-outline: FAIL {args.candidate} against {args.reference}: cannot read the input")
        sys.exit(1)
    fails = compare(reference, candidate) if args.max_width is None else compare_tile(reference, candidate, args.max_width)
    for line in (line for lines in fails.values() for line in lines):
        print(f"FAIL check-outline: {line}")
    if any(fails.values()):
        counts = ", ".join(f"{kind} {len(lines)}" for kind, lines in fails.items() if lines)
        print(f"check-outline: FAIL {args.candidate} differs from {args.reference}: {counts}")
        sys.exit(1)
    signals = sum(pin["use"] not in SUPPLY for pin in candidate["pins"].values())
    if args.max_width is not None:
        counts = ", ".join(f"{len(names)} {edge}" for edge, names in edges(candidate).items())
        print(f"check-outline: PASS {args.candidate} against {args.reference} as a narrower tile: the height "
              f"{candidate['size'][1]:.3f} um, the width {candidate['size'][0]:.3f} um (at most {args.max_width:.3f} um), "
              f"{signals} signal pins ({counts}) on the reference's edges in its order, the west and east pins with "
              f"its layers and shapes (the east ones at the new edge), and the supply pins "
              f"{', '.join(sorted(candidate['supplies']['pins']))}, whose {SUPPLY_LAYER} straps are not compared")
        return
    supplies = " and ".join(f"{sum(len(merged(rects)) for rects in supplies.values())} "
                            f"{'straps in SPECIALNETS' if source == 'SPECIALNETS' else 'pin rectangles'}"
                            for source, supplies in candidate["supplies"].items())
    print(f"check-outline: PASS {args.candidate} has the outline {candidate['size'][0]:.3f} x {candidate['size'][1]:.3f} um, "
          f"{signals} signal pins with their layers, shapes and order per edge, and {SUPPLY_LAYER} supply rectangles "
          f"of {', '.join(sorted(reference['supplies']['pins']))} ({supplies}) of {args.reference}")


if __name__ == "__main__":
    main()
