#!/usr/bin/env python3
"""Memory clock arrivals against their neighbouring registers, from scripts/memory_clocks.tcl at each corner."""

import argparse
import sys


class ReportError(Exception):
    pass


def read(file_name):
    pins = {}
    corner = None
    end = None
    for number, line in enumerate(open(file_name), 1):
        line = line.rstrip("\n")
        where = f"{file_name}:{number}"
        if line.startswith("CORNER "):
            corner = line.split()[1]
        elif line.startswith("NEIGHBOURS "):
            continue
        elif line.startswith("PIN "):
            fields = line[4:].split("\t")
            if len(fields) != 6:
                raise ReportError(f"{where}: {len(fields)} fields, expected 6")
            try:
                own, mean, low, high = (float(value) for value in fields[1:5])
            except ValueError:
                raise ReportError(f"{where}: cannot read the arrivals of {fields[0]}")
            pins[fields[0]] = {"own": own, "mean": mean, "low": low, "high": high, "driver": fields[5]}
        elif line.startswith("END "):
            end = int(line.split()[1])
        else:
            raise ReportError(f"{where}: unknown line {line!r}")
    if corner is None or end is None:
        raise ReportError(f"{file_name}: no CORNER or END line")
    if end != len(pins) or not pins:
        raise ReportError(f"{file_name}: END counts {end} pins, the report has {len(pins)}")
    return corner, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    try:
        corners = [read(name) for name in args.reports]
    except (OSError, ReportError) as error:
        print(f"FAIL memory-clocks: {error}")
        return 1
    names = sorted(corners[0][1])
    for corner, pins in corners[1:]:
        if sorted(pins) != names:
            print(f"FAIL memory-clocks: corner {corner} lists other pins than corner {corners[0][0]}")
            return 1
    heading = "".join(f"  {corner + ' own':>8} {'near':>7} {'diff':>6}" for corner, _ in corners)
    print(f"{'memory clock pin':<30}{heading}  driver")
    for name in names:
        row = "".join(f"  {pins[name]['own']:>8.1f} {pins[name]['mean']:>7.1f} {pins[name]['own'] - pins[name]['mean']:>+6.1f}"
                      for _, pins in corners)
        print(f"{name:<30}{row}  {corners[0][1][name]['driver']}")
    for corner, pins in corners:
        differences = [pin["own"] - pin["mean"] for pin in pins.values()]
        print(f"memory-clocks: {corner} {len(pins)} pins, memory minus neighbours {min(differences):+.1f} to "
              f"{max(differences):+.1f} ps, mean {sum(differences) / len(differences):+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
