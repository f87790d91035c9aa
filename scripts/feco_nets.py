#!/usr/bin/env python3
"""Nets whose routed wiring differs between a functional ECO's start and final DEFs, by cause."""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
WIRING = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s")


class Failure(Exception):
    pass


def statements(path, section):
    """Each '- NAME ... ;' statement of one section of a DEF, its lines joined."""
    inside = False
    current = []
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                text = line.strip()
                if not inside:
                    inside = re.fullmatch(rf"{section}\s+\d+\s*;", text) is not None
                    continue
                if text == f"END {section}":
                    if current:
                        raise Failure(f"{path}:{number}: statement still open at END {section}")
                    return
                if not current and not text.startswith("- "):
                    if text:
                        raise Failure(f"{path}:{number}: cannot read '{text[:60]}'")
                    continue
                current.append(text)
                if text.endswith(";"):
                    yield " ".join(current)
                    current = []
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Failure(f"cannot read {path}: not a text file")
    raise Failure(f"{path}: no {section} section" if not inside else f"{path}: no END {section}")


def segments_of(wiring, where):
    """Routed segments as (layer, points, rest), with '*' coordinates resolved."""
    segments = collections.Counter()
    for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", wiring)[1:]:
        # SHAPE, MASK and STYLE belong to the segment, any other '+' ends the wiring
        part = re.split(r"\s\+\s(?!SHAPE|MASK|STYLE)", " " + part.rstrip().rstrip(";"))[0].strip()
        points = []
        for match in POINT.finditer(part):
            x, y, extension = match.groups()
            if not points and "*" in (x, y):
                raise Failure(f"{where}: '*' in the first point of '{part[:60]}'")
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y, extension))
        words = POINT.sub(" ", part).split()
        if not words or not points:
            raise Failure(f"{where}: cannot read the segment '{part[:60]}'")
        segments[(words[0], tuple(points), tuple(words[1:]))] += 1
    return segments


def read_nets(path, section="NETS"):
    """Net name to its pins, properties and routed segments."""
    nets = {}
    for text in statements(path, section):
        name, _, body = text[2:].rstrip(";").strip().partition(" ")
        wiring = WIRING.search(body)
        head = body[:wiring.start()] if wiring else body
        if name in nets:
            raise Failure(f"{path}: net {name} twice in {section}")
        nets[name] = {
            "pins": tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))),
            "segments": segments_of(body[wiring.start():] if wiring else "", f"{path}: net {name}"),
        }
    if not nets and section == "NETS":
        raise Failure(f"{path}: no net in {section}")
    return nets


def def_units(path):
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
                if match:
                    return int(match.group(1))
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    raise Failure(f"{path}: no UNITS DISTANCE MICRONS line")


def measure(segments):
    """Wire length in DEF units by layer, and the via count."""
    length = collections.Counter()
    vias = 0
    for (layer, points, rest), count in segments.items():
        if rest and rest[0] not in ("RECT", "MASK", "VIRTUAL", "STYLE") and not rest[0].isdigit():
            vias += count
        for (x0, y0, _), (x1, y1, _) in zip(points, points[1:]):
            length[layer] += count * (abs(x1 - x0) + abs(y1 - y0))
    return length, vias


def describe(name, before, after, units):
    old_length, old_vias = measure(before)
    new_length, new_vias = measure(after)
    layers = sorted(set(old_length) | set(new_length))
    shift = ", ".join(f"{layer} {old_length[layer] / units:.3f} to {new_length[layer] / units:.3f}"
                      for layer in layers if old_length[layer] != new_length[layer])
    return (f"{name}: {sum(before.values())} to {sum(after.values())} segments "
            f"({sum((before - after).values())} gone, {sum((after - before).values())} new), "
            f"vias {old_vias} to {new_vias}, length {sum(old_length.values()) / units:.3f} to "
            f"{sum(new_length.values()) / units:.3f} um" + (f" ({shift})" if shift else ""))


def read_report(path, known):
    """The stage's net lines: rerouted, and rewired and deleted where the report has them."""
    lists = {"rerouted": [], "rewired": [], "deleted": []}
    figures = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        word = line.split(" ", 1)[0]
        if word in lists:
            match = re.fullmatch(rf"{word} (\S+)", line)
            if not match:
                raise Failure(f"{path}:{number}: cannot read '{line}'")
            if match.group(1) not in known:
                raise Failure(f"{path}:{number}: {word} net {match.group(1)} is in none of the DEFs")
            lists[word].append(match.group(1))
        elif line.startswith("nets ") or line.startswith("other nets "):
            match = re.fullmatch(r"((?:other )?nets [a-z ]+?)\s+(\d+)", line)
            if not match:
                raise Failure(f"{path}:{number}: cannot read '{line}'")
            figures[match.group(1)] = int(match.group(2))
    if "nets rerouted" not in figures:
        raise Failure(f"{path}: no 'nets rerouted' line")
    for word, names in lists.items():
        if len(set(names)) != len(names):
            raise Failure(f"{path}: a net stands twice among the {word} lines")
    if figures["nets rerouted"] != len(lists["rerouted"]):
        raise Failure(f"{path}: 'nets rerouted {figures['nets rerouted']}' against {len(lists['rerouted'])} rerouted lines")
    return lists, figures


