#!/usr/bin/env python3
"""Cells inside the port strip of a routed DEF, by kind, and whether each belongs to the strip's group."""

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter

REGION = "port_strip"
ROTATED = ("E", "W", "FE", "FW")


class InputError(Exception):
    pass


# Tcl words of a value: plain words and brace groups, nested braces kept
def tcl_words(text, where):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] in "\"\\[$":
            raise InputError(f"{where}: cannot read {text!r}")
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise InputError(f"{where}: unbalanced braces in {text!r}")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


# Raw values of the one-line settings of an array; a value is read only when asked for. A file
# that sources another block's settings by its own place (psel_937 sources psel's) reads those too.
def read_settings(paths, array, values=None):
    values = {} if values is None else values
    for path in paths:
        with open(path) as file:
            for line in file:
                sourced = re.match(r"source \[file join \[file dirname \[info script\]\] (.*)\]$", line.strip())
                if sourced:
                    read_settings([os.path.join(os.path.dirname(path), *sourced.group(1).split())], array, values)
                    continue
                match = re.match(r"set " + array + r"\(([^)]+)\) (.*)$", line.rstrip("\n"))
                if match:
                    values.setdefault(match.group(1), []).append((match.group(2).strip(), path))
    return values


def setting(values, key, array):
    if key not in values:
        raise InputError(f"no {array}({key}) in the settings read")
    texts = {text for text, _ in values[key]}
    if len(texts) > 1:
        raise InputError(f"{array}({key}) is set to different values in {', '.join(path for _, path in values[key])}")
    text, path = values[key][0]
    words = tcl_words(text, f"{path}: {array}({key})")
    if len(words) != 1:
        raise InputError(f"{path}: {array}({key}) is not one value")
    return words[0]


# Size, class and signal pins of every macro of a LEF
def read_lef(path, masters):
    macro = pin = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": None, "size": None, "pins": {}, "file": path}
                name = words[1]
                masters[name] = macro
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                if macro["size"] is None or macro["class"] is None:
                    raise InputError(f"{path}:{number}: macro {name} has no SIZE or CLASS")
                macro = pin = None
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: cannot read {line.strip()}")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
    if macro is not None:
        raise InputError(f"{path}: macro {name} not closed")


# DEF sections as statements; NETS keep only their connections, before the first '+'
def read_def(path):
    layout = {"rows": [], "components": {}, "order": [], "pins": {}, "nets": {}, "regions": {}, "groups": {},
              "units": None}
    announced = {}
    section = None
    statement = []
    head = True
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) < 4:
                        raise InputError(f"{path}:{number}: cannot read {line.strip()}")
                    layout["units"] = int(words[3])
                elif words[0] == "ROW":
                    match = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (1) STEP (\d+) (\d+) ;", line.strip())
                    if not match:
                        raise InputError(f"{path}:{number}: cannot read {line.strip()}")
                    layout["rows"].append(tuple(int(value) for value in match.group(1, 2, 4, 5, 6, 7)))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "REGIONS", "GROUPS"):
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: cannot read {line.strip()}")
                    section = words[0]
                    announced[section] = int(words[1])
                    counted = 0
                continue
            if words == ["END", section]:
                if statement:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                if counted != announced[section]:
                    raise InputError(f"{path}: {section} announces {announced[section]} and holds {counted}")
                section = None
                continue
            if not statement:
                if words[0] != "-":
                    raise InputError(f"{path}:{number}: {section} statement does not start with '-': {line.strip()[:60]}")
                head = True
            if section == "NETS":
                if head:
                    part = line.split(";")[0]
                    plus = re.search(r"(^|\s)\+(\s|$)", part)
                    if plus:
                        part = part[:plus.start()]
                        head = False
                    statement.append(part)
                if line.rstrip().endswith(";"):
                    read_net(" ".join(statement), layout, path, number)
                    statement = []
                    counted += 1
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(" ".join(statement)[:-1].split())
                statement = []
                counted += 1
                {"COMPONENTS": read_component, "PINS": read_pin, "REGIONS": read_region,
                 "GROUPS": read_group}[section](text, layout, path, number)
    if section is not None:
        raise InputError(f"{path}: section {section} not closed")
    for name in ("COMPONENTS", "PINS", "NETS", "REGIONS", "GROUPS"):
        if name not in announced:
            raise InputError(f"{path}: no {name} section")
    if not layout["units"]:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if not layout["rows"]:
        raise InputError(f"{path}: no rows")
    return layout


