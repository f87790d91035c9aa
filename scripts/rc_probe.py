#!/usr/bin/env python3
"""Single wires extracted with the kit's rules: what the extraction sees around a wire."""

import argparse
import os
import subprocess
import sys

PROBES = {
    "M7 wire alone": ([], ["M7 ( 30016 10000 ) ( 30016 30000 )"]),
    "M7 wire with a V1 to V6 stack at each end": ([], [f"M{level} ( 30016 {y} ) VIA{level}{level + 1}"
                                                       for y in (10000, 30000) for level in range(1, 7)]
                                                  + ["M7 ( 30016 10000 ) ( 30016 30000 )"]),
    "M7 wire with six V6 vias": ([], [f"M6 ( 30016 {10000 + 4000 * k} ) VIA67" for k in range(6)]
                                 + ["M7 ( 30016 10000 ) ( 30016 30000 )"]),
    "M2 wire alone": ([], ["M2 ( 10000 10081 ) ( 29000 10081 )"]),
    "M2 wire over a row of placed inverters": ([("INVx1_ASAP7_75t_R", 10000 + 162 * k, 10000) for k in range(120)],
                                               ["M2 ( 10000 10081 ) ( 29000 10081 )"]),
    "M5 wire alone": ([], ["M5 ( 20012 10000 ) ( 20012 30000 )"]),
    "M5 wire over a placed memory": ([("fakeram7_64x256", 5000, 5000)], ["M5 ( 20012 10000 ) ( 20012 30000 )"]),
}

COVER_LENGTH = 20
COVER_WIRE = ["M3 ( 20018 10000 ) ( 20018 30000 )"]
COVER = {
    "M3 wire alone": ([], []),
    "M3 wire with one M2 wire across": ([["M2 ( 19000 20009 ) ( 21000 20009 )"]], []),
    "M3 wire with an M2 wire across on every track": ([[f"M2 ( 19000 {y} ) ( 21000 {y} )"] for y in range(10009, 30000, 36)], []),
    "M3 wire with one M4 wire across": ([["M4 ( 19000 20024 ) ( 21000 20024 )"]], []),
    "M3 wire with an M4 wire across on every track": ([[f"M4 ( 19000 {y} ) ( 21000 {y} )"] for y in range(10024, 30000, 48)], []),
    "M3 wire with an M4 wire across on every other track": ([[f"M4 ( 19000 {y} ) ( 21000 {y} )"] for y in range(10024, 30000, 96)], []),
    "M3 wire with a 0.24 um M4 supply shape across": ([], ["M4 240 ( 19000 20024 ) ( 21000 20024 )"]),
}


def probe(folder, arguments, cells, route, others=(), supply=()):
    os.makedirs(folder, exist_ok=True)
    nets = [route] + list(others)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN probe ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 60000 ) ;", f"COMPONENTS {len(cells)} ;"]
    lines += [f"- cell{i} {master} + PLACED ( {x} {y} ) N ;" for i, (master, x, y) in enumerate(cells)]
    names = ["probe"] + [f"other{i}" for i in range(len(others))]
    lines += ["END COMPONENTS", f"PINS {len(names)} ;"]
    lines += [f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL ;" for name in names]
    lines += ["END PINS"]
    if supply:
        lines += ["SPECIALNETS 1 ;", "- VSS + USE GROUND", "  + ROUTED " + "\n  NEW ".join(supply) + " ;", "END SPECIALNETS"]
    lines += [f"NETS {len(names)} ;"]
    for name, wires in zip(names, nets):
        lines += [f"- {name} ( PIN {name} ) + USE SIGNAL", "  + ROUTED " + "\n  NEW ".join(wires) + " ;"]
    lines += ["END NETS", "END DESIGN"]
    with open(f"{folder}/probe.def", "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(f"{folder}/probe.tcl", "w") as file:
        file.write(f"read_lef {arguments.tech_lef}\nread_lef {arguments.cell_lef}\nread_lef {arguments.macro_lef}\n"
                   f"read_def {folder}/probe.def\n"
                   f"define_process_corner -ext_model_index 0 X\nextract_parasitics -ext_model_file {arguments.rules}\n"
                   f"write_spef {folder}/probe.spef\n")
    run = subprocess.run([arguments.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", f"{folder}/probe.tcl"],
                         capture_output=True, text=True)
    if run.returncode or "[ERROR" in run.stdout:
        raise SystemExit(f"probe in {folder} failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    unit = total = None
    with open(f"{folder}/probe.spef") as file:
        for line in file:
            words = line.split()
            if words[:1] == ["*C_UNIT"]:
                unit = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2].upper()]
            elif words[:1] == ["*D_NET"] and words[1] in ("probe", "*1") and total is None:
                total = float(words[2])
    if unit is None or total is None:
        raise SystemExit(f"{folder}/probe.spef has no net or no unit")
    return total * unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    for number, (name, (cells, route)) in enumerate(PROBES.items()):
        capacitance = probe(os.path.abspath(f"{arguments.out}/probe{number}"), arguments, cells, route)
        print(f"{name:45} {capacitance:7.3f} fF")

    # Cover: how much of an M3 wire one crossing wire above or below counts as covered, against a
    # crossing on every track
    print(f"cover of a {COVER_LENGTH} um M3 wire by one crossing")
    results = {}
    for number, (name, (others, supply)) in enumerate(COVER.items()):
        results[name] = probe(os.path.abspath(f"{arguments.out}/cover{number}"), arguments, [], COVER_WIRE, others, supply)
        print(f"{name:45} {results[name]:7.3f} fF")
    alone = results["M3 wire alone"]
    for layer, width, pitch in (("M2", 0.018, 0.036), ("M4", 0.024, 0.048)):
        full = results[f"M3 wire with an {layer} wire across on every track"] - alone
        one = results[f"M3 wire with one {layer} wire across"] - alone
        if full <= 0 or one <= 0:
            raise SystemExit(f"FAIL no cover read for {layer}")
        length = one / full * COVER_LENGTH
        print(f"one {layer} wire across covers {length:.4f} um, {length / pitch:.2f} of its pitches")
    full = results["M3 wire with an M4 wire across on every track"] - alone
    wide = results["M3 wire with a 0.24 um M4 supply shape across"] - alone
    length = wide / full * COVER_LENGTH
    print(f"a 0.24 um M4 shape across covers {length:.4f} um, {(length - 0.24) / 2 / 0.024:.2f} minimum widths on each side")
    return 0


if __name__ == "__main__":
    sys.exit(main())
