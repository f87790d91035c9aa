#!/usr/bin/env python3
"""Worst setup paths of scripts/path_groups.tcl by group: slack, logic depth and the cells that dominate."""

import argparse
import re
import statistics
import sys
from collections import Counter

GROUPS = ("tree", "loop", "window", "ports", "memories", "gates", "other")

# Group rules, in order, the first that matches wins:
#   ports     starts at an input port or ends at an output port
#   gates     ends on a clock gate's enable (a clock gating check)
#   memories  starts or ends on a macro (u_*/u_macro)
#   loop      ends on u_cost/cost_latest, whose one-cycle loop holds the literal add, the compare
#             with best_cost and the select
#   tree      starts or ends on a register of u_cost's minimum tree (level[*].node[*].stage.held,
#             merge_key3, best_cost, best_second, best_length)
#   window    starts or ends in u_search
#   other     the rest, listed by start and end module
# Through cells carry synthesis names (_35142_) with no module, so the rules read the start and end
# points only.
MACRO = re.compile(r"u_\w+/u_macro$")
LOOP = re.compile(r"u_cost/cost_latest\[")
TREE = re.compile(r"u_cost/(level\[\d+\]\.node\[\d+\]\.stage\.held|merge_key3|best_cost|best_second|best_length)[\[$]")
SEARCH = re.compile(r"u_search/")

