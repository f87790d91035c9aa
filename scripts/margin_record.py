#!/usr/bin/env python3
"""Stage setup margins against the routed, extracted slack of the signing run."""

import argparse
import hashlib
import json
import re
import sys

STAGES = [
    ("place", "placement", "build/psel/8_place/reports/timing.txt"),
    ("cts", "clock tree", "build/psel/9_cts/reports/timing.txt"),
    ("grt", "global route", "build/psel/10_groute/reports/timing.txt"),
]


class InputError(Exception):
    pass


def read_margins(path):
    margins = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"set tech\(margin,(\w+),(setup|hold)\) (-?[\d.]+)", line.strip())
            if not match:
                raise InputError(f"{path}:{number}: cannot read {line.strip()}")
            margins[match.group(1), match.group(2)] = float(match.group(3))
    return margins


# Worst setup slack of a stage report, and the setup margin that the stage was built with
def read_stage(path):
    margin = None
    slacks = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            match = re.fullmatch(r"setup corner \S+, margin (-?[\d.]+) ps", text) \
                or re.fullmatch(r"setup margin (-?[\d.]+) ps, hold margin -?[\d.]+ ps", text)
            if match:
                margin = float(match.group(1))
                continue
            match = re.fullmatch(r"worst slack (-?[\d.]+) ps", text) \
                or re.fullmatch(r"\S+\s+\S+\s+setup\s+(-?[\d.]+) ps \(TNS\s+-?[\d.]+\), hold\s+-?[\d.]+ ps \(TNS\s+-?[\d.]+\)", text)
            if match:
                slacks.append(float(match.group(1)))
                continue
            if not re.fullmatch(r"total negative slack -?[\d.]+ ps|[a-z][a-z ]*\s+\d+|(router violations \d+, )?antenna violations \d+|", text):
                raise InputError(f"{path}:{number}: cannot read {text}")
    if margin is None:
        raise InputError(f"{path}: no setup margin line")
    if not slacks:
        raise InputError(f"{path}: no setup slack line")
    return min(slacks), margin


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the signing run")
    parser.add_argument("--margins", default="build/tech/asap7/margins.tcl")
    parser.add_argument("--routed-def", help="fail unless the signing run read this DEF")
    for key, name, default in STAGES:
        parser.add_argument(f"--{key}", default=default, help=f"{name} timing report")
    arguments = parser.parse_args()

    try:
        margins = read_margins(arguments.margins)
        with open(arguments.report) as file:
            report = json.load(file)
        signing = report.get("figures", {}).get("setup_slack_ns")
        if not isinstance(signing, (int, float)):
            raise InputError(f"{arguments.report}: no setup_slack_ns figure")
        signing *= 1e3
        stages = {key: read_stage(getattr(arguments, key)) for key, _, _ in STAGES}
        routed = None
        if arguments.routed_def:
            routed = digest(arguments.routed_def)
            signed = [path for path, value in report.get("inputs", {}).items() if path.endswith(".def") and value == routed]
            if not signed:
                raise InputError(f"{arguments.report}: the signing run did not read {arguments.routed_def} as it is now")
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL cannot check: {error}")
        return 1

    print(f"signing run  {arguments.report} ({report.get('verdict', 'no verdict')})")
    if routed:
        print(f"routed DEF   {arguments.routed_def} sha256 {routed[:16]}")
    print(f"{'stage':13} {'margin ps':>9} {'stage WNS':>10} {'signing WNS':>12} {'gap ps':>8}  verdict")
    failed = False
    for key, name, _ in STAGES:
        wns, built_margin = stages[key]
        margin = margins.get((key, "setup"))
        gap = wns - signing
        if margin is None:
            verdict = f"FAIL no setup margin for {key} in {arguments.margins}"
        elif built_margin != margin:
            verdict = f"FAIL the stage was built with a {built_margin:g} ps margin"
        elif margin >= gap:
            verdict = "PASS"
        else:
            verdict = f"FAIL optimistic by {gap - margin:.1f} ps beyond its margin"
        failed |= verdict != "PASS"
        shown = "-" if margin is None else f"{margin:g}"
        print(f"{name:13} {shown:>9} {wns:10.1f} {signing:12.1f} {gap:8.1f}  {verdict}")
    print("gap = stage WNS - signing WNS; a stage passes when its margin covers the gap")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
