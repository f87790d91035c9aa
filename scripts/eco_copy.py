#!/usr/bin/env python3
"""Copy the design's sources into a build folder, apply an ECO's patches to the copy, and write the
design JSON of the changed design with its paths pointing into the copy."""

import argparse
import json
import os
import shutil
import subprocess
import sys


def fail(message):
    print(f"FAIL eco-copy: {message}")
    sys.exit(1)


# A hunk that needs an offset or fuzz, or a patch that is already in, is not a clean apply
NOT_CLEAN = ("offset", "fuzz", "FAILED", "Reversed", "ignored", "malformed", "Only garbage", "can't find file")


def apply(patch, copy):
    result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", copy,
                             "-i", os.path.abspath(patch)], capture_output=True, text=True)
    output = result.stdout + result.stderr
    unclean = [line for line in output.splitlines() if any(word in line for word in NOT_CLEAN)]
    if result.returncode != 0 or unclean:
        print(output.rstrip())
        fail(f"{patch} does not apply cleanly to the copy (exit {result.returncode})")
    files = [line.split(" ", 2)[2] for line in output.splitlines() if line.startswith("patching file ")]
    if not files:
        fail(f"{patch} patched no file")
    print(f"eco-copy: {patch} applied to {len(files)} files: {' '.join(files)}")


def rebase(path, copy):
    inside = os.path.join(copy, path)
    return inside if os.path.exists(inside) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the copy, emptied first")
    parser.add_argument("--design", required=True, help="design JSON of the changed design to write")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, in order")
    parser.add_argument("sources", nargs="+", help="files of the checkout to copy")
    args = parser.parse_args()

    if not args.patch:
        fail("no patch given")
    shutil.rmtree(args.copy, ignore_errors=True)
    for source in args.sources:
        if not os.path.isfile(source):
            fail(f"no source file {source}")
        target = os.path.join(args.copy, source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
    for patch in args.patch:
        apply(patch, args.copy)

    # The copy's design.json names files relative to the copy; the sign-off and make read paths
    # from the repository's root
    try:
        with open(os.path.join(args.copy, "design.json")) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the copy's design.json: {error}")
    design["files"] = [rebase(path, args.copy) for path in design["files"]]
    design["inc"] = [rebase(path, args.copy) for path in design.get("inc") or []]
    bench = design.get("bench")
    if bench:
        bench["files"] = [rebase(path, args.copy) for path in bench["files"]]
        bench["inc"] = [rebase(path, args.copy) for path in bench.get("inc") or []]
    if design.get("model"):
        design["model"] = rebase(design["model"], args.copy)
    missing = [path for path in design["files"] if not path.startswith(args.copy)]
    if missing:
        fail(f"RTL files outside the copy: {' '.join(missing)}")
    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"eco-copy: {args.design} names {len(design['files'])} RTL files in {args.copy}")


if __name__ == "__main__":
    main()