PIN = re.compile(r"(?:(\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
CAPTURE = re.compile(r"(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
NET = re.compile(r"\S+ \(net\)$")
TIMED = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.+)$")
TOTAL = re.compile(r"(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
LABELS = re.compile(r"(clock \S+ \((rise|fall) edge\)|clock network delay \((ideal|propagated)\)|"
                    r"(input|output) external delay|library setup time|clock reconvergence pessimism|"
                    r"clock uncertainty|max_delay|time borrowed from endpoint|time given to startpoint)$")
HEADINGS = re.compile(r"(Path Group|Path Type): |Fanout\s+Delay\s+Time\s+Description$|-+$")


class ReportError(Exception):
    pass


def classify(path):
    start, end = path["start"], path["end"]
    if path["start_kind"].startswith("input port") or path["end_kind"].startswith("output port"):
        return "ports"
    if "clock gating" in path["end_kind"]:
        return "gates"
    if MACRO.match(start) or MACRO.match(end):
        return "memories"
    if LOOP.match(end):
        return "loop"
    if TREE.match(start) or TREE.match(end):
        return "tree"
    if SEARCH.match(start) or SEARCH.match(end):
        return "window"
    return "other"


def module(point, kind):
    if "port" in kind:
        return "port"
    return point.split("/")[0]


def short(name):
    return re.sub(r"\$_\w+$", "", name)


def cell_name(master):
    return master.replace("_ASAP7_75t_", "_")


# One path of report_checks -format full with input pins, nets and fanout
def parse_path(lines, where):
    path = {"start_kind": "", "end_kind": "", "pins": [], "labels": []}
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        match = re.match(r"(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$", line)
        if match:
            key = "start" if match.group(1) == "Startpoint" else "end"
            path[key] = match.group(2)
            kind = match.group(3)
            if kind is None and index < len(lines) and lines[index].strip().startswith("("):
                kind = lines[index].strip()[1:-1]
                index += 1
            path[key + "_kind"] = kind or ""
            continue
        match = re.match(r"(Mode|Corner): (\S+)$", line)
        if match:
            path[match.group(1).lower()] = match.group(2)
            continue
        if HEADINGS.match(line) or NET.match(line):
            continue
        match = TOTAL.match(line)
        if match:
            key = "arrival" if match.group(2) == "data arrival time" else "required"
            path.setdefault(key, float(match.group(1)))
            continue
        match = SLACK.match(line)
        if match:
            if "slack" in path:
                raise ReportError(f"{where}: more than one slack line")
            path["slack"] = float(match.group(1))
            continue
        match = PIN.match(line)
        if match:
            if "arrival" not in path:
                fanout, delay, time, edge, pin, master = match.groups()
                path["pins"].append({"driver": fanout is not None, "delay": float(delay), "time": float(time),
                                     "pin": pin, "master": master})
            continue
        if "arrival" in path and CAPTURE.match(line):
            continue
        match = TIMED.match(line)
        if match and LABELS.match(match.group(3)):
            side = "required" if "arrival" in path else "arrival"
            path["labels"].append((side, match.group(3), float(match.group(1))))
            continue
        raise ReportError(f"{where}: cannot read line {line!r}")
    for key, text in (("start", "Startpoint"), ("end", "Endpoint"), ("arrival", "data arrival time"),
                      ("required", "data required time"), ("slack", "slack")):
        if key not in path:
            raise ReportError(f"{where}: the path has no {text} line")
    stages(path, where)
    return path


# Stages of the data path: the launch is the first pin that drives a net, and every later driver is
# one stage of logic
def stages(path, where):
    pins = path["pins"]
    drivers = [number for number, pin in enumerate(pins) if pin["driver"]]
    if not drivers or pins[-1]["driver"]:
        raise ReportError(f"{where}: no launch or no capture pin in the data path")
    launch = drivers[0]
    labels = {}
    for side, label, delay in path["labels"]:
        labels[(side, label.split(" (")[0])] = labels.get((side, label.split(" (")[0]), 0.0) + delay
    path["input delay"] = labels.get(("arrival", "input external delay"), 0.0)
    path["output delay"] = -labels.get(("required", "output external delay"), 0.0)
    path["setup"] = -labels.get(("required", "library setup time"), 0.0)
    path["source"] = pins[launch]["time"] - pins[launch]["delay"] - path["input delay"]
    path["launch"] = pins[launch]["delay"]
    path["cells"] = [(pins[number]["delay"], pins[number]["master"]) for number in drivers[1:]]
    path["wires"] = sum(pin["delay"] for pin in pins[launch + 1:] if not pin["driver"])
    path["depth"] = len(path["cells"])
    total = path["source"] + path["input delay"] + path["launch"] + sum(delay for delay, _ in path["cells"]) + path["wires"]
    if abs(total - path["arrival"]) > 0.05 * (len(pins) + 1):
        raise ReportError(f"{where}: the stages add to {total:.2f} ps, not the arrival {path['arrival']:.2f} ps")


def split_paths(lines, where):
    paths = []
    current = None
    for line in lines:
        if line.startswith("Startpoint: "):
            current = []
            paths.append(current)
        if current is not None:
            current.append(line)
    if len(paths) == 1:
        return [parse_path(paths[0], where)]
    return [parse_path(block, f"{where}, path {number + 1}") for number, block in enumerate(paths)]


def read_report(file_name):
    try:
        with open(file_name) as file:
            lines = file.read().split("\n")
    except OSError as error:
        raise ReportError(f"cannot read {file_name}: {error.strerror}")
    header = {}
    for line in lines[:4]:
        word, _, rest = line.partition(" ")
        header[word] = rest
    for word in ("SOURCE", "CORNER", "REQUESTED", "WORST"):
        if word not in header:
            raise ReportError(f"{file_name}: the header has no {word} line")
    try:
        requested = int(header["REQUESTED"])
        worst = float(header["WORST"])
    except ValueError:
        raise ReportError(f"{file_name}: cannot read the header")

    ends = [number for number, line in enumerate(lines) if re.match(r"END \d+$", line)]
    probes_end = [number for number, line in enumerate(lines) if line == "END probes"]
    if len(ends) != 1:
        raise ReportError(f"{file_name}: the path section has no single END line")
    if len(probes_end) != 1 or probes_end[0] < ends[0]:
        raise ReportError(f"{file_name}: the probe section has no END probes line")

    paths = []
    marks = [number for number in range(ends[0]) if lines[number].startswith("PATH ")] + [ends[0]]
    for first, last in zip(marks, marks[1:]):
        match = re.match(r"PATH (\d+) (\S+)$", lines[first])
        if not match:
            raise ReportError(f"{file_name}: cannot read line {lines[first]!r}")
        where = f"path {match.group(1)} ({match.group(2)})"
        found = split_paths(lines[first + 1:last], where)
        if len(found) != 1:
            raise ReportError(f"{file_name}: {where} holds {len(found)} paths, not one")
        found[0]["pin"] = match.group(2)
        paths.append(found[0])
    if int(lines[ends[0]].split()[1]) != len(paths):
        raise ReportError(f"{file_name}: END gives {lines[ends[0]].split()[1]} paths, the report holds {len(paths)}")
    if not paths:
        raise ReportError(f"{file_name}: no path read")
    if len(paths) < requested:
        raise ReportError(f"{file_name}: {len(paths)} paths, fewer than the {requested} asked for")
    corner = header["CORNER"].split()[0]
    for path in paths:
        if path.get("corner", corner) != corner or path.get("mode", "func") != "func":
            raise ReportError(f"{file_name}: path to {path['pin']} is timed in {path.get('mode')} {path.get('corner')}")
    pins = Counter(path["pin"] for path in paths)
    if pins.most_common(1)[0][1] > 1:
        raise ReportError(f"{file_name}: endpoint {pins.most_common(1)[0][0]} appears more than once")
    if abs(min(path["slack"] for path in paths) - worst) > 0.01:
        raise ReportError(f"{file_name}: the worst path's slack is not the session's worst slack {worst:.2f} ps")

    probes = {}
    marks = [number for number in range(ends[0], probes_end[0]) if lines[number].startswith("PROBE ")] + [probes_end[0]]
    for first, last in zip(marks, marks[1:]):
        name = lines[first][len("PROBE "):]
        group = name.split()[0]
        if group not in GROUPS:
            raise ReportError(f"{file_name}: probe {name!r} names no group")
        found = split_paths(lines[first + 1:last], f"probe {name}")
        if not found:
            raise ReportError(f"{file_name}: probe {name!r} found no path")
        for path in found:
            if classify(path) != group:
                raise ReportError(f"{file_name}: probe {name!r} path {path['start']} -> {path['end']} "
                                  f"falls in group {classify(path)}")
        probes.setdefault(group, []).extend(found)
    for group in GROUPS[:-1]:
        if group not in probes:
            raise ReportError(f"{file_name}: no probe of group {group}")
    return header, paths, probes


def main_cells(path):
    ranked = sorted(path["cells"], key=lambda cell: -cell[0])[:3]
    return ", ".join(f"{cell_name(master)} {delay:.0f}" for delay, master in ranked)


def budget(path):
    logic = sum(delay for delay, _ in path["cells"])
    text = f"clock {path['source']:.0f}"
    if path["input delay"]:
        text += f" + input delay {path['input delay']:.0f}"
    text += (f" + launch {path['launch']:.0f} + {path['depth']} cells {logic:.0f} + wires {path['wires']:.0f}"
             f" = {path['arrival']:.0f}, required {path['required']:.0f}")
    if path["output delay"]:
        text += f" (output delay {path['output delay']:.0f})"
    else:
        text += f" (setup {path['setup']:.0f})"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the report of scripts/path_groups.tcl")
    arguments = parser.parse_args()
    try:
        header, paths, probes = read_report(arguments.report)
    except ReportError as error:
        print(f"FAIL path-groups: {error}")
        return 1

    grouped = {group: [] for group in GROUPS}
    for path in paths:
        grouped[classify(path)].append(path)

    print(f"{header['SOURCE']}, {header['CORNER']}: the worst {len(paths)} setup endpoints, "
          f"slack {min(path['slack'] for path in paths):.2f} to {max(path['slack'] for path in paths):.2f} ps")
    print()
    print(f"{'group':<9} {'paths':>5} {'worst ps':>9} {'median ps':>10} {'depth':>6} {'range':>7}  main cells (worst path, ps)")
    for group in GROUPS:
        members = sorted(grouped[group], key=lambda path: path["slack"])
        if not members:
            print(f"{group:<9} {0:>5} {'-':>9} {'-':>10} {'-':>6} {'-':>7}  none among the worst {len(paths)}")
            continue
        depths = [path["depth"] for path in members]
        print(f"{group:<9} {len(members):>5} {members[0]['slack']:>9.2f} "
              f"{statistics.median(path['slack'] for path in members):>10.2f} {members[0]['depth']:>6} "
              f"{f'{min(depths)}-{max(depths)}':>7}  {main_cells(members[0])}")

    print()
    print("Worst path of each group")
    for group in GROUPS:
        if grouped[group]:
            path = min(grouped[group], key=lambda path: path["slack"])
            print(f"  {group}: {short(path['start'])} -> {short(path['end'])}, {budget(path)}")

    if grouped["other"]:
        print()
        print("Other paths by start and end module")
        pairs = Counter((module(path["start"], path["start_kind"]), module(path["end"], path["end_kind"]))
                        for path in grouped["other"])
        for (start, end), number in sorted(pairs.items()):
            print(f"  {start} -> {end}: {number}")
        for path in sorted(grouped["other"], key=lambda path: path["slack"]):
            print(f"  {path['slack']:8.2f}  {short(path['start'])} -> {short(path['end'])}")

    print()
    print("Worst path of each group over every endpoint")
    print(f"{'group':<9} {'slack ps':>9} {'depth':>6}  start -> end; main cells (ps)")
    for group in GROUPS[:-1]:
        path = min(probes[group], key=lambda path: path["slack"])
        print(f"{group:<9} {path['slack']:>9.2f} {path['depth']:>6}  {short(path['start'])} -> {short(path['end'])}; "
              f"{main_cells(path)}")
        print(f"{'':<26}{budget(path)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
