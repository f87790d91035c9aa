#!/usr/bin/env python3
"""Where routing takes the hold slack: the worst hold endpoints of a signing run, split by term against the steps."""

import argparse
import fnmatch
import os
import re
import statistics
import sys

TOLERANCE_PS = 0.05
REPORT_ROUNDING_PS = 0.05
STAGES = [("10_groute", "global route"), ("9_cts", "clock tree")]
TERMS = ["launch", "capture", "data", "crpr", "hold"]


class InputError(Exception):
    pass


def signing_table(signing, mode):
    return os.path.join(signing, "timing", mode, "FF", "sta.tsv")


# Endpoint hold slack of one mode at FF from the signing run's table, in ps: [(slack, end, start)].
# Only the rows of register and memory endpoints are read (check "hold"); output ports have no capture
# register inside the block.
def read_endpoint_slacks(path):
    found = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("min", "max"):
                raise InputError(f"{path}:{number}: cannot read {line.strip()[:80]}")
            if fields[1] != "min" or fields[2] != "hold":
                continue
            try:
                slack = float(fields[4]) * 1e3
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read the slack in {line.strip()[:80]}")
            if not fields[5] or not fields[6]:
                raise InputError(f"{path}:{number}: no endpoint or startpoint in {line.strip()[:80]}")
            found.append((slack, fields[5], fields[6]))
    if not found:
        raise InputError(f"{path}: no hold slack rows")
    return found


# A gated bank's endpoints (--bank NAME=PATTERN, the pattern on the endpoint pin): the worst few of
# each mode are traced beside the worst of the block, and listed by bank
def select(arguments):
    rows = []
    bank_rows = []
    banks = []
    for entry in arguments.bank:
        name, _, pattern = entry.partition("=")
        if not name or not pattern:
            raise InputError(f"--bank {entry}: expected NAME=PATTERN")
        banks.append((name, pattern))
    for mode in arguments.modes:
        path = signing_table(arguments.signing, mode)
        table = sorted(read_endpoint_slacks(path))
        slacks = table[:arguments.count]
        if len(slacks) < arguments.count:
            raise InputError(f"{path}: {len(slacks)} hold endpoints, fewer than {arguments.count}")
        chosen = set()
        for slack, end, start in slacks:
            rows.append(f"{mode}\t{slack / 1e3:.6f}\t{start}\t{end}")
            chosen.add((end, start))
        for name, pattern in banks:
            matching = [row for row in table if fnmatch.fnmatchcase(row[1], pattern)][:arguments.bank_count]
            if not matching:
                raise InputError(f"{path}: no hold endpoint of bank {name} ({pattern})")
            for slack, end, start in matching:
                if (end, start) not in chosen:
                    rows.append(f"{mode}\t{slack / 1e3:.6f}\t{start}\t{end}")
                    chosen.add((end, start))
                bank_rows.append(f"{name}\t{mode}\t{start}\t{end}")
    with open(arguments.out, "w") as file:
        file.write("\n".join(rows) + "\n")
    if banks:
        with open(arguments.out + ".banks", "w") as file:
            file.write("\n".join(bank_rows) + "\n")
    print(f"hold trace: {arguments.count} worst hold endpoints at FF of {', '.join(arguments.modes)} in {arguments.out}"
          + (f", and the worst {arguments.bank_count} of each of {len(banks)} gated banks" if banks else ""))


def read_endpoints(path):
    endpoints = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise InputError(f"{path}:{number}: cannot read {line.strip()[:80]}")
            endpoints.append((fields[0], float(fields[1]) * 1e3, fields[2], fields[3]))
    if not endpoints:
        raise InputError(f"{path}: no endpoints")
    return endpoints


