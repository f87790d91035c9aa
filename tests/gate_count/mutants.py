#!/usr/bin/env python3
"""Mutants of the memory clock gates' enables, each of which the clock count or the bench must catch."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

LABEL = "gate-count-mutants"


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        print(f"{LABEL}: FAIL no count command (give it after --)")
        return 1
    split = argv.index("--")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="the design's copy, whose rtl/ the patches change")
    parser.add_argument("--rtl", required=True, help="RTL files of the copy")
    parser.add_argument("--out", required=True, help="folder of the mutants' copies and logs")
    parser.add_argument("--jobs", type=int, default=3, help="mutants run side by side")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args(argv[:split])
    count = argv[split + 1:]

    if not args.patches:
        print(f"{LABEL}: FAIL no mutant given")
        return 1
    prefix = args.copy if args.copy.endswith("/") else args.copy + "/"
    relative = []
    for path in args.rtl.split():
        if not path.startswith(prefix):
            print(f"{LABEL}: FAIL RTL file {path} is not in the copy {prefix}")
            return 1
        relative.append(path[len(prefix):])

    shutil.rmtree(args.out, ignore_errors=True)
    status, failing, bench, counted, summary = trial("none", "unchanged", prefix, relative, args.out, count)
    if status != 0:
        print(f"{LABEL}: FAIL the unchanged RTL fails: {', '.join(failing) or 'see its log'}")
        return 1
    print(f"{LABEL}: unchanged RTL passes {summary}")

    names = [os.path.basename(patch).removesuffix(".patch") for patch in args.patches]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: trial(item[0], item[1], prefix, relative, args.out, count),
                                zip(args.patches, names)))
    survivors = []
    for name, (status, failing, bench, counted, summary) in zip(names, results):
        if status is None:
            print(f"{LABEL}: FAIL {summary}")
            return 1
        if status != 0 and failing:
            print(f"{LABEL}: {name} caught, count in {', '.join(counted) or 'no run'}; "
                  f"bench in {', '.join(bench) or 'no run'}")
        elif status != 0:
            print(f"{LABEL}: FAIL {name}: the count stopped without a failing run ({summary})")
            return 1
        else:
            print(f"{LABEL}: {name} SURVIVES")
            survivors.append(name)

    mutants = len(args.patches)
    if survivors:
        print(f"{LABEL}: FAIL survivors: {' '.join(survivors)}")
        return 1
    print(f"{LABEL}: PASS {mutants} of {mutants} mutants caught")
    return 0


def trial(patch, name, prefix, relative, out, count):
    """Exit of the count on a patched copy, its failing runs, the runs in which the bench or the count
    failed, and its last line."""
    folder = os.path.join(out, name)
    os.makedirs(folder)
    shutil.copytree(os.path.join(prefix, "rtl"), os.path.join(folder, "rtl"))
    if patch != "none":
        result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", folder,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode != 0 or "offset" in output or "fuzz" in output:
            return None, [], [], [], f"{patch} does not apply cleanly: {output.strip()}"

    # The count's own lines name the runs that failed and why
    log_path = os.path.join(folder, "count.log")
    with open(log_path, "w") as log:
        status = subprocess.run(count + ["--rtl", " ".join(os.path.join(folder, path) for path in relative),
                                         "--out", os.path.join(folder, "runs"), "--label", name],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    lines = open(log_path).read().splitlines()
    failing = [line.split(":")[1].strip().removeprefix("rtl ") for line in lines
               if line.startswith(f"{name}: rtl ") and line.endswith(": FAIL")]
    owners = list(runs_of(lines, name))
    bench = sorted({run for run, line in zip(owners, lines)
                    if run and ("the bench did not pass" in line or "the simulator exited" in line)})
    counted = sorted({run for run, line in zip(owners, lines) if run and ("COUNT pin " in line or "scan shift: " in line)})
    summary = lines[-1].removeprefix(name + ": ") if lines else f"no output, see {log_path}"
    return status, failing, bench, counted, summary


def runs_of(lines, name):
    """The run that each line of the count's report belongs to."""
    run = None
    for line in lines:
        if line.startswith(f"{name}: rtl "):
            run = line.split(":")[1].strip().removeprefix("rtl ")
        elif not line.startswith(f"{name}:   "):
            run = None
        yield run


if __name__ == "__main__":
    sys.exit(main())
