#!/usr/bin/env python3
"""The except list of a [frozen] table from a functional ECO's report: checked, or written in place."""

import argparse
import re
import sys


def report_names(path):
    """Cells that the ECO removed, and its new registers, as the sign-off prints them."""
    removed = []
    new_registers = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            match = re.match(r"removed (\S+) (\S+)$", line.rstrip("\n"))
            if match:
                removed.append(match.group(1))
                continue
            match = re.match(r"  register (\S+) \(new\)$", line.rstrip("\n"))
            if match:
                new_registers.append(match.group(1))
                continue
            if line.startswith("removed "):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not removed and not new_registers:
        raise ValueError(f"{path}: no removed cell and no new register")
    return removed, new_registers


def printed_name(name):
    """Hierarchy with dots and no escapes, as the frozen check prints a cell."""
    return name.replace("\\/", ".").replace("\\", "")


def toml_except(text, path):
    match = re.search(r"^except = \[(.*?)\]", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no except list")
    return match, re.findall(r'"([^"]*)"', match.group(1))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="reports/functional_eco.txt of the ECO")
    parser.add_argument("--toml", required=True, help="sign-off configuration with the [frozen] table")
    parser.add_argument("--cones", required=True, help="cones.tcl of the ECO, with the registers' full names")
    parser.add_argument("--write", action="store_true", help="write the list into the configuration")
    args = parser.parse_args(argv)

    try:
        removed, new_registers = report_names(args.report)
        text = open(args.toml).read()
        listed_span, listed = toml_except(text, args.toml)
    except (OSError, ValueError) as error:
        print(f"FAIL frozen-except: {error}")
        return 1

    full_names = {}
    try:
        for line in open(args.cones):
            match = re.match(r"set feco\(name,(\S+)\) \{(\S+)\}$", line.rstrip("\n"))
            if match:
                full_names[match.group(1)] = match.group(2)
    except OSError as error:
        print(f"FAIL frozen-except: {error}")
        return 1
    wanted = [printed_name(name) for name in removed]
    for base in new_registers:
        if base not in full_names:
            print(f"FAIL frozen-except: new register {base} has no full name in {args.cones}")
            return 1
        wanted.append(printed_name(full_names[base]).replace("/", "."))
    wanted = sorted(set(wanted))

    if args.write:
        lines = ",\n".join(f'    "{name}"' for name in wanted)
        text = text[:listed_span.start()] + f"except = [\n{lines},\n]" + text[listed_span.end():]
        open(args.toml, "w").write(text)
        print(f"frozen-except: wrote {len(wanted)} names into {args.toml}")
        return 0

    missing = sorted(set(wanted) - set(listed))
    extra = sorted(set(listed) - set(wanted))
    for name in missing:
        print(f"FAIL {name} is changed by the ECO and not listed under except")
    for name in extra:
        print(f"FAIL {name} is listed under except, and the ECO did not add or remove it")
    if missing or extra:
        return 1
    print(f"frozen-except: PASS {len(wanted)} names, the ECO's removed cells and new registers, and no other")
    return 0


if __name__ == "__main__":
    sys.exit(main())