HEADER = re.compile(r"(Startpoint|Endpoint|Path Group|Path Type|Mode|Corner|Scene): .*")
CONTINUATION = re.compile(r"\s+\((?:rising|falling|input|output|internal|clock|positive|negative|level).*\)")
ROW = re.compile(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(\S.*)")
TOTAL = re.compile(r"\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))")
# The timer's note on two clocks of no common period (clk at 1.0666 ns against ring_clk at 5 ns);
# their paths carry a bound and no hold check, so it is counted and printed, not read as a path
NO_COMMON_PERIOD = re.compile(r"\[WARNING STA-1010\] No common period was found between clocks (\S+) and (\S+)\.")
timer_notes = {}


# Report of one session: worst hold slack per mode and corner, and the path of each endpoint
def read_session(path):
    worst = {}
    paths = {}
    current = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.rstrip("\n")
            where = f"{path}:{number}"
            if text.startswith("WORST "):
                fields = text.split()
                if len(fields) != 4:
                    raise InputError(f"{where}: cannot read {text}")
                worst[fields[1], fields[2]] = float(fields[3])
            elif text.startswith("PATH "):
                fields = text.split(" ")
                if len(fields) != 4:
                    raise InputError(f"{where}: cannot read {text}")
                current = {"rows": [], "totals": []}
                paths[fields[1], fields[2], fields[3]] = current
            elif NO_COMMON_PERIOD.fullmatch(text):
                clocks = NO_COMMON_PERIOD.fullmatch(text).groups()
                timer_notes[clocks] = timer_notes.get(clocks, 0) + 1
            elif current is None:
                raise InputError(f"{where}: line before the first path: {text[:80]}")
            elif not text.strip() or set(text.strip()) == {"-"} or HEADER.fullmatch(text) \
                    or CONTINUATION.fullmatch(text) or text.split() == ["Delay", "Time", "Description"]:
                continue
            elif TOTAL.fullmatch(text):
                match = TOTAL.fullmatch(text)
                current["totals"].append((match.group(2), float(match.group(1))))
                current["rows"].append((None, float(match.group(1)), match.group(2)))
            elif ROW.fullmatch(text):
                match = ROW.fullmatch(text)
                current["rows"].append((float(match.group(1)), float(match.group(2)), match.group(3)))
            else:
                raise InputError(f"{where}: cannot read '{text.strip()[:80]}'")
    return worst, paths


def pin_of(description):
    return description.split(" (")[0].strip()


# Terms of one hold path, in ps
def split_path(rows, start, where):
    descriptions = [row[2] for row in rows]
    if "data arrival time" not in descriptions:
        raise InputError(f"{where}: no data arrival time (no path found?)")
    arrival_at = descriptions.index("data arrival time")
    launch_rows = rows[:arrival_at]
    capture_rows = rows[arrival_at + 1:]
    terms = {"external": 0.0}
    external = [i for i, row in enumerate(launch_rows) if row[2].startswith("input external delay")]
    if external:
        at = external[0]
        terms["external"] = launch_rows[at][0]
        terms["launch"] = launch_rows[at - 1][1]
        terms["launch_pin"] = pin_of(launch_rows[at - 1][2])
    else:
        instance = start.rsplit("/", 1)[0] + "/"
        own = [i for i, row in enumerate(launch_rows) if pin_of(row[2]).startswith(instance)]
        if len(own) < 2:
            raise InputError(f"{where}: no clock pin and output of {instance[:-1]} on the path")
        terms["launch"] = launch_rows[own[0]][1]
        terms["launch_pin"] = pin_of(launch_rows[own[0]][2])
    terms["arrival"] = rows[arrival_at][1]
    terms["data"] = terms["arrival"] - terms["launch"] - terms["external"]
    labels = [row[2] for row in capture_rows]
    for label in ("clock uncertainty", "library hold time", "data required time"):
        if label not in labels:
            raise InputError(f"{where}: no {label}")
    at = labels.index("clock uncertainty")
    terms["capture"] = capture_rows[at - 1][1]
    terms["capture_pin"] = pin_of(capture_rows[at - 1][2])
    terms["uncertainty"] = capture_rows[at][0]
    terms["crpr"] = next((row[0] for row in capture_rows if row[2] == "clock reconvergence pessimism"), 0.0)
    terms["hold"] = next(row[0] for row in capture_rows if row[2] == "library hold time")
    slacks = [row[1] for row in capture_rows if row[2].startswith("slack")]
    if len(slacks) != 1:
        raise InputError(f"{where}: no slack")
    terms["slack"] = slacks[0]
    required = terms["capture"] + terms["uncertainty"] + terms["crpr"] + terms["hold"]
    if abs(terms["arrival"] - required - terms["slack"]) > 0.01:
        raise InputError(f"{where}: the terms do not add up to the slack ({terms['arrival'] - required:.4f} "
                         f"against {terms['slack']:.4f})")
    return terms


# Each term's share of the slack lost from the step to the signing run
def shares(step, signing):
    result = {
        "launch": step["launch"] + step["external"] - signing["launch"] - signing["external"],
        "capture": signing["capture"] - step["capture"],
        "data": step["data"] - signing["data"],
        "crpr": signing["crpr"] - step["crpr"],
        "hold": signing["hold"] - step["hold"],
        "uncertainty": signing["uncertainty"] - step["uncertainty"],
    }
    result["loss"] = step["slack"] - signing["slack"]
    return result


def short(name):
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)


