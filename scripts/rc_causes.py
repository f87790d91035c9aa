#!/usr/bin/env python3
"""Candidate causes of the layer C misses, read from a routed DEF and its extraction."""

import argparse
import sys
from collections import defaultdict

import numpy

import rc_correlation as rcc


# Weighted least squares of a per-net quantity on its length per layer and, optionally, its via
# count per cut layer, weighted as in rc_correlation.split
def fit(nets, layers, cuts, key):
    rows = numpy.array([[net["lengths"].get(layer, 0.0) for layer in layers] + [net["cuts"].get(cut, 0) for cut in cuts]
                        for net in nets])
    values = numpy.array([net[key] for net in nets])
    weights = numpy.sqrt(1.0 / rows[:, :len(layers)].sum(axis=1))
    scaled = rows * weights[:, None]
    solution, *_ = numpy.linalg.lstsq(scaled, values * weights, rcond=None)
    residual = (values - rows @ solution) * weights
    variance = residual @ residual / (len(values) - len(solution))
    errors = numpy.sqrt(numpy.diag(variance * numpy.linalg.inv(scaled.T @ scaled)))
    return solution, errors


# Ground and coupling capacitance of each net, and its coupling to each other net
def read_coupling(path):
    names = {}
    ground = defaultdict(float)
    coupling = defaultdict(float)
    partners = defaultdict(lambda: defaultdict(float))
    net = section = None
    scale = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and words[0][1:].isdigit() and len(words) == 2:
                names[words[0]] = rcc.plain(words[1])
            elif words[0] == "*D_NET":
                net = names.get(words[1], rcc.plain(words[1]))
                section = None
            elif words[0] == "*CAP":
                section = "cap"
            elif words[0] in ("*RES", "*END", "*CONN"):
                section = None
            elif section == "cap" and len(words) == 3:
                ground[net] += float(words[2])
            elif section == "cap" and len(words) == 4:
                other = words[2].split(":")[0]
                coupling[net] += float(words[3])
                partners[net][names.get(other, rcc.plain(other))] += float(words[3])
    if scale is None:
        raise SystemExit(f"{path}: no *C_UNIT")
    for table in (ground, coupling):
        for key in table:
            table[key] *= scale
    for key in partners:
        for other in partners[key]:
            partners[key][other] *= scale
    return ground, coupling, partners


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rc", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    arguments = parser.parse_args()

    rc, via_resistance = rcc.read_rc(arguments.rc)
    wiring = rcc.read_def(arguments.def_file)
    extracted = rcc.read_spef(arguments.spef)
    nets = rcc.measured_nets(rc, via_resistance, wiring, extracted)
    ground, coupling, partners = read_coupling(arguments.spef)
    for net in nets:
        net["cuts"] = wiring[net["name"]]["vias"]
        net["raw_res"] = extracted[net["name"]]["res"]
        total = ground[net["name"]] + coupling[net["name"]]
        if total <= 0:
            raise SystemExit(f"net {net['name']} has no capacitors")
        # both parts in the units of rc_correlation's totals
        net["ground"] = net["cap"] * ground[net["name"]] / total
        net["coupling"] = net["cap"] * coupling[net["name"]] / total
    layers = rcc.LAYERS
    cuts = sorted({cut for net in nets for cut in net["cuts"]})

    print(f"{len(nets)} routed signal nets of {arguments.def_file}")
    print("Layer C in fF/um: the split without and with a column per cut layer, and the split of ground and coupling")
    plain, _ = fit(nets, layers, [], "cap")
    with_vias, via_errors = fit(nets, layers, cuts, "cap")
    grounded, _ = fit(nets, layers, [], "ground")
    coupled, _ = fit(nets, layers, [], "coupling")
    print(f"{'layer':6} {'flow':>7} {'split':>7} {'error':>7} {'w/ vias':>8} {'error':>7} {'ground':>7} {'coupling':>8}")
    for i, layer in enumerate(layers):
        estimate = rc[layer]["capacitance"]
        print(f"{layer:6} {estimate:7.4f} {plain[i]:7.4f} {100 * (estimate / plain[i] - 1):+6.1f}% {with_vias[i]:8.4f} "
              f"{100 * (estimate / with_vias[i] - 1):+6.1f}% {grounded[i]:7.4f} {coupled[i]:8.4f}")
    print("Via columns of the C split, fF per via (the extraction rules hold no via capacitance):")
    for j, cut in enumerate(cuts):
        print(f"  {cut} {with_vias[len(layers) + j]:7.4f} +- {via_errors[len(layers) + j]:.4f}")

    print("Layer R in ohm/um, the split with a column per cut layer on the whole extracted R; via R in ohm")
    solution, errors = fit(nets, layers, cuts, "raw_res")
    for i, layer in enumerate(layers):
        estimate = rc[layer]["resistance"] * 1e3
        print(f"  {layer} flow {estimate:7.3f} split {solution[i]:7.3f} {100 * (estimate / solution[i] - 1):+6.1f}%")
    for j, cut in enumerate(cuts):
        print(f"  {cut} flow {via_resistance[cut] * 1e3:7.3f} split {solution[len(layers) + j]:7.3f} +- {errors[len(layers) + j]:.3f}")

    print("Coupling of the nets with 60% or more of their wire on one layer: fF/um, and its share to nets with wire on that layer")
    for layer in layers:
        chosen = [net for net in nets if net["lengths"].get(layer, 0.0) >= 0.6 * sum(net["lengths"].values())]
        length = sum(net["lengths"][layer] for net in chosen)
        total = same = 0.0
        for net in chosen:
            for other, value in partners[net["name"]].items():
                total += value
                if wiring.get(other, {"length": {}})["length"].get(layer, 0.0) > 0:
                    same += value
        if chosen and total:
            print(f"  {layer} {len(chosen):6d} nets {length:8.0f} um  {total / length:7.4f}  {same / total:5.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
