#!/usr/bin/env python3
"""Link the tie bits of a synthesized netlist: each instance of the black box becomes a tie-high and
a tie-low cell, named for the instance with _hi and _lo, each driving the net of the box's output
of the same kind. Exactly one of the two outputs may be connected (or, where synthesis connected
both, have loads), which is the bit; the other cell's output is left open. The synthesis stages
that guide the equivalence check are linked the same way, so that they match the netlist.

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
    parser.add_argument("--high", default="high", help="its output that the tie-high cell drives")
    parser.add_argument("--low", default="low", help="its output that the tie-low cell drives")
    parser.add_argument("--tie-high", nargs=2, required=True, metavar=("CELL", "PIN"))
    parser.add_argument("--tie-low", nargs=2, required=True, metavar=("CELL", "PIN"))
    parser.add_argument("--expect", type=int, required=True, help="number of tie bits the netlist must hold")
    parser.add_argument("--stage", action="store_true", help="an inner stage of synthesis, where both outputs may be in use")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r"^(\s*)" + re.escape(args.module) + r"\s+(\\\S+|\S+)\s+\(([^;]*)\);\n", re.M)
    boxes = list(pattern.finditer(text))
    if len(boxes) != args.expect:
        fail(f"{args.netlist}: {len(boxes)} instances of {args.module}, expected {args.expect}")
    rest = pattern.sub("", text)
    if re.search(r"^\s*" + re.escape(args.module) + r"\b", rest, re.M):
        fail(f"{args.netlist}: an instance of {args.module} in a form that the link does not read")

    # A net has loads if an instance outside the boxes or an assignment names it
    used = set()
    for statement in re.findall(r"\(([^;]*)\);", rest):
        used.update(name.strip() for name in re.findall(r"\.\w+\(\s*([^()]*?)\s*\)", statement))
    for statement in re.findall(r"^\s*assign\s+([^;]*);", rest, re.M):
        used.update(part.strip() for part in re.split(r"[=\s{},]+", statement) if part.strip())

    links = []

    def link(match):
        indent, name, body = match.groups()
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        unknown = set(pins) - {args.high, args.low}
        if unknown:
            fail(f"{name}: pins {' '.join(sorted(unknown))} are not {args.high} or {args.low}")
        base = name[1:] if name.startswith("\\") else name
        driven = [kind for kind in (args.high, args.low) if pins.get(kind)]
        if len(driven) > 1 and not args.stage:
            driven = [kind for kind in driven if pins[kind] in used]
        if len(driven) != 1 and not (args.stage and driven):
            fail(f"{base}: {len(driven)} of its outputs have loads, expected one")
        cells = []
        for (cell, pin), kind, suffix in ((args.tie_high, args.high, "hi"), (args.tie_low, args.low, "lo")):
            net = pins.get(kind, "") if kind in driven else ""
            cells.append(f"{indent}{cell} \\{base}_{suffix} (\n{indent}  .{pin}({net})\n{indent});\n")
        links.append((base, "both" if len(driven) > 1 else int(driven[0] == args.high), " ".join(pins[kind] for kind in driven)))
        return "".join(cells)

    linked = pattern.sub(link, text)
    with open(args.out, "w") as handle:
        handle.write(linked)
    for base, value, net in links:
        print(f"link-tiebits: {base} {value} on {net}")
    print(f"link-tiebits: {len(links)} tie bits linked into {args.out}")


if __name__ == "__main__":
    main()
