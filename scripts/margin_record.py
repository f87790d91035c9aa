#!/usr/bin/env python3
"""Stage setup and hold margins against the routed, extracted slack of the signing run."""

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


# Worst setup and hold slack of a stage report, and the margins that the stage was built with.
# Placement times setup alone and has no hold figures.
def read_stage(path):
    margins = {}
    slacks = {"setup": [], "hold": []}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            match = re.fullmatch(r"setup corner \S+, margin (-?[\d.]+) ps", text)
            if match:
                margins["setup"] = float(match.group(1))
                continue
            match = re.fullmatch(r"setup margin (-?[\d.]+) ps, hold margin (-?[\d.]+) ps", text)
            if match:
                margins["setup"], margins["hold"] = float(match.group(1)), float(match.group(2))
                continue
            match = re.fullmatch(r"worst slack (-?[\d.]+) ps", text)
            if match:
                slacks["setup"].append(float(match.group(1)))
                continue
            match = re.fullmatch(r"\S+\s+\S+\s+setup\s+(-?[\d.]+) ps \(TNS\s+-?[\d.]+\), hold\s+(-?[\d.]+) ps \(TNS\s+-?[\d.]+\)", text)
            if match:
                slacks["setup"].append(float(match.group(1)))
                slacks["hold"].append(float(match.group(2)))
                continue
            if not re.fullmatch(r"total negative slack -?[\d.]+ ps|[a-z][a-z ]*\s+\d+|(router violations \d+, )?antenna violations \d+|", text):
                raise InputError(f"{path}:{number}: cannot read {text}")
    if "setup" not in margins:
        raise InputError(f"{path}: no setup margin line")
    if not slacks["setup"]:
        raise InputError(f"{path}: no setup slack line")
    if bool(slacks["hold"]) != ("hold" in margins):
        raise InputError(f"{path}: hold slack without a hold margin, or the other way round")
    return {check: (min(values), margins[check]) for check, values in slacks.items() if values}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the signing run")
    parser.add_argument("--margins", default="build/psel/tech/asap7/margins.tcl")
    parser.add_argument("--grt-margins", help="margins of the set-up at the block's routed density, for the global route")
    parser.add_argument("--routed-def", help="fail unless the signing run read this DEF")
    for key, name, default in STAGES:
        parser.add_argument(f"--{key}", default=default, help=f"{name} timing report")
    arguments = parser.parse_args()

    try:
        margins = read_margins(arguments.margins)
        if arguments.grt_margins:
            routed_margins = read_margins(arguments.grt_margins)
            for check in ("setup", "hold"):
                if ("grt", check) not in routed_margins:
                    raise InputError(f"{arguments.grt_margins}: no grt {check} margin")
                margins["grt", check] = routed_margins["grt", check]
        with open(arguments.report) as file:
            report = json.load(file)
        signing = {}
        for check in ("setup", "hold"):
            value = report.get("figures", {}).get(f"{check}_slack_ns")
            if not isinstance(value, (int, float)):
                raise InputError(f"{arguments.report}: no {check}_slack_ns figure")
            signing[check] = value * 1e3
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
    print(f"{'stage':13} {'check':5} {'margin':7} {'ps':>4} {'stage WNS':>10} {'signing WNS':>12} {'gap ps':>8}  verdict")
    failed = False

    def line(name, check, whose, value, wns, gap, verdict):
        nonlocal failed
        failed |= verdict.startswith("FAIL")
        value_text = "-" if value is None else f"{value:g}"
        figures = f"{'-':>10} {'-':>12} {'-':>8}" if wns is None else f"{wns:10.1f} {signing[check]:12.1f} {gap:8.1f}"
        print(f"{name:13} {check:5} {whose:7} {value_text:>4} {figures}  {verdict}")

    # A margin covers the gap or the stage was optimistic by the rest
    def covers(margin, gap):
        return "PASS" if margin >= gap else f"FAIL optimistic by {gap - margin:.1f} ps beyond its margin"

    for key, name, _ in STAGES:
        for check in ("setup", "hold"):
            library = margins.get((key, check))
            if check not in stages[key]:
                # placement repairs setup alone, every later stage must show hold
                verdict = "not judged, the stage does not time hold" if key == "place" else "FAIL no hold figures"
                line(name, check, "library", library, None, None, verdict)
                continue
            wns, built = stages[key][check]
            # A positive gap is optimism on setup and slack lost by routing on hold
            gap = wns - signing[check]
            if library is None:
                line(name, check, "library", None, wns, gap, f"FAIL no {check} margin for {key} in {arguments.margins}")
            elif check == "setup":
                verdict = covers(built, gap) if built == library else f"FAIL the stage was built with a {built:g} ps margin"
                line(name, check, "library", library, wns, gap, verdict)
            else:
                # Hold is repaired with the block's margin, and the library's must cover the gap on its own
                verdict = covers(built, gap) if built >= library else \
                    f"FAIL the stage was built with {built:g} ps, below the library's {library:g} ps"
                line(name, check, "block", built, wns, gap, verdict)
                line(name, check, "library", library, wns, gap, covers(library, gap))
    print("gap = stage WNS - signing WNS; a margin passes when it covers the gap.")
    print("Setup is built with the library's margin. Hold is built with the block's, which must not be below the library's,")
    print("and the block's and the library's must each cover the gap.")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
