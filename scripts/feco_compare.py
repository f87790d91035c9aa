#!/usr/bin/env python3
"""Table of the functional ECO reports of the library's stage and of the router's netlist update."""

import argparse
import re
import sys


class ReportError(Exception):
    pass


COUNTS = ["cells added", "cells removed", "cells resized", "cells moved", "nets rerouted", "nets with new wires"]
TIMING = ["func SS setup", "func SS hold", "func FF hold", "scan_shift SS setup", "scan_shift SS hold", "scan_shift FF hold"]


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")

    def find(pattern, what):
        match = re.search(pattern, text, re.M)
        if not match:
            raise ReportError(f"{path}: no {what} line")
        return match

    figures = {}
    for name in COUNTS:
        figures[name] = find(rf"^{name}\s+(\d+)$", name).group(1)
    for name in TIMING:
        match = find(rf"^{name}\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", name)
        figures[f"{name} WNS (ps)"] = f"{match.group(1)} -> {match.group(2)}"
        figures[f"{name} TNS (ps)"] = f"{match.group(3)} -> {match.group(4)}"
    match = find(r"^router violations (\d+), antenna violations (\d+)$", "violations")
    figures["router violations"] = match.group(1)
    figures["antenna violations"] = match.group(2)
    figures["run time (s)"] = find(r"^run time (\d+) s", "run time").group(1)
    chains = [entry.strip() for entry in find(r"^\s+scan chain lengths: (.*)$", "scan chain").group(1).split(",")]
    whole = [entry for entry in chains if entry.isdigit()]
    figures["scan chains whole"] = f"{len(whole)} of {len(chains)}"
    figures["scan flops in chains"] = str(sum(int(entry) for entry in whole))
    match = re.search(r"^\s+register names kept: (\d+) of (\d+)$", text, re.M)
    figures["start registers kept by name"] = f"{match.group(1)} of {match.group(2)}" if match else "all (by construction)"
    match = re.search(r"^\s+scan flops: \d+ of \d+ before, (\d+) of (\d+) after$", text, re.M)
    figures["scan flops after"] = f"{match.group(1)} of {match.group(2)}" if match else "all (by construction)"
    return figures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="+", help="LABEL=PATH of a functional ECO report")
    args = parser.parse_args(argv)
    columns = []
    for entry in args.report:
        label, _, path = entry.partition("=")
        if not path:
            raise ReportError(f"{entry}: give LABEL=PATH")
        columns.append((label, read_report(path)))
    rows = COUNTS + [f"{name} {kind} (ps)" for name in TIMING for kind in ("WNS", "TNS")] + [
        "router violations", "antenna violations", "run time (s)", "start registers kept by name",
        "scan flops after", "scan chains whole", "scan flops in chains"]
    width = max(len(label) for label, _ in columns) + 2
    width = max(width, max(len(figures[row]) for _, figures in columns for row in rows) + 2)
    print(f"{'':34}" + "".join(f"{label:>{width}}" for label, _ in columns))
    for row in rows:
        print(f"{row:34}" + "".join(f"{figures[row]:>{width}}" for _, figures in columns))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"feco-router: FAIL {error}", file=sys.stderr)
        sys.exit(1)
