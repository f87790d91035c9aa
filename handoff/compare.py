#!/usr/bin/env python3
"""Compares the block's port timing with its model's at the integrating level, by port group."""

import argparse
import re
import sys
from collections import defaultdict

GROUPS = [
    ("page", re.compile(r"^page_")),
    ("tok", re.compile(r"^tok_")),
    ("hist", re.compile(r"^hist_")),
    ("ring_in", re.compile(r"^ring_in_")),
    ("ring_out", re.compile(r"^ring_out_")),
    ("resets", re.compile(r"^(rst_n|ring_rst_n)$")),
    ("scan", re.compile(r"^scan_(in|out)\[")),
]

# Modes of the views. A miss in another mode than func is named and kept pending under its mode.
MODES = ("func", "scan_shift")


def group_of(pin):
    for name, pattern in GROUPS:
        if pattern.search(pin):
            return name
    return None


def number(text):
    return None if text == "none" else float(text)


def read_report(path):
    """Rows of a report of time_block.tcl or time_top.tcl, by kind."""
    rows = defaultdict(list)
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in ("port", "pin", "slack", "bound", "clock", "slew"):
                sys.exit(f"compare: {path}: line not understood: {line.strip()}")
            rows[words[0]].append(words[1:])
    return rows


def named_fields(words, keys):
    """Values of the named fields of a bound row, which must all be there and be numbers."""
    named = dict(zip(words[::2], words[1::2]))
    missing = [key for key in keys if key not in named or (key != "at" and number(named[key]) is None)]
    if missing:
        sys.exit(f"compare: bound row without {', '.join(missing)}: {' '.join(words)}")
    return named


def block_figures(rows):
    """Per pin: the block's own worst slack, and the arrival or requirement at its port by clock."""
    slack = {}
    for pin, direction, setup, hold in rows["slack"]:
        slack[pin] = (direction, number(setup), number(hold))
    edge = defaultdict(dict)
    for pin, direction, clock, _, setup, _, hold in rows["port"]:
        edge[pin][clock] = (number(setup), number(hold))
    bounds = defaultdict(dict)
    for pin, clock, value, *fields in rows["bound"]:
        named = named_fields(fields, ("limit", "drive", "internal", "latency", "at"))
        bounds[pin][clock] = {"slack": number(value), **{key: number(named[key]) for key in
                                                          ("limit", "drive", "internal", "latency")}}
    drive = {}
    for _, clock, _, early, _, late in rows["clock"]:
        drive[clock] = (number(early), number(late))
    return slack, edge, bounds, drive


def model_figures(rows, edge, bounds, drive):
    """Per pin: the model's slack against the block's own port budget, worst over the clocks, and
    the model's slack at each reset synchronizer.

    The block's times count from its clock port, behind the port's driving cell, and the model's
    from its clock pin, so the driving cell's delay is added to the model's times."""
    times = defaultdict(dict)
    for pin, direction, clock, _, setup, _, hold in rows["pin"]:
        times[pin][clock] = (direction, number(setup), number(hold))
    figures = {}
    for pin, clocks in times.items():
        setups, holds = [], []
        for clock, (direction, setup, hold) in clocks.items():
            if clock not in edge.get(pin, {}):
                continue
            budget_setup, budget_hold = edge[pin][clock]
            drive_early, drive_late = drive.get(clock, (0.0, 0.0))
            if direction == "in":
                # Requirement at the pin against the arrival that the block's budget allows
                setups.append(setup + drive_early - budget_setup)
                holds.append(budget_hold - hold - drive_late)
            else:
                # The block's requirement at its port against the model's arrival
                setups.append(budget_setup - setup - drive_late)
                holds.append(hold + drive_early - budget_hold)
        figures[pin] = (min(setups) if setups else None, min(holds) if holds else None)

    # A reset bound ignores clock latency, but the model's setup arc is counted from its clock pin
    # and has the synchronizer's early clock latency taken off. The level's requirement at the pin
    # is therefore lowered by that latency, as the block measures it behind its clock port's
    # driving cell, and by the driving cell's delay at the block's reset port.
    resets = {}
    for port, clock, value, *fields in rows["bound"]:
        named = named_fields(fields, ("limit", "required", "at"))
        pin = named["at"].split("/")[-1]
        block = bounds.get(pin, {}).get(clock)
        if block is None:
            resets[(pin, clock)] = number(named["required"])
            continue
        if clock not in drive:
            sys.exit(f"compare: no driving cell delay of the block's clock port {clock}")
        resets[(pin, clock)] = number(named["required"]) - block["latency"] + drive[clock][0] - block["drive"]
    for pin, clocks in bounds.items():
        for clock in clocks:
            resets.setdefault((pin, clock), None)
    for (pin, clock), setup in resets.items():
        if setup is None or clock not in bounds.get(pin, {}):
            continue
        # A bound sets the setup figure only. The hold figure stays that of the port's budget,
        # where the mode gives one (in shift the resets are clocked inputs).
        previous, hold = figures.get(pin, (None, None))
        figures[pin] = (setup if previous is None else min(previous, setup), hold)
    return figures, resets


def pending_prefix(mode):
    return "handoff_" if mode == "func" else f"handoff_{mode}_"