def classify(start, stage, final, listed):
    """Cause of each net whose wiring differs between the start and the final DEF."""
    causes = collections.defaultdict(list)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    pins_of_added = {final[name]["pins"]: name for name in added}
    renamed = {name: pins_of_added[start[name]["pins"]] for name in removed if start[name]["pins"] in pins_of_added}
    for name in removed:
        if not start[name]["segments"]:
            causes["removed, unrouted in the start (not counted)"].append(name)
        elif name in renamed:
            causes["renamed (the same pins under a new name, counted as removed and added)"].append(f"{name} as {renamed[name]}")
        else:
            causes["removed: a net of the start that the final DEF lacks"].append(name)
    for name in added:
        if name in renamed.values():
            continue
        if not final[name]["segments"]:
            causes["added, unrouted (not counted)"].append(name)
            continue
        place = "in the stage's list" if name in listed else "not in the stage's list"
        causes[f"added: a new net, {place}"].append(name)
    for name in sorted(set(start) & set(final)):
        before, after = start[name]["segments"], final[name]["segments"]
        if before == after:
            if name in listed:
                causes["in the stage's list, wiring as in the start (not counted)"].append(name)
            continue
        if name in listed:
            cause = "rerouted: in the stage's list"
        elif name in stage and stage[name]["segments"] == before:
            cause = "rerouted by the repair stage alone"
        elif start[name]["pins"] != final[name]["pins"]:
            cause = "rerouted, pins changed, not in the stage's list"
        else:
            cause = "rerouted around the new wires, pins unchanged, not in the stage's list"
        causes[cause].append(name)
    return causes


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="routed DEF of the start")
    parser.add_argument("stage", help="DEF of the functional ECO stage")
    parser.add_argument("final", help="final DEF, after the ECO repair stage")
    parser.add_argument("report", help="reports/functional_eco.txt of the stage")
    parser.add_argument("--examples", type=int, default=3, help="nets described for each cause")
    args = parser.parse_args(argv)

    try:
        units = def_units(args.start)
        start, stage, final = (read_nets(path) for path in (args.start, args.stage, args.final))
        special_start, special_final = (read_nets(path, "SPECIALNETS") for path in (args.start, args.final))
        lists, figures = read_report(args.report, set(start) | set(stage) | set(final))
    except Failure as error:
        print(f"FAIL feco-nets: {error}")
        return 1

    listed = set(lists["rerouted"])
    causes = classify(start, stage, final, listed)
    for name in sorted(set(special_start) | set(special_final)):
        if special_start.get(name, {}).get("segments") != special_final.get(name, {}).get("segments"):
            causes["special net (supply) whose wiring changed, not counted"].append(name)
    empty = {"segments": collections.Counter()}
    counted = [name for name in set(start) | set(final)
               if start.get(name, empty)["segments"] != final.get(name, empty)["segments"]]
    repaired = [name for name in set(stage) & set(final) if stage[name]["segments"] != final[name]["segments"]]
    repaired += sorted(set(stage) ^ set(final))

    # The stage's own lines where its report has them, against its DEF
    in_stage = {name for name in set(start) | set(stage)
                if start.get(name, empty)["segments"] != stage.get(name, empty)["segments"]}
    derived = {
        "rewired": sorted(name for name in in_stage if name in stage and name not in listed),
        "deleted": sorted(name for name in in_stage if name not in stage),
    }
    checked = []
    mismatches = []
    for word, figure in (("rewired", "other nets with new wires"), ("deleted", "nets deleted")):
        if not lists[word] and figure not in figures:
            continue
        checked.append(word)
        if sorted(lists[word]) != derived[word]:
            mismatches.append(f"{len(lists[word])} {word} lines, {len(derived[word])} such nets in the stage's DEF")
        if figure in figures and figures[figure] != len(derived[word]):
            mismatches.append(f"'{figure} {figures[figure]}', {len(derived[word])} such nets in the stage's DEF")
    if "nets changed against the start" in figures:
        checked.append("changed")
        if figures["nets changed against the start"] != len(in_stage):
            mismatches.append(f"'nets changed against the start {figures['nets changed against the start']}', "
                              f"{len(in_stage)} such nets in the stage's DEF")
    if mismatches:
        print(f"FAIL feco-nets: {args.report}: {'; '.join(mismatches)}")
        return 1
    if checked:
        print(f"the report's {', '.join(checked)} figures and lines agree with the stage's DEF")

    print(f"nets: start {len(start)}, stage {len(stage)}, final {len(final)}; "
          f"stage's list {len(listed)} (report: {', '.join(f'{key} {value}' for key, value in figures.items())})")
    print(f"nets whose wiring differs from the start, by name, added and removed nets included: {len(counted)}")
    print(f"nets whose wiring differs between the stage's DEF and the final DEF: {len(repaired)}")
    for cause in sorted(causes):
        print(f"{len(causes[cause]):7d}  {cause}")

    for cause in sorted(causes):
        print(f"\n{cause}:")
        for entry in causes[cause][:args.examples]:
            old_name, _, new_name = entry.partition(" as ")
            old_nets, new_nets = (special_start, special_final) if cause.startswith("special") else (start, final)
            before = old_nets.get(old_name, empty)["segments"]
            after = new_nets.get(new_name or old_name, empty)["segments"]
            print("  " + describe(entry, before, after, units))
    print()
    for cause in sorted(causes):
        for entry in causes[cause]:
            print(f"net {entry}: {cause}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
