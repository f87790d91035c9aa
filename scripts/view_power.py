#!/usr/bin/env python3
"""The power in a block's timing model against its signing run: leakage and energy a clock edge."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the functional timing model at the power corner")
    parser.add_argument("--report", required=True, help="the signing run's report.json")
    parser.add_argument("--period", type=float, required=True, help="the main clock's period in ns")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent")
    args = parser.parse_args()

    text = open(args.lib).read()
    figures = json.load(open(args.report))["figures"]
    misses = []
    leakage = re.search(r'\n    cell_leakage_power : (-?[\d.]+);', text)
    pin = text.find(f'    pin("{args.clock}") {{\n')
    energy = re.compile(r'      internal_power \(\) \{\n        rise_power \(scalar\) \{ values \("(-?[\d.]+)"\); \}').match(
        text, pin + len(f'    pin("{args.clock}") {{\n')) if pin >= 0 else None
    if not leakage:
        misses.append("no cell_leakage_power")
    if not energy:
        misses.append(f"no internal power on pin {args.clock}")
    try:
        leakage_mw = figures["leakage_power_mw"]
        dynamic_mw = figures["power_mw"] - leakage_mw
    except KeyError as error:
        misses.append(f"{args.report} has no figure {error}")
    if misses:
        for miss in misses:
            print(f"FAIL view-power: {args.lib}: {miss}")
        return 1
    model_leakage = float(leakage.group(1)) / 1e9
    model_dynamic = float(energy.group(1)) / (args.period * 1e3)
    for name, model, signed in (("leakage", model_leakage, leakage_mw), ("dynamic", model_dynamic, dynamic_mw)):
        error = 100.0 * (model - signed) / signed
        verdict = "PASS" if abs(error) <= args.tolerance else "FAIL"
        print(f"view-power: {verdict} {name} {model:.3f} mW in the model, {signed:.3f} mW in the signing run ({error:+.2f}%)")
        if verdict == "FAIL":
            misses.append(name)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
