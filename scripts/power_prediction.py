#!/usr/bin/env python3
"""Memory clock power predicted from the clock-pulse count of the RTL workload run.

Each macro clock pin takes the energy that its Liberty view states for a rising and a falling edge,
once for each pulse that the count saw at it, over the run's cycles at the clock period. Ungated,
every cycle pulses."""

import argparse
import csv
import os
import re
import sys


class InputError(Exception):
    pass


def clock_energy(lib_file, pin):
    """Energy of a rising and a falling edge at a clock pin, in pJ: the first value of each table."""
    text = open(lib_file).read()
    at = re.search(r"\bpin\s*\(\s*%s\s*\)\s*\{" % re.escape(pin), text)
    if not at:
        raise InputError(f"{lib_file}: no pin {pin}")
    body = text[at.end():at.end() + 4000]
    power = re.search(r"internal_power\s*\(\s*\)\s*\{", body)
    if not power:
        raise InputError(f"{lib_file}: pin {pin} has no internal power")
    rise = re.search(r"rise_power\s*\([^)]*\)\s*\{\s*index_1[^;]*;\s*values\s*\(\s*\"([-\d.e]+)", body[power.end():])
    fall = re.search(r"fall_power\s*\([^)]*\)\s*\{\s*index_1[^;]*;\s*values\s*\(\s*\"([-\d.e]+)", body[power.end():])
    if not rise or not fall:
        raise InputError(f"{lib_file}: pin {pin}: cannot read rise_power and fall_power")
    return float(rise.group(1)), float(fall.group(1))


def macro_masters(def_file):
    masters = {}
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"\s*- (\S+) (fake\S+)", line)
            if match:
                masters[match.group(1).replace("\\", "")] = match.group(2)
    if not masters:
        raise InputError(f"{def_file}: no memory macro")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--counts", required=True, help="counts.tsv of the count's RTL runs")
    parser.add_argument("--def", dest="def_file", required=True, help="a routed DEF, for each macro's master")
    parser.add_argument("--lib-dir", required=True, help="folder of the macros' Liberty views")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--run", default="workload")
    args = parser.parse_args()

    try:
        masters = macro_masters(args.def_file)
        rows = [row for row in csv.DictReader(open(args.counts), delimiter="\t") if row["run"] == args.run]
        if not rows:
            raise InputError(f"{args.counts}: no row of the run {args.run}")
        print(f"{'macro pin':<24} {'cycles':>7} {'pulses':>7} {'share':>6} {'pJ/pulse':>8} {'ungated mW':>10} {'gated mW':>9}")
        total_ungated = total_gated = 0.0
        for row in sorted(rows, key=lambda row: (row["macro"], row["pin"])):
            macro = row["macro"].split(".", 2)[2].replace(".", "/")
            if macro not in masters:
                raise InputError(f"{row['macro']}: no macro {macro} in {args.def_file}")
            rise, fall = clock_energy(os.path.join(args.lib_dir, masters[macro] + ".lib"), row["pin"])
            cycles, pulses = int(row["cycles"]), int(row["pulses"])
            seconds = cycles * args.period * 1e-9
            ungated = (rise + fall) * 1e-12 * cycles / seconds * 1e3
            gated = (rise + fall) * 1e-12 * pulses / seconds * 1e3
            total_ungated += ungated
            total_gated += gated
            print(f"{macro + '/' + row['pin']:<24} {cycles:>7} {pulses:>7} {pulses / cycles:>6.3f} {rise + fall:>8.3f} "
                  f"{ungated:>10.3f} {gated:>9.3f}")
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"FAIL power-prediction: {error}")
        return 1
    print(f"power-prediction: {len(rows)} memory clock pins on the {args.run} run, {total_ungated:.2f} mW ungated, "
          f"{total_gated:.2f} mW gated, {total_ungated - total_gated:.2f} mW saved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
