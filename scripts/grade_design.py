#!/usr/bin/env python3
"""Design JSON of a speed grade or a revision, written from the changed design's JSON, and its check.

A speed grade differs from the changed design in the clk period and target and in the bench's period
argument, which every bench run gets, so that the gate-level runs clock at the grade's period. A
revision (psel_lp) takes its sources from a copy of its own, with its RTL patch applied after the
changed design's, so every path into the changed design's copy points into the revision's instead.
Either may name its own functional constraints under flow.sdc. A revision whose patches add RTL
files or bench runs (psel_a0's REVISION register) names them, and they are appended to the lists.

    grade_design.py write --design build/psel_937/eco/control.json --period 1.0666 \\
        --sdc constraints/psel_937_func.sdc --out build/psel_937/design.json
    grade_design.py check --design build/psel_lp/eco/control.json --rebase build/psel_lp/eco/control \\
        build/psel_lp/eco/lowpower --patch eco/lowpower/rtl.patch --grade build/psel_lp/design.json
"""
import argparse
import copy
import filecmp
import json
import os
import sys


def period_argument(period):
    return f"+period_ns={period:g}"


def moved(path, rebase):
    old, new = rebase
    return new + path[len(old):] if path.startswith(old + "/") else path


def path_entries(design):
    """The JSON's source paths: (list, index) pairs for the RTL, bench, include and model entries."""
    entries = []
    for holder in (design, design["bench"]):
        for key in ("files", "inc"):
            values = holder.get(key) or []
            entries.extend((values, index) for index in range(len(values)))
    return entries


def derive(design, period, sdc, rebase, added_files=(), added_runs=()):
    grade = copy.deepcopy(design)
    if period is not None:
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
    if sdc:
        grade["flow"]["sdc"] = list(sdc)
    if rebase:
        count = 0
        for values, index in path_entries(grade):
            if values[index] != moved(values[index], rebase):
                values[index] = moved(values[index], rebase)
                count += 1
        if grade.get("model"):
            if grade["model"] != moved(grade["model"], rebase):
                count += 1
            grade["model"] = moved(grade["model"], rebase)
        if not count:
            raise ValueError(f"no path lies in {rebase[0]}")
    if added_files:
        if not rebase:
            raise ValueError("added files need --rebase")
        grade["files"].extend(os.path.join(rebase[1], name) for name in added_files)
    grade["bench"]["plusargs"].extend(added_runs)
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


def patched_files(patch):
    """Paths that a patch for patch -p1 changes."""
    files = []
    for line in open(patch):
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            files.append(name.split("/", 1)[1] if "/" in name else name)
    return files


# What each kind of patch may change: an RTL patch the RTL, a bench patch the benches and cases
PATCH_FOLDERS = {"rtl.patch": ("rtl/",), "tests.patch": ("tb/", "tests/cases/", "model/")}


