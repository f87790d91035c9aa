#!/usr/bin/env python3
"""Copies of a netlist for the tie-bit test: one bit's net moved from its tie-low cell to its tie-high
cell, as a metal change would (move), or every load of that net tied to a constant instead, so that
the read logic no longer depends on the tie cells (constant, the test's bad input).

    move_tiebit.py move --bit u_regs/u_revision/bit_0 --tie-high H --tie-low L IN.v OUT.v
    move_tiebit.py constant --bit u_regs/u_revision/bit_0 --tie-high H --tie-low L IN.v OUT.v
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"FAIL move-tiebit: {message}")


# One instance: master, name (escaped or plain) and the pin list up to the closing ");"
INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def instance_name(name):
    return name[1:] if name.startswith("\\") else name


def find(text, name):
    found = [match for match in INSTANCE.finditer(text) if instance_name(match.group(3)) == name]
    if len(found) != 1:
        fail(f"{len(found)} instances named {name}, expected one")
    return found[0]


def pins(match):
    return {pin: net for pin, net in PIN.findall(match.group(4))}


def statement(match, connections):
    indent, master, name = match.group(1), match.group(2), match.group(3)
    name = name + " " if name.startswith("\\") else name
    body = ",\n    ".join(f".{pin}({net})" for pin, net in connections.items())
    return f"{indent}{master} {name} ({body});"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["move", "constant"])
    parser.add_argument("--bit", required=True, help="the tie bit's instance name, without _hi and _lo")
    parser.add_argument("--tie-high", required=True, metavar="PIN", help="output pin of the tie-high cell")
    parser.add_argument("--tie-low", required=True, metavar="PIN", help="output pin of the tie-low cell")
    parser.add_argument("--constant", default="1'b0", help="the value that the loads take in constant mode")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    high = find(text, f"{args.bit}_hi")
    low = find(text, f"{args.bit}_lo")
    high_pins, low_pins = pins(high), pins(low)
    if high_pins.get(args.tie_high):
        fail(f"{args.bit}_hi drives {high_pins[args.tie_high]}: the bit is on its tie-high cell already")
    net = low_pins.get(args.tie_low, "")
    if not net:
        fail(f"{args.bit}_lo drives no net on its pin {args.tie_low}")

    if args.mode == "move":
        edits = [(low, statement(low, {**low_pins, args.tie_low: ""})),
                 (high, statement(high, {**high_pins, args.tie_high: net}))]
    else:
        edits = []
        for match in INSTANCE.finditer(text):
            if match.start() == low.start():
                continue
            connections = pins(match)
            loads = [pin for pin, value in connections.items() if value == net]
            if loads:
                edits.append((match, statement(match, {**connections, **{pin: args.constant for pin in loads}})))
        if not edits:
            fail(f"{net} of {args.bit}_lo has no load")
    for match, replacement in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:match.start()] + replacement + text[match.end():]
    if re.search(r"\bassign\b[^;]*" + re.escape(net) + r"\b", text):
        fail(f"{net} appears in an assign statement, which this script does not follow")
    with open(args.out, "w") as handle:
        handle.write(text)
    what = f"{net} moved from {args.bit}_lo to {args.bit}_hi" if args.mode == "move" else \
        f"{len(edits)} loads of {net} tied to {args.constant}"
    print(f"move-tiebit: {what}, written to {args.out}")


if __name__ == "__main__":
    main()
