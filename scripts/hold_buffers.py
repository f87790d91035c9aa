#!/usr/bin/env python3
"""Hold buffers of a routed DEF: count and area, what they drive, and the utilization headroom."""

import argparse
import collections
import json
import re
import sys


class InputError(Exception):
    pass


def lef_sizes(files):
    sizes = {}
    for name in files:
        macro = None
        for line in open(name):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF; repeat for each flavour")
    parser.add_argument("--ceiling", type=float, required=True, help="the floorplan check's upper utilization, percent")
    parser.add_argument("--report", required=True, help="the signing run's report.json")
    parser.add_argument("--prefix", default="hold", help="name prefix of the repair's hold buffers")
    args = parser.parse_args()
    try:
        sizes = lef_sizes(args.lef)
        text = open(args.def_file).read()
        if "\nCOMPONENTS" not in text or "\nNETS" not in text:
            raise InputError(f"{args.def_file}: no COMPONENTS or NETS section")
        figures = json.load(open(args.report))["figures"]
        core_area, utilization = figures["core_area_um2"], figures["utilisation_pct"]
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
        holds = {name: master for name, master in masters.items() if name.startswith(args.prefix)}
        if not holds:
            raise InputError(f"{args.def_file}: no instance named {args.prefix}*")
        missing = sorted({master for master in holds.values() if master not in sizes})
        if missing:
            raise InputError(f"no LEF size for {', '.join(missing)}")
        area = sum(sizes[master] for master in holds.values())
        loads = collections.Counter()
        nets = text[text.index("\nNETS"):text.index("END NETS")]
        for net in nets.split(";"):
            pins = re.findall(r"\( (\S+) (\S+) \)", net)
            if not any(inst in holds and pin == "Y" for inst, pin in pins):
                continue
            for inst, pin in pins:
                if inst in holds or (inst not in masters and inst != "PIN"):
                    continue
                master = masters.get(inst, "")
                kind = ("memory inputs" if master.startswith("fake") else "scan inputs" if pin == "SI"
                        else "output ports" if inst == "PIN" else "other pins")
                loads[kind] += 1
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"FAIL hold-buffers: {error}")
        return 1
    headroom = (args.ceiling - utilization) / 100 * core_area
    print(f"hold buffers: {len(holds)}, {area:.1f} um2 ({', '.join(f'{m} {n}' for m, n in collections.Counter(holds.values()).most_common(4))})")
    print(f"they drive: {', '.join(f'{kind} {count}' for kind, count in sorted(loads.items()))}")
    print(f"utilization {utilization:.2f}% of the {core_area:.0f} um2 core, {headroom:.1f} um2 below the ceiling of "
          f"{args.ceiling:g}%; the hold buffers take {100 * area / core_area:.2f} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
