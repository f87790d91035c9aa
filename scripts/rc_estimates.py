#!/usr/bin/env python3
"""Global-route estimates against extraction: layer C and R, clock nets and clock arrival."""

import argparse
import os
import re
import sys
from collections import defaultdict

import numpy

import rc_correlation as rcc

ESTIMATES = [("layers", "the library's layer values, global route"), ("rules", "the kit's rules, global route"),
             ("layers_placement", "the library's layer values, placement"), ("rules_placement", "the kit's rules, placement")]
REPRODUCE_PCT = 0.1


# Weighted least squares of a per-net total on its length per layer and, given cuts, its via count
# per cut layer; each net weighted by one over its length, as rc_correlation.split
def fit(nets, layers, cuts, key):
    rows = numpy.array([[net["lengths"].get(layer, 0.0) for layer in layers] + [net["vias"].get(cut, 0) for cut in cuts]
                        for net in nets])
    values = numpy.array([net[key] for net in nets])
    weights = numpy.sqrt(1.0 / rows[:, :len(layers)].sum(axis=1))
    solution, *_ = numpy.linalg.lstsq(rows * weights[:, None], values * weights, rcond=None)
    return dict(zip(layers + cuts, solution))


# Each net's length per layer (um) as C and as R take it, and via count per cut layer, from the
# unit probes
def read_probes(folder, layers, cuts):
    lengths = defaultdict(dict)
    resistive = defaultdict(dict)
    vias = defaultdict(dict)
    # A route with a loop puts vias in parallel, and the probe then reads no whole count: such nets
    # are listed and left out of the splits
    parallel = defaultdict(set)
    for name in layers + cuts:
        path = os.path.join(folder, f"probe_{name}.spef")
        for net, values in rcc.read_spef(path).items():
            if name in layers:
                if values["total"] > 1e-9:
                    lengths[net][name] = values["total"]
                if values["res"] > 1e-6:
                    resistive[net][name] = values["res"] / 1e3
            else:
                count = values["res"] / 1e3
                if abs(count - round(count)) > 1e-3:
                    parallel[net].add(name)
                    continue
                if round(count):
                    vias[net][name] = round(count)
    return lengths, resistive, vias, parallel


# Clock arrival per register pin, the mean of early and late, by corner and clock: the router's table
# (corner, clock, pin, early, late) or the timer's report of the signing session
def read_arrivals(path, corner=None):
    arrivals = defaultdict(dict)
    with open(path) as file:
        pin = None
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if corner is None:
                if len(words) != 5:
                    raise rcc.InputError(f"{path}:{number}: cannot read {line.strip()}")
                arrivals[(words[0], words[1])][words[2]] = (float(words[3]) + float(words[4])) / 2
            elif words[0] == "PIN":
                pin = words[1]
            else:
                match = re.match(r"^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+) f", line)
                if match:
                    arrivals[(corner, match.group(1))][pin] = (float(match.group(2)) + float(match.group(3))) / 2
                elif not re.match(r"^\(\S+ [v^]\) r [-\d.:]+ f [-\d.:]+$", line.strip()):
                    raise rcc.InputError(f"{path}:{number}: cannot read {line.strip()}")
    if not arrivals:
        raise rcc.InputError(f"{path}: no clock arrival")
    return arrivals


def read_slack(path):
    slack = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("\t")
            if len(words) != 4:
                raise rcc.InputError(f"{path}:{number}: cannot read {line.strip()}")
            slack[(words[0], words[1])] = (float(words[2]), float(words[3]))
    return slack