def read_pending(path, mode):
    """Keys of the project's own open items of this mode: a group's miss under one is reported as
    open. Rows of the other modes are left to their own comparison."""
    others = [pending_prefix(other) for other in MODES if other != mode and other != "func"]
    keys = {}
    try:
        for line in open(path):
            words = line.split()
            if words and ":" not in words[0] and not any(words[0].startswith(prefix) for prefix in others):
                keys[words[0]] = 0
    except FileNotFoundError:
        pass
    return keys


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "BLOCK", "TOP"), required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps, either way")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--mode", choices=MODES, default="func")
    args = parser.parse_args()
    pending = read_pending(args.pending, args.mode)
    prefix = pending_prefix(args.mode)
    opened = []

    lines = []
    failures = []
    reset_lines = [f"{'corner':6} {'reset':10} {'clock':8} {'block':>9} {'model':>9} {'diff':>8}"
                   f" {'in block':>9} {'in model':>9} {'latency':>9}"]
    header = f"{'corner':6} {'group':12} {'check':5} {'block':>9} {'model':>9} {'diff':>8}   worst pin difference"
    lines.append(f"{args.mode} mode")
    lines.append(header)
    for corner, block_path, top_path in args.corner:
        where = corner if args.mode == "func" else f"{args.mode} {corner}"
        block_rows, top_rows = read_report(block_path), read_report(top_path)
        slack, edge, bounds, drive = block_figures(block_rows)
        model, resets = model_figures(top_rows, edge, bounds, drive)
        for (pin, clock), setup in sorted(resets.items()):
            block = bounds.get(pin, {}).get(clock)
            if block is None or setup is None:
                side = "the level" if block is None else "the block"
                failures.append(f"{where} setup {pin} to {clock}: bounded at {side} only")
                continue
            difference = setup - block["slack"]
            reset_lines.append(f"{corner:6} {pin:10} {clock:8} {block['slack']:9.1f} {setup:9.1f} {difference:+8.1f}"
                               f" {block['internal']:9.1f} {block['limit'] - setup - block['drive']:9.1f}"
                               f" {block['latency'] - drive[clock][0]:9.1f}")
            if abs(difference) > args.tolerance:
                miss = f"{where} setup {pin} to {clock}: model differs by {difference:+.1f} ps"
                if prefix + "resets" in pending:
                    pending[prefix + "resets"] += 1
                    opened.append(f"{miss} (pending: {prefix}resets)")
                else:
                    failures.append(miss)
        groups = defaultdict(list)
        for pin, (direction, _, _) in slack.items():
            group = group_of(pin)
            if group is None:
                if pin != "scan_en":
                    failures.append(f"{where} {pin}: in no port group")
                continue
            groups[(group, direction)].append(pin)
        for name, _ in GROUPS:
            for direction in ("in", "out"):
                pins = groups.get((name, direction))
                if not pins:
                    continue
                for index, check in enumerate(("setup", "hold")):
                    block_values = {pin: slack[pin][1 + index] for pin in pins}
                    model_values = {pin: model.get(pin, (None, None))[index] for pin in pins}
                    pin_diff = None
                    misses = []
                    for pin in pins:
                        block_value, model_value = block_values[pin], model_values[pin]
                        if (block_value is None) != (model_value is None):
                            failures.append(f"{where} {check} {pin}: block {text(block_value)}, model {text(model_value)}")
                            continue
                        if block_value is None:
                            continue
                        difference = model_value - block_value
                        if abs(difference) > args.tolerance:
                            misses.append(f"{where} {check} {pin}: model differs by {difference:+.1f} ps")
                        if pin_diff is None or abs(difference) > abs(pin_diff[1]):
                            pin_diff = (pin, difference)
                    block_worst, model_worst = worst(block_values.values()), worst(model_values.values())
                    if block_worst is None and model_worst is None:
                        lines.append(f"{corner:6} {name + ' ' + direction:12} {check:5} {'-':>9} {'-':>9} {'-':>8}   not timed at either")
                        continue
                    difference = None if None in (block_worst, model_worst) else model_worst - block_worst
                    if difference is None or abs(difference) > args.tolerance:
                        misses.insert(0, f"{where} {name} {direction} {check}: block {text(block_worst)}, model {text(model_worst)}")
                    key = prefix + name
                    if misses and key in pending:
                        pending[key] += 1
                        opened += [f"{miss} (pending: {key})" for miss in misses]
                    else:
                        failures += misses
                    worst_pin = f"{pin_diff[1]:+7.1f}  {pin_diff[0]}" if pin_diff else "      -"
                    lines.append(f"{corner:6} {name + ' ' + direction:12} {check:5} {text(block_worst):>9} "
                                 f"{text(model_worst):>9} {('-' if difference is None else f'{difference:+.1f}'):>8}   {worst_pin}")
    lines.append("")
    lines += reset_lines
    lines.append("Reset slack by the synchronizer's clock. In block and in model: delay from the pin to the"
                 " synchronizer with its setup. Latency: the synchronizer's early clock latency from the clock pin.")
    lines.append(f"tolerance {args.tolerance:.1f} ps either way, on each group, on each pin and on each reset synchronizer")
    for key, count in pending.items():
        if key.startswith(prefix) and not count:
            failures.append(f"pending row {key} is stale: nothing under it is out of tolerance")
    lines += [f"OPEN {miss}" for miss in opened]
    check = "handoff-check" if args.mode == "func" else f"handoff-check {args.mode}"
    if failures:
        lines += [f"FAIL {failure}" for failure in failures]
        lines.append(f"{check}: FAIL {len(failures)} differences out of tolerance or missing")
    else:
        lines.append(f"{check}: PASS every port group within tolerance" + (f", {len(opened)} open" if opened else ""))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
