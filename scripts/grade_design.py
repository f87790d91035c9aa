#!/usr/bin/env python3
"""Design JSON of a speed grade, written from the changed design's JSON, and its check.

The grade differs from the changed design in the clk period and target and in the bench's period
argument, which every bench run gets, so that the gate-level runs clock at the grade's period.

    grade_design.py write --design build/eco/control.json --period 1.0666 --out build/psel_937/design.json
    grade_design.py check --design build/eco/control.json --period 1.0666 --grade build/psel_937/design.json
"""
import argparse
import copy
import json
import sys


def period_argument(period):
    return f"+period_ns={period:g}"


def derive(design, period):
    grade = copy.deepcopy(design)
    clocks = [clock for clock in grade["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise ValueError(f"{len(clocks)} clocks on the port clk, expected one")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    runs = grade["bench"]["plusargs"]
    if not runs:
        raise ValueError("the bench has no runs")
    for index, run in enumerate(runs):
        if "+period_ns=" in run:
            raise ValueError(f"bench run {index + 1} ({run}) already sets a period")
        runs[index] = f"{run} {period_argument(period)}"
    return grade


def differences(expected, found, path=""):
    """Every key where the two differ, by path."""
    if isinstance(expected, dict) and isinstance(found, dict):
        out = []
        for key in sorted(set(expected) | set(found)):
            where = f"{path}.{key}" if path else key
            if key not in found:
                out.append(f"{where}: missing")
            elif key not in expected:
                out.append(f"{where}: not in the changed design")
            else:
                out.extend(differences(expected[key], found[key], where))
        return out
    if isinstance(expected, list) and isinstance(found, list):
        out = []
        if len(expected) != len(found):
            out.append(f"{path}: {len(found)} entries, expected {len(expected)}")
        for index, (a, b) in enumerate(zip(expected, found)):
            out.extend(differences(a, b, f"{path}[{index}]"))
        return out
    return [] if expected == found else [f"{path}: {json.dumps(found)}, expected {json.dumps(expected)}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--design", required=True, help="the changed design's JSON")
    parser.add_argument("--period", type=float, required=True, help="the grade's clk period in ns")
    parser.add_argument("--out")
    parser.add_argument("--grade", help="the grade's JSON to check")
    args = parser.parse_args()

    design = json.load(open(args.design))
    try:
        grade = derive(design, args.period)
    except (KeyError, ValueError) as error:
        sys.exit(f"FAIL grade-design: {args.design}: {error}")
    if args.action == "write":
        with open(args.out, "w") as handle:
            json.dump(grade, handle, indent=1)
            handle.write("\n")
        print(f"grade-design: {args.out} from {args.design}, clk {args.period:g} ns, "
              f"{len(grade['bench']['plusargs'])} bench runs with {period_argument(args.period)}")
        return

    # The check reads the grade on its own terms: the clk period and target and the period argument
    # of each run are taken off, and the rest must equal the changed design key by key.
    found = json.load(open(args.grade))
    misses = []
    stripped = copy.deepcopy(found)
    clocks = [clock for clock in stripped.get("clocks", []) if clock.get("port") == "clk"]
    originals = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        misses.append(f"clocks: {len(clocks)} clocks on the port clk, expected one")
    else:
        for key in ("period_ns", "target_ns"):
            if clocks[0].get(key) != args.period:
                misses.append(f"clocks: clk {key} {clocks[0].get(key)}, expected {args.period:g}")
            clocks[0][key] = originals[0][key]
    argument = " " + period_argument(args.period)
    runs = stripped.get("bench", {}).get("plusargs", [])
    for index, run in enumerate(runs):
        if run.endswith(argument):
            runs[index] = run[:-len(argument)]
        else:
            misses.append(f"bench.plusargs[{index}]: {run!r} lacks {argument.strip()}")
    misses.extend(differences(design, stripped))
    for miss in misses:
        print(f"FAIL grade-design: {args.grade}: {miss}")
    if misses:
        sys.exit(1)
    keys = ", ".join(sorted(key for key in found if key != "clocks"))
    print(f"grade-design: PASS {args.grade} equals {args.design} but for clk at {args.period:g} ns and "
          f"{period_argument(args.period)} on each of its {len(found['bench']['plusargs'])} bench runs (keys compared: clocks, {keys})")


if __name__ == "__main__":
    main()