def copy_misses(design, rebase, patches, added_files=()):
    """The revision's copy against the changed design's: only the files of the patches differ."""
    misses = []
    allowed = set()
    for patch in patches:
        names = patched_files(patch)
        if not names:
            misses.append(f"{patch} changes no file")
        folders = PATCH_FOLDERS.get(os.path.basename(patch), ("rtl/",))
        for name in names:
            if not name.startswith(folders):
                misses.append(f"{patch} changes {name}, outside {' '.join(folders)}")
        allowed.update(names)
    patch = " ".join(patches)
    old, new = rebase
    entries = [values[index] for values, index in path_entries(design)]
    if design.get("model"):
        entries.append(design["model"])
    for path in entries:
        if not path.startswith(old + "/"):
            continue
        name = path[len(old) + 1:]
        target = os.path.join(new, name)
        if not os.path.isfile(target):
            misses.append(f"{target}: missing from the revision's copy")
        elif filecmp.cmp(path, target, shallow=False) != (name not in allowed):
            state = "differs from" if name not in allowed else "equals"
            misses.append(f"{target} {state} {path}, and {patch} {'does not change' if name not in allowed else 'changes'} it")
    for name in added_files:
        if name not in allowed:
            misses.append(f"{name} is added to the file list, and no patch creates it")
        if os.path.exists(os.path.join(old, name)):
            misses.append(f"{name} is added to the file list, and the changed design's copy has it already")
        if not os.path.isfile(os.path.join(new, name)):
            misses.append(f"{os.path.join(new, name)}: missing from the revision's copy")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--design", required=True, help="the changed design's JSON")
    parser.add_argument("--period", type=float, help="a speed grade's clk period in ns")
    parser.add_argument("--sdc", action="append", default=[], help="the block's own functional constraints")
    parser.add_argument("--rebase", nargs=2, metavar=("OLD", "NEW"), help="a revision's copy in place of the changed design's")
    parser.add_argument("--patch", action="append", default=[], help="the revision's patches, in order, for the check of its copy")
    parser.add_argument("--add-file", action="append", default=[], help="an RTL file that the revision's patches create")
    parser.add_argument("--add-run", action="append", default=[], help="a bench run that the revision's bench patch adds")
    parser.add_argument("--out")
    parser.add_argument("--grade", help="the grade's or revision's JSON to check")
    args = parser.parse_args()
    if args.period is None and not args.rebase:
        sys.exit("FAIL grade-design: give --period, --rebase or both")

    design = json.load(open(args.design))
    try:
        grade = derive(design, args.period, args.sdc, args.rebase, args.add_file, args.add_run)
    except (KeyError, ValueError) as error:
        sys.exit(f"FAIL grade-design: {args.design}: {error}")
    what = []
    if args.period is not None:
        what.append(f"clk {args.period:g} ns, {len(grade['bench']['plusargs'])} bench runs with {period_argument(args.period)}")
    if args.sdc:
        what.append(f"flow.sdc {' '.join(args.sdc)}")
    if args.rebase:
        what.append(f"sources in {args.rebase[1]}")
    if args.add_file:
        what.append(f"added files {' '.join(args.add_file)}")
    if args.add_run:
        what.append(f"added bench runs {' '.join(args.add_run)}")
    if args.action == "write":
        with open(args.out, "w") as handle:
            json.dump(grade, handle, indent=1)
            handle.write("\n")
        print(f"grade-design: {args.out} from {args.design}, {', '.join(what)}")
        return

    # The check reads the JSON on its own terms: each allowed change is taken off, and the rest must
    # equal the changed design key by key.
    found = json.load(open(args.grade))
    misses = []
    stripped = copy.deepcopy(found)
    if args.period is not None:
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
    if args.sdc:
        if stripped.get("flow", {}).get("sdc") != args.sdc:
            misses.append(f"flow.sdc: {json.dumps(stripped.get('flow', {}).get('sdc'))}, expected {json.dumps(args.sdc)}")
        else:
            stripped["flow"]["sdc"] = design["flow"]["sdc"]
    if args.add_file:
        names = [os.path.join(args.rebase[1], name) for name in args.add_file] if args.rebase else []
        files = stripped.get("files", [])
        if files[-len(names):] != names:
            misses.append(f"files: {len(files)} entries, expected {len(design['files']) + len(names)} ending with the added files {' '.join(names)}")
        else:
            del files[-len(names):]
    if args.add_run:
        runs = stripped.get("bench", {}).get("plusargs", [])
        if runs[-len(args.add_run):] != args.add_run:
            expected = len(design["bench"]["plusargs"]) + len(args.add_run)
            misses.append(f"bench.plusargs: {len(runs)} entries, expected {expected} ending with the added runs {' '.join(args.add_run)}")
        else:
            del runs[-len(args.add_run):]
    if args.rebase:
        back = (args.rebase[1], args.rebase[0])
        try:
            for values, index in path_entries(stripped):
                if not values[index].startswith(args.rebase[1] + "/") and values[index].startswith(args.rebase[0] + "/"):
                    misses.append(f"{values[index]}: still in the changed design's copy")
                values[index] = moved(values[index], back)
            if stripped.get("model"):
                stripped["model"] = moved(stripped["model"], back)
        except (KeyError, TypeError) as error:
            misses.append(f"cannot read the source paths: {error}")
        misses.extend(copy_misses(design, args.rebase, args.patch, args.add_file))
    misses.extend(differences(design, stripped))
    for miss in misses:
        print(f"FAIL grade-design: {args.grade}: {miss}")
    if misses:
        sys.exit(1)
    keys = ", ".join(sorted(found))
    print(f"grade-design: PASS {args.grade} equals {args.design} but for {', '.join(what)} (keys compared: {keys})")


if __name__ == "__main__":
    main()
