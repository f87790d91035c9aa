#!/usr/bin/env python3
"""Share of the fast flavour among the standard cells of a DEF or a Verilog netlist."""

import argparse
import re
import sys

# Cells that carry no logic and are left out of the count
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("vt-share: FAIL no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        sys.exit(f"vt-share: FAIL COMPONENTS announces {section.group(1)} and holds {len(masters)}")
    return masters


def masters_of_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest share, as a fraction")
    parser.add_argument("--suffix", default="SL", help="cell name suffix of the flavour held to the limit")
    parser.add_argument("--suffixes", default="L,R,SL", help="cell name suffixes of every flavour")
    args = parser.parse_args()

    text = open(args.design).read()
    is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) is not None
    masters = masters_of_def(text) if is_def else masters_of_verilog(text)

    flavours = args.suffixes.split(",")
    cells = 0
    fast = 0
    for master in masters:
        found = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not found or master.startswith(PHYSICAL):
            continue
        if found.group(1) not in flavours:
            sys.exit(f"vt-share: FAIL cell {master} of no known flavour in {args.design}")
        cells += 1
        if found.group(1) == args.suffix:
            fast += 1
    if cells == 0:
        sys.exit(f"vt-share: FAIL no standard cells in {args.design}")

    share = fast / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt-share: {verdict} {args.suffix} cells {fast} of {cells} ({100 * share:.1f}%), "
          f"limit {100 * args.limit:.0f}%, {args.design}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