def read_component(text, layout, path, number):
    match = re.fullmatch(r"- (\S+) (\S+)((?: \+ .*)?)", text)
    if not match:
        raise InputError(f"{path}:{number}: cannot read component {text[:80]}")
    name, master, options = match.groups()
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b", options)
    if place is None and re.search(r"\+ (PLACED|FIXED|COVER)\b", options):
        raise InputError(f"{path}:{number}: cannot read the place of {name}")
    if name in layout["components"]:
        raise InputError(f"{path}:{number}: component {name} appears twice")
    layout["components"][name] = (master, (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None)
    layout["order"].append(name)


def read_pin(text, layout, path, number):
    match = re.match(r"- (\S+) \+ NET (\S+)", text)
    direction = re.search(r"\+ DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU)\b", text)
    if not match or not direction:
        raise InputError(f"{path}:{number}: cannot read the name, net or direction of pin {text[:80]}")
    layout["pins"][match.group(1)] = direction.group(1)


def read_net(text, layout, path, number):
    match = re.fullmatch(r"\s*- (\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*", text)
    if not match:
        raise InputError(f"{path}:{number}: cannot read the connections of net {text.strip()[:80]}")
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    if any(owner == "*" for owner, _ in connections):
        raise InputError(f"{path}:{number}: net {match.group(1)} connects by pattern")
    layout["nets"][match.group(1)] = connections


def read_region(text, layout, path, number):
    match = re.fullmatch(r"- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)(?: \+ TYPE (FENCE|GUIDE))?", text)
    if not match:
        raise InputError(f"{path}:{number}: cannot read region {text[:80]}")
    values = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
    layout["regions"][match.group(1)] = [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]


def read_group(text, layout, path, number):
    match = re.fullmatch(r"- (\S+)((?: [^\s+]+)*) \+ REGION (\S+)", text)
    if not match:
        raise InputError(f"{path}:{number}: cannot read group {text[:80]}")
    members = match.group(2).split()
    if any("*" in member or "%" in member for member in members):
        raise InputError(f"{path}:{number}: group {match.group(1)} names its members by pattern")
    layout["groups"][match.group(1)] = (match.group(3), members)


# Kind of a master by the technology set-up's lists (tech_setup.tcl: buffers and inverters as the
# Liberty marks them, taps, fill, decaps and tie cells by their LEF class) and, for registers, by
# a clock pin, which is what the database calls sequential (is_register in ports.tcl)
def kind_of(name, macro, lists):
    if macro["class"].startswith("BLOCK"):
        return "macro"
    if name in lists["tap"]:
        return "taps"
    if name in lists["filler"] or name in lists["decap"]:
        return "fill"
    if name in lists["tie"]:
        raise InputError(f"{name}: a tie cell, for which the census has no row")
    if macro["class"] != "CORE":
        raise InputError(f"{name}: class {macro['class']} is neither a tap, fill nor a logic cell")
    signal = [pin for pin in macro["pins"].values() if pin["use"] in ("SIGNAL", "CLOCK")]
    if any(pin["direction"] is None for pin in signal):
        raise InputError(f"{name}: a signal pin without DIRECTION in {macro['file']}")
    inputs = sum(pin["direction"] == "INPUT" for pin in signal)
    outputs = sum(pin["direction"] == "OUTPUT" for pin in signal)
    if any(pin["use"] == "CLOCK" for pin in signal):
        return "registers"
    repeater = inputs == 1 and outputs == 1
    if name in lists["buffers"] or name in lists["inverters"]:
        if not repeater:
            raise InputError(f"{name}: listed as a buffer or inverter, but has {inputs} inputs and {outputs} outputs")
        return "buffers" if name in lists["buffers"] else "inverters"
    if repeater:
        raise InputError(f"{name}: one input and one output, but neither a buffer nor an inverter of the kit's lists")
    if inputs < 1 or outputs < 1:
        raise InputError(f"{name}: {inputs} inputs and {outputs} outputs, which is no gate")
    return "other gates"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-dir", required=True, help="the build's technology folder (tech.tcl, cells.tcl)")
    parser.add_argument("--block-dir", required=True, help="the block's settings (strip_depth)")
    arguments = parser.parse_args()

    try:
        tech = read_settings([os.path.join(arguments.tech_dir, name) for name in ("tech.tcl", "cells.tcl")], "tech")
        block_files = sorted(glob.glob(os.path.join(arguments.block_dir, "*.tcl")))
        if not block_files:
            raise InputError(f"no settings in {arguments.block_dir}")
        block = read_settings(block_files, "block")
        strip_depth = float(setting(block, "strip_depth", "block"))
        row_height = float(setting(tech, "row_height", "tech"))
        flavours = tcl_words(setting(tech, "flavours", "tech"), "tech(flavours)")
        lists = {key: set() for key in ("tap", "filler", "decap", "tie", "buffers", "inverters", "scan")}
        for flavour in flavours:
            for key in ("tap", "filler", "decap", "buffers", "inverters"):
                lists[key].update(tcl_words(setting(tech, f"{key},{flavour}", "tech"), f"tech({key},{flavour})"))
            for key in ("tie_high", "tie_low"):
                for entry in tcl_words(setting(tech, f"{key},{flavour}", "tech"), f"tech({key},{flavour})"):
                    lists["tie"].add(tcl_words(entry, f"tech({key},{flavour})")[0])
        twins = tcl_words(setting(tech, "scan_twins", "tech"), "tech(scan_twins)")
        lists["scan"].update(twins[1::2])

        masters = {}
        for flavour in flavours:
            read_lef(setting(tech, f"cell_lef,{flavour}", "tech"), masters)
        layout = read_def(arguments.def_file)
        for master, _ in layout["components"].values():
            if master not in masters:
                macro_lef = os.path.join(setting(tech, "macro_dir", "tech"), f"{master}.lef")
                if not os.path.exists(macro_lef):
                    raise InputError(f"no LEF for master {master}")
                read_lef(macro_lef, masters)
                if master not in masters:
                    raise InputError(f"{macro_lef} holds no macro {master}")

        # Strip as the floorplan makes it: the core's lower edge up by the strip depth in whole rows
        units = layout["units"]
        core_x0 = min(row[0] for row in layout["rows"])
        core_y0 = min(row[1] for row in layout["rows"])
        core_x1 = max(row[0] + row[2] * row[4] for row in layout["rows"])
        strip_rows = math.floor(strip_depth / row_height + 0.5)
        strip_top = core_y0 + round(strip_rows * row_height * units)
        strip = (core_x0, core_y0, core_x1, strip_top)
        if layout["regions"].get(REGION) != [strip]:
            raise InputError(f"region {REGION} is {layout['regions'].get(REGION)}, the settings give {[strip]}")
        groups = [name for name, (region, _) in layout["groups"].items() if region == REGION]
        if len(groups) != 1:
            raise InputError(f"{len(groups)} groups in region {REGION}")
        group = groups[0]
        members = set(layout["groups"][group][1])
        for member in members:
            if member not in layout["components"]:
                raise InputError(f"group {group} names {member}, which is no component")

        pin_direction = {}
        for net, connections in layout["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    if pin not in layout["pins"]:
                        raise InputError(f"net {net} names pin {pin}, which the PINS do not hold")
                    pin_direction.setdefault(net, set()).add(layout["pins"][pin])
        output_of = {}
        for net, connections in layout["nets"].items():
            for owner, pin in connections:
                if owner != "PIN":
                    output_of.setdefault(owner, {})[pin] = net

        kinds = {}
        counts = Counter()
        areas = Counter()
        gates = Counter()
        registers = Counter()
        port_inverters = 0
        strangers = []
        outside = []
        fill = 0
        for name in layout["order"]:
            master, place = layout["components"][name]
            macro = masters[master]
            if place is None:
                raise InputError(f"component {name} ({master}) is not placed")
            x, y, orient = place
            width, height = (round(value * units) for value in macro["size"])
            if orient in ROTATED:
                width, height = height, width
            inside = y < strip_top and y + height > core_y0 and x < core_x1 and x + width > core_x0
            if not inside:
                if name in members:
                    outside.append(f"{name} ({master})")
                continue
            if y < core_y0 or y + height > strip_top or x < core_x0 or x + width > core_x1:
                raise InputError(f"{name} ({master}) straddles the edge of the strip")
            if master not in kinds:
                kinds[master] = kind_of(master, macro, lists)
            kind = kinds[master]
            if kind == "macro":
                raise InputError(f"macro {name} ({master}) lies in the strip")
            if kind == "fill":
                fill += 1
                continue
            if kind != "taps" and name not in members:
                strangers.append(f"{name} ({master})")
            counts[kind] += 1
            areas[kind] += macro["size"][0] * macro["size"][1]
            if kind == "other gates":
                gates[master] += 1
            if kind == "registers":
                registers["scan" if master in lists["scan"] else "other"] += 1
            if kind == "inverters":
                output = next(pin for pin, entry in macro["pins"].items()
                              if entry["use"] == "SIGNAL" and entry["direction"] == "OUTPUT")
                net = output_of.get(name, {}).get(output)
                if net is not None and "OUTPUT" in pin_direction.get(net, ()):
                    port_inverters += 1
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL cannot count: {error}")
        return 1

    strip_width = (core_x1 - core_x0) / units
    strip_height = (strip_top - core_y0) / units
    strip_area = strip_width * strip_height
    total = sum(counts.values())
    cell_area = sum(areas.values())
    print(f"def    {arguments.def_file}")
    print(f"strip  {REGION}: {strip_rows} rows from y {core_y0 / units:.3f} um, {strip_width:.3f} x {strip_height:.3f} um, "
          f"{strip_area:.1f} um2")
    print(f"{'cells in the strip':42} {'cells':>12} {'um2':>8}")
    rows = [
        ("registers (of them scan flops)", f"{counts['registers']:,} ({registers['scan']:,})", areas["registers"]),
        ("buffers", f"{counts['buffers']:,}", areas["buffers"]),
        ("inverters (of them driving an output pin)", f"{counts['inverters']:,} ({port_inverters:,})", areas["inverters"]),
        ("other gates", f"{counts['other gates']:,}", areas["other gates"]),
        ("taps", f"{counts['taps']:,}", areas["taps"]),
        ("total", f"{total:,}", cell_area),
    ]
    for label, count, area in rows:
        print(f"{label:42} {count:>12} {area:8.1f}")
    print(f"cell area {cell_area:.1f} um2, {100 * cell_area / strip_area:.1f}% of the strip")
    print("other gates by master:")
    for master, count in sorted(gates.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {master:28} {count:5}")
    print(f"not counted: {fill:,} filler and decap cells")
    print(f"group {group}: {len(members):,} members, {len(members) - len(outside):,} inside the strip")

    failed = False
    for text in outside[:5]:
        print(f"FAIL {text} belongs to the group {group} but lies outside the strip")
    for text in strangers[:5]:
        print(f"FAIL {text} lies in the strip outside the group {group}")
    if outside or strangers:
        failed = True
        print(f"FAIL {len(strangers)} cells in the strip outside the group and no tap, {len(outside)} members outside it")
    else:
        print(f"every cell in the strip belongs to the group {group} or is a tap")
    if not total:
        failed = True
        print("FAIL no cell in the strip")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