def quantiles(ratios):
    ratios = sorted(ratios)
    return [ratios[int(q * (len(ratios) - 1))] for q in (0.1, 0.5, 0.9)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rc", action="append", required=True, help="the library's layer RC of the global route")
    parser.add_argument("--estimates", required=True, help="folder of the estimates session and the probes")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the signing run")
    parser.add_argument("--spef", required=True, help="the signing run's extraction at the slow corner")
    parser.add_argument("--signing-arrivals", nargs=2, action="append", metavar=("CORNER", "FILE"), default=[])
    parser.add_argument("--signing-slack", action="append", default=[])
    arguments = parser.parse_args()

    try:
        rc, _ = rcc.read_rc(arguments.rc)
        wiring = rcc.read_def(arguments.def_file)
        extracted = rcc.read_spef(arguments.spef)
        layers = list(rcc.LAYERS)
        cuts = [f"V{level}" for level in range(1, len(layers) + 1)]
        lengths, resistive, vias, parallel = read_probes(arguments.estimates, layers, cuts)
        spefs = {name: rcc.read_spef(os.path.join(arguments.estimates, f"{name}_SS.spef")) for name, _ in ESTIMATES}
        arrivals = {name: read_arrivals(os.path.join(arguments.estimates, f"{name}.arrivals")) for name, _ in ESTIMATES}
        signing = {}
        for corner, path in arguments.signing_arrivals:
            signing.update(read_arrivals(path, corner))
        slacks = {name: read_slack(os.path.join(arguments.estimates, f"{name}.slack")) for name, _ in ESTIMATES}
        signing_slack = {}
        for path in arguments.signing_slack:
            signing_slack.update(read_slack(path))
    except (rcc.InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL cannot read: {error}")
        return 1

    signal = [name for name, net in wiring.items() if net["signal"] and not net["special"]]
    clock = [name for name, net in wiring.items() if not net["signal"] and any(net["length"].values())]
    failed = False
    print(f"def   {arguments.def_file}\nspef  {arguments.spef}\nestimates {arguments.estimates}")
    print("Layer C in fF/um and R in ohm/um: each estimate split over the estimator's length per layer, the extraction")
    print("over the routed length, on the same nets; 'vias' adds a column per cut layer to both splits")
    if parallel:
        print(f"nets left out: {len(parallel)}, whose probe reads a via count that is not whole (vias in parallel), first "
              + ", ".join(f"{net} on {' '.join(sorted(parallel[net]))}" for net in sorted(parallel)[:3]))
    for name, title in ESTIMATES:
        estimate = spefs[name]
        pairs = []
        for net in signal:
            routed = {layer: length for layer, length in wiring[net]["length"].items() if length > 0}
            if net not in estimate or net not in extracted or not lengths.get(net) or not routed or net in parallel:
                continue
            pairs.append(({"lengths": lengths[net], "resistive": resistive.get(net, lengths[net]), "vias": vias.get(net, {}),
                           "cap": estimate[net]["total"], "res": estimate[net]["res"]},
                          {"lengths": routed, "vias": wiring[net]["vias"], "cap": extracted[net]["total"], "res": extracted[net]["res"]}))
        if len(pairs) < rcc.MIN_NETS:
            print(f"FAIL {title}: {len(pairs)} nets with an estimate, an extraction and a probe length")
            return 1
        estimated = [pair[0] for pair in pairs]
        measured = [pair[1] for pair in pairs]
        c_est, c_ext = fit(estimated, layers, [], "cap"), fit(measured, layers, [], "cap")
        cv_est, cv_ext = fit(estimated, layers, cuts, "cap"), fit(measured, layers, cuts, "cap")
        r_est = fit([dict(net, lengths=net["resistive"]) for net in estimated], layers, cuts, "res")
        r_ext = fit(measured, layers, cuts, "res")
        print(f"\n{title} ({name}), {len(pairs)} signal nets")
        print(f"{'layer':6} {'C est':>7} {'C ext':>7} {'error':>7}  {'C est':>7} {'C ext':>7} {'error':>7} {'via share':>9}"
              f"  {'R est':>7} {'R ext':>7} {'error':>7}")
        print(f"{'':6} {'':>7} {'':>7} {'':>7}  {'vias':>7} {'vias':>7} {'':>7} {'est  ext':>9}")
        misses = []
        for layer in layers:
            error = 100 * (c_est[layer] / c_ext[layer] - 1)
            if abs(error) > rcc.LIMIT_PCT:
                misses.append(f"{layer} {error:+.1f}%")
            share_est = 100 * (1 - cv_est[layer] / c_est[layer])
            share_ext = 100 * (1 - cv_ext[layer] / c_ext[layer])
            print(f"{layer:6} {c_est[layer]:7.4f} {c_ext[layer]:7.4f} {error:+6.1f}%  {cv_est[layer]:7.4f} {cv_ext[layer]:7.4f} "
                  f"{100 * (cv_est[layer] / cv_ext[layer] - 1):+6.1f}% {share_est:4.0f}% {share_ext:3.0f}%  "
                  f"{r_est[layer]:7.2f} {r_ext[layer]:7.2f} {100 * (r_est[layer] / r_ext[layer] - 1):+6.1f}%")
            if name == "layers":
                # the probes must give back the library's own values, or their lengths are not the estimator's
                off = 100 * abs(c_est[layer] / rc[layer]["capacitance"] - 1)
                if off > REPRODUCE_PCT:
                    failed = True
                    print(f"FAIL {layer}: the split of the library's estimate reads {c_est[layer]:.4f}, the rc file "
                          f"{rc[layer]['capacitance']:.4f} ({off:.1f}% off): the probes do not give the estimator's lengths")
        # Nets with nearly all their wire on one layer, in both lengths: C over length, no split
        singles = []
        for layer in layers:
            chosen = [(a, b) for a, b in pairs if a["lengths"].get(layer, 0) >= rcc.SHARE * sum(a["lengths"].values())
                      and b["lengths"].get(layer, 0) >= rcc.SHARE * sum(b["lengths"].values())]
            if len(chosen) < rcc.MIN_NETS:
                singles.append(f"{layer} {len(chosen)} nets")
                continue
            single_est = sum(a["cap"] for a, _ in chosen) / sum(sum(a["lengths"].values()) for a, _ in chosen)
            single_ext = sum(b["cap"] for _, b in chosen) / sum(sum(b["lengths"].values()) for _, b in chosen)
            singles.append(f"{layer} {single_est:.4f}/{single_ext:.4f} {100 * (single_est / single_ext - 1):+.1f}% ({len(chosen)})")
        print(f"nets with {rcc.SHARE:.0%} of their wire on one layer, C est/ext: " + ", ".join(singles))
        print("vias, fF per via: est " + " ".join(f"{cut} {cv_est[cut]:.4f}" for cut in cuts))
        print("                  ext " + " ".join(f"{cut} {cv_ext[cut]:.4f}" for cut in cuts))
        total_est = sum(net["cap"] for net in estimated)
        total_ext = sum(net["cap"] for net in measured)
        low, median, high = quantiles([a["cap"] / b["cap"] for a, b in pairs if b["cap"] > 0])
        print(f"all nets: C {total_est / 1e3:.2f} pF against {total_ext / 1e3:.2f} pF ({100 * (total_est / total_ext - 1):+.1f}%); "
              f"per net, estimate over extraction: median {median:.3f}, 10% below {low:.3f}, 10% above {high:.3f}")
        print(f"layers beyond {rcc.LIMIT_PCT:g}%: {', '.join(misses) if misses else 'none'}")

        clocks = [net for net in clock if net in estimate and net in extracted]
        clock_est = sum(estimate[net]["total"] for net in clocks)
        clock_ext = sum(extracted[net]["total"] for net in clocks)
        print(f"clock nets: {len(clocks)}, C {clock_est:.1f} fF against {clock_ext:.1f} fF ({100 * (clock_est / clock_ext - 1):+.1f}%)")
        if not set(arrivals[name]) & set(signing):
            print(f"FAIL {title}: no clock and corner of the estimate has a signing run's arrival")
            return 1
        if not set(slacks[name]) & set(signing_slack):
            print(f"FAIL {title}: no mode and corner of the estimate has a signing run's slack")
            return 1
        for key in sorted(arrivals[name]):
            if key not in signing:
                continue
            pins = [pin for pin in arrivals[name][key] if pin in signing[key]]
            if len(pins) < len(arrivals[name][key]):
                print(f"FAIL {title}: {len(arrivals[name][key]) - len(pins)} registers of {key[1]} at {key[0]} have no signing arrival")
                return 1
            differences = [arrivals[name][key][pin] - signing[key][pin] for pin in pins]
            mean_est = sum(arrivals[name][key][pin] for pin in pins) / len(pins)
            mean_ext = sum(signing[key][pin] for pin in pins) / len(pins)
            print(f"clock {key[1]:9} {key[0]}: {len(pins)} registers, mean arrival {mean_est:6.1f} ps against {mean_ext:6.1f} ps "
                  f"({mean_est - mean_ext:+5.1f}), per register {min(differences):+5.1f} to {max(differences):+5.1f}")
        for key, (setup, hold) in sorted(slacks[name].items()):
            if key in signing_slack:
                print(f"worst slack {key[0]} {key[1]}: setup {setup:7.2f} ps, hold {hold:6.2f} ps; signing {signing_slack[key][0]:7.2f}, "
                      f"{signing_slack[key][1]:6.2f}")
    print("FAIL" if failed else "PASS (a record, not judged against the limit; rc-correlation is the verdict)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
