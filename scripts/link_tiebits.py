#!/usr/bin/env python3
"""Link the tie bits of a synthesized netlist: each instance of the black box becomes a tie-high and
a tie-low cell, named for the instance with _hi and _lo, with the bit's net on the cell that its
VALUE parameter names and the other cell's output left open.

    link_tiebits.py --module psel_tiebit --tie-high TIEHIx1_ASAP7_75t_L H --tie-low TIELOx1_ASAP7_75t_L L \\
        --expect 16 build/psel_a0/1_synth/psel_boxes.v build/psel_a0/1_synth/psel.v
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"FAIL link-tiebits: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True, help="the black box's module name")
    parser.add_argument("--output", default="bit_value", help="its output port")
    parser.add_argument("--parameter", default="VALUE")
    parser.add_argument("--tie-high", nargs=2, required=True, metavar=("CELL", "PIN"))
    parser.add_argument("--tie-low", nargs=2, required=True, metavar=("CELL", "PIN"))
    parser.add_argument("--expect", type=int, required=True, help="number of tie bits the netlist must hold")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r"^(\s*)" + re.escape(args.module) + r"\s+#\(\s*\." + re.escape(args.parameter)
                         + r"\(([^)]*)\)\s*\)\s+(\\\S+|\S+)\s+\(\s*\." + re.escape(args.output)
                         + r"\(([^)]*)\)\s*\);\n", re.M)
    links = []

    def link(match):
        indent, value, name, net = match.groups()
        if value.strip() not in ("1'b0", "1'b1", "1'h0", "1'h1", "0", "1"):
            fail(f"{name}: {args.parameter} {value} is no one-bit constant")
        high = value.strip()[-1] == "1"
        base = name[1:] if name.startswith("\\") else name
        cells = []
        for (cell, pin), suffix, driven in ((args.tie_high, "hi", high), (args.tie_low, "lo", not high)):
            cells.append(f"{indent}{cell} \\{base}_{suffix} (\n{indent}  .{pin}({net.strip() if driven else ''})\n{indent});\n")
        links.append((base, int(high), net.strip()))
        return "".join(cells)

    linked = pattern.sub(link, text)
    if re.search(r"^\s*" + re.escape(args.module) + r"\b", linked, re.M):
        fail(f"{args.netlist}: an instance of {args.module} in a form that the link does not read")
    if len(links) != args.expect:
        fail(f"{args.netlist}: {len(links)} instances of {args.module}, expected {args.expect}")
    with open(args.out, "w") as handle:
        handle.write(linked)
    for base, value, net in links:
        print(f"link-tiebits: {base} {value} on {net}")
    print(f"link-tiebits: {len(links)} tie bits linked into {args.out}")


if __name__ == "__main__":
    main()