def label(start, end):
    start = short(start)
    end = short(end)
    if "/" in start:
        start = start.rsplit("/", 1)[0]
    return f"{start} > {end}"


# Stage report: worst hold per mode and corner, in ps
def read_stage_report(path):
    worst = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = re.match(r"(\S+)\s+(SS|TT|FF)\s+setup\s+(-?[\d.]+) ps .*hold\s+(-?[\d.]+) ps", line)
            if match:
                worst[match.group(1), match.group(2)] = float(match.group(4))
    if not worst:
        raise InputError(f"{path}: no hold figures")
    return worst


def read_sinks(path, scale):
    sinks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if path.endswith(".tsv"):
                if not line.startswith("sink\t"):
                    continue
                fields = line.rstrip("\n").split("\t")[1:]
            else:
                fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise InputError(f"{path}:{number}: cannot read {line.strip()[:80]}")
            try:
                sinks[fields[0], fields[1]] = float(fields[2]) * scale
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read {line.strip()[:80]}")
    if not sinks:
        raise InputError(f"{path}: no clock arrivals")
    return sinks


def tables(arguments):
    failures = []
    endpoints = read_endpoints(arguments.endpoints)
    modes = []
    for mode, *_ in endpoints:
        if mode not in modes:
            modes.append(mode)
    folder = arguments.folder
    signing = {}
    for mode in modes:
        worst, paths = read_session(os.path.join(folder, f"signing_{mode}.rpt"))
        signing.update(paths)
        listed = min(slack for entry_mode, slack, _, _ in endpoints if entry_mode == mode)
        print(f"signing run, {mode} at FF: worst hold {worst[mode, 'FF']:.2f} ps in the session, "
              f"{listed:.2f} ps in the signing run's table")
        if abs(worst[mode, "FF"] - listed) > TOLERANCE_PS:
            failures.append(f"the signing session's worst hold in {mode} ({worst[mode, 'FF']:.2f} ps) is not the signing run's {listed:.2f} ps")
    steps = {}
    for stage, name in STAGES:
        worst, paths = read_session(os.path.join(folder, f"{stage}.rpt"))
        steps[stage] = paths
        reported = read_stage_report(os.path.join(arguments.build_out, stage, "reports", "timing.txt"))
        for mode in modes:
            for corner in ("SS", "FF"):
                if (mode, corner) not in worst or (mode, corner) not in reported:
                    failures.append(f"{name}: no worst hold of {mode} at {corner}")
                    continue
                session, report = worst[mode, corner], reported[mode, corner]
                line = f"{name}, {mode} at {corner}: worst hold {session:.2f} ps in the session, {report:.1f} ps in the step's report"
                if stage == "10_groute" and arguments.routes == "fresh":
                    line += " (routed afresh, not compared)"
                elif abs(session - report) > REPORT_ROUNDING_PS + TOLERANCE_PS:
                    failures.append(f"{name}: the session's worst hold of {mode} at {corner} ({session:.2f} ps) is not the step's {report:.1f} ps")
                print(line)

    # Term by term against each step
    results = {}
    for stage, name in STAGES:
        for mode in modes:
            listed = [entry for entry in endpoints if entry[0] == mode]
            print(f"\nAgainst the {name} step, {mode} at FF: each term's share of the lost slack, in ps")
            print(f"{'endpoint':70} {'step':>6} {'sign':>6} {'loss':>6} " + " ".join(f"{term:>7}" for term in TERMS))
            sums = {key: 0.0 for key in ["loss"] + TERMS}
            for _, table_slack, start, end in listed:
                key = (mode, start, end)
                where = f"{mode} {start} -> {end}"
                if key not in signing or key not in steps[stage]:
                    failures.append(f"{where}: no path in the {'signing' if key not in signing else name} session")
                    continue
                try:
                    signed = split_path(signing[key]["rows"], start, f"signing {where}")
                    stepped = split_path(steps[stage][key]["rows"], start, f"{name} {where}")
                except InputError as error:
                    failures.append(str(error))
                    continue
                if abs(signed["slack"] - table_slack) > TOLERANCE_PS:
                    failures.append(f"{where}: the signing session reads {signed['slack']:.3f} ps, the signing run {table_slack:.3f} ps")
                share = shares(stepped, signed)
                if abs(share["uncertainty"]) > 0.001:
                    failures.append(f"{where}: the clock uncertainty differs between {name} and the signing run")
                results[stage, key] = (stepped["slack"], signed["slack"], share)
                print(f"{label(start, end)[:70]:70} {stepped['slack']:6.1f} {signed['slack']:6.1f} {share['loss']:6.1f} "
                      + " ".join(f"{share[term]:7.1f}" for term in TERMS))
                for term in sums:
                    sums[term] += share[term]
            count = sum(1 for entry in listed if (stage, (mode, entry[2], entry[3])) in results)
            if count:
                print(f"{'mean':70} {'':6} {'':6} {sums['loss'] / count:6.1f} "
                      + " ".join(f"{sums[term] / count:7.1f}" for term in TERMS))
            else:
                failures.append(f"{name}, {mode}: no endpoint traced")

    # Worst traced loss of each step against the hold margins it was built with. Shown, not judged:
    # margin-record judges the worst slack, and a loss counts only where the step left the endpoint
    # near its margin.
    margins = {}
    for path, stages in ((arguments.margins, ("cts", "grt")), (arguments.grt_margins, ("grt",))):
        if not path:
            continue
        try:
            with open(path) as file:
                for line in file:
                    match = re.fullmatch(r"set tech\(margin,(\w+),hold\) (-?[\d.]+)", line.strip())
                    if match and match.group(1) in stages:
                        margins[match.group(1)] = float(match.group(2))
        except OSError as error:
            failures.append(f"cannot read margins: {error}")
    if margins or arguments.block_hold_margin is not None:
        print()
        for stage, name in STAGES:
            traced = [(figures[2]["loss"], key) for (result_stage, key), figures in results.items() if result_stage == stage]
            if not traced:
                continue
            loss, (mode, start, end) = max(traced, key=lambda item: item[0])
            parts = []
            key = {"9_cts": "cts", "10_groute": "grt"}[stage]
            for kind, margin in (("library", margins.get(key)), ("block", arguments.block_hold_margin)):
                if margin is None:
                    continue
                verdict = "covers it" if margin >= loss else f"short by {loss - margin:.1f} ps"
                parts.append(f"the {kind}'s {margin:g} ps {verdict}")
            print(f"{name}: worst traced loss {loss:.1f} ps ({label(start, end)}, {mode}); " + ", ".join(parts) + " (not judged)")

    # Gated banks: their endpoints' loss at global route, judged against the library's margin there
    banks_file = arguments.endpoints + ".banks"
    if os.path.exists(banks_file):
        print()
        margin = margins.get("grt")
        if margin is None:
            failures.append("gated banks: no global route hold margin to judge them by")
        with open(banks_file) as file:
            entries = [line.rstrip("\n").split("\t") for line in file if line.strip()]
        by_bank = {}
        for fields in entries:
            if len(fields) != 4:
                raise InputError(f"{banks_file}: cannot read {fields}")
            bank, mode, start, end = fields
            figures = results.get(("10_groute", (mode, start, end)))
            if figures is None:
                failures.append(f"gated bank {bank}: {mode} {start} -> {end} was not traced at global route")
                continue
            by_bank.setdefault(bank, []).append((figures[2]["loss"], mode, end, figures[0], figures[1]))
        for bank, traced in by_bank.items():
            for loss, mode, end, step_slack, signed_slack in sorted(traced, reverse=True):
                verdict = "" if margin is None else ("within" if loss <= margin else f"FAIL over by {loss - margin:.1f} ps")
                print(f"gated bank {bank}: {end} ({mode}) global route {step_slack:.1f} ps, signing {signed_slack:.1f} ps, "
                      f"loss {loss:.1f} ps against the library's {margin} ps: {verdict}")
                if margin is not None and loss > margin:
                    failures.append(f"gated bank {bank}: {end} ({mode}) loses {loss:.1f} ps between global route and sign-off, "
                                    f"more than the library's {margin:g} ps")

    # Modes against each other on the endpoints that both list
    if len(modes) > 1:
        for other in modes[1:]:
            same = differ = 0
            for stage, _ in STAGES:
                for (result_stage, (mode, start, end)), figures in results.items():
                    if result_stage != stage or mode != modes[0]:
                        continue
                    twin = results.get((stage, (other, start, end)))
                    if twin is None:
                        continue
                    if all(abs(a - b) < 0.01 for a, b in zip(figures[:2], twin[:2])):
                        same += 1
                    else:
                        differ += 1
            print(f"\n{other} against {modes[0]}: same slack at the step and in the signing run on {same} "
                  f"endpoint paths, different on {differ}")

    # Clock arrival at the registers, signing run against each step
    signed_sinks = read_sinks(signing_table(arguments.signing, modes[0]), 1e3)
    for stage, name in STAGES:
        stage_sinks = read_sinks(os.path.join(folder, f"{stage}.rpt.sinks"), 1.0)
        for clock in sorted({key[0] for key in signed_sinks}):
            common = [key for key in signed_sinks if key[0] == clock and key in stage_sinks]
            if not common:
                failures.append(f"{name}: no register of {clock} in both the step and the signing run")
                continue
            delta = [signed_sinks[key] - stage_sinks[key] for key in common]
            print(f"{name}, {clock}: {len(common)} registers, signing run minus step mean {statistics.mean(delta):+.1f} ps, "
                  f"standard deviation {statistics.pstdev(delta):.1f} ps, range {min(delta):+.1f} to {max(delta):+.1f} ps "
                  f"({max(delta) - min(delta):.1f} ps)")

    for failure in failures:
        print(f"FAIL {failure}")
    for (first, second), count in sorted(timer_notes.items()):
        print(f"note: the timer found no common period between {first} and {second} ({count} times in the reports); "
              "their paths are bounded by set_max_delay and take no hold check")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    picking = commands.add_parser("select", help="pick the worst hold endpoints of the signing run")
    picking.add_argument("--signing", required=True)
    picking.add_argument("--modes", nargs="+", required=True)
    picking.add_argument("--count", type=int, default=20)
    picking.add_argument("--out", required=True)
    picking.add_argument("--bank", action="append", default=[], help="a gated bank's endpoints, NAME=PATTERN")
    picking.add_argument("--bank-count", type=int, default=3, help="endpoints of each gated bank and mode")
    tabling = commands.add_parser("tables", help="split each traced path by term")
    tabling.add_argument("--signing", required=True)
    tabling.add_argument("--endpoints", required=True)
    tabling.add_argument("--folder", required=True)
    tabling.add_argument("--build-out", required=True, help="the block's stage folders")
    tabling.add_argument("--routes", choices=("saved", "fresh"), default="saved")
    tabling.add_argument("--margins", help="the set-up's margins.tcl, for the clock tree's and global route's hold margins")
    tabling.add_argument("--grt-margins", help="margins.tcl at the block's routed density, for the global route")
    tabling.add_argument("--block-hold-margin", type=float, help="the block's own hold margin")
    arguments = parser.parse_args()

    try:
        if arguments.command == "select":
            select(arguments)
            return 0
        return tables(arguments)
    except (InputError, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL cannot trace: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
