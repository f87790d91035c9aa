#!/usr/bin/env python3
"""Pre-route layer R and C against extraction on the routed nets of a block."""

import argparse
import re
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
LIMIT_PCT = 5.0
MIN_NETS = 30
MAX_ERROR_PCT = 1.0
SHARE = 0.90


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Layer RC as the flow gives it to set_layer_rc, in the Liberty units of ASAP7 (kohm and fF per um).
# A later file overrides an earlier one, as when Tcl sources both.
def read_rc(paths):
    rc = {}
    vias = {}
    for path in paths:
        read_rc_file(path, rc, vias)
    for layer in LAYERS:
        if layer not in rc or len(rc[layer]) != 2:
            raise InputError(f"{' '.join(paths)}: no resistance and capacitance for {layer}")
    for level in range(1, len(LAYERS) + 1):
        if f"V{level}" not in vias:
            raise InputError(f"{' '.join(paths)}: no resistance for V{level}")
    return rc, vias


def read_rc_file(path, rc, vias):
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "set_wire_rc":
                continue
            if words[0] != "set_layer_rc":
                raise InputError(f"{path}:{number}: unexpected command {words[0]}")
            options = dict(zip(words[1::2], words[2::2]))
            if len(words) % 2 == 0 or not set(options) <= {"-layer", "-via", "-resistance", "-capacitance"}:
                raise InputError(f"{path}:{number}: cannot read {line.strip()}")
            if "-via" in options:
                try:
                    vias[options["-via"]] = float(options["-resistance"])
                except (KeyError, ValueError):
                    raise InputError(f"{path}:{number}: cannot read {line.strip()}")
                continue
            if "-layer" not in options:
                raise InputError(f"{path}:{number}: no -layer")
            try:
                values = {key: float(options["-" + key]) for key in ("resistance", "capacitance") if "-" + key in options}
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read a number in {line.strip()}")
            rc.setdefault(options["-layer"], {}).update(values)


# Cut layer of a via: VIA23 and via2_3_... stand on V2
def via_cut(name):
    match = re.match(r"^(?:VIA(\d)\d|via(\d)_\d)", name)
    return f"V{match.group(1) or match.group(2)}" if match else None


# Routed wiring: centreline length per layer and via count of each signal net
def read_def(path):
    nets = {}
    units = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                break
        else:
            raise InputError(f"{path}: no NETS section")
        if not units:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
        text = []
        for line in file:
            if line.startswith("END NETS"):
                break
            text.append(line)
        else:
            raise InputError(f"{path}: NETS section not closed")
    for number, statement in enumerate("".join(text).split(";")):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise InputError(f"{path}: net statement {number} does not start with '-'")
        name = plain(statement.split()[1])
        net = {"length": {}, "vias": {}, "special": False, "signal": True}
        if re.search(r"\+ USE (POWER|GROUND|CLOCK)", statement):
            net["signal"] = False
        if "+ NONDEFAULTRULE" in statement:
            net["special"] = True
        wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |\bNEW ", statement)[1:]
        for part in wiring:
            part = re.split(r"\s\+\s", part)[0]
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            layer = tokens[0]
            rest = tokens[1:]
            points = []
            index = 0
            while index < len(rest):
                token = rest[index]
                if token == "(":
                    close = rest.index(")", index)
                    values = rest[index + 1:close]
                    if len(values) not in (2, 3):
                        raise InputError(f"{path}: net {name}: bad point {' '.join(values)}")
                    x, y = values[0], values[1]
                    last = points[-1] if points else None
                    x = last[0] if x == "*" and last else x
                    y = last[1] if y == "*" and last else y
                    try:
                        points.append((float(x), float(y)))
                    except ValueError:
                        raise InputError(f"{path}: net {name}: bad point {' '.join(values)}")
                    index = close + 1
                elif token == "RECT":
                    # router patches are a few nm of metal with no length of their own
                    index += 7
                elif token == "MASK":
                    index += 2
                elif token in ("VIRTUAL", "TAPER"):
                    index += 1
                elif token.startswith(("VIA", "via")):
                    cut = via_cut(token)
                    if cut is None:
                        raise InputError(f"{path}: net {name}: via {token} on no known cut layer")
                    net["vias"][cut] = net["vias"].get(cut, 0) + 1
                    index += 1
                else:
                    raise InputError(f"{path}: net {name}: cannot read '{token}'")
            length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])) / units
            net["length"][layer] = net["length"].get(layer, 0.0) + length
        nets[name] = net
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


# Extracted nets: wire capacitance (total of the D_NET) and the sum of the resistors
def read_spef(path):
    nets = {}
    names = {}
    cap_scale = res_scale = None
    cap_units = {"FF": 1.0, "PF": 1e3}
    res_units = {"OHM": 1.0, "KOHM": 1e3}
    current = None
    section = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            if head == "*C_UNIT":
                if words[2].upper() not in cap_units:
                    raise InputError(f"{path}:{number}: unknown unit {words[2]}")
                cap_scale = float(words[1]) * cap_units[words[2].upper()]
            elif head == "*R_UNIT":
                if words[2].upper() not in res_units:
                    raise InputError(f"{path}:{number}: unknown unit {words[2]}")
                res_scale = float(words[1]) * res_units[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif section == "map" and head.startswith("*") and head[1:].isdigit():
                names[head] = plain(words[1])
            elif head == "*D_NET":
                if current is not None:
                    raise InputError(f"{path}:{number}: *D_NET before the *END of the net before")
                name = names.get(words[1], plain(words[1]))
                current = {"name": name, "total": float(words[2]), "cap": 0.0, "res": 0.0}
                nets[name] = current
                section = None
            elif head == "*CONN":
                section = "conn"
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                # coupling capacitors are listed under both nets, so the net's capacitors add up to its total
                if current is not None and abs(current["cap"] - current["total"]) > 1e-3 * current["total"] + 1e-9:
                    raise InputError(f"{path}:{number}: the capacitors of {current['name']} do not add up to its total")
                current = None
                section = None
            elif current is not None and section == "conn":
                if head not in ("*I", "*P"):
                    raise InputError(f"{path}:{number}: cannot read {line.strip()}")
            elif current is not None and section in ("cap", "res"):
                if not head.isdigit() or len(words) not in (3, 4):
                    raise InputError(f"{path}:{number}: cannot read {line.strip()}")
                try:
                    current[section] += float(words[-1])
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot read {line.strip()}")
    if current is not None:
        raise InputError(f"{path}: the last net has no *END")
    if cap_scale is None or res_scale is None:
        raise InputError(f"{path}: no *C_UNIT or *R_UNIT")
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    for net in nets.values():
        net["total"] *= cap_scale
        net["cap"] *= cap_scale
        net["res"] *= res_scale
    return nets


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(rows[i][column]))
        if abs(rows[pivot][column]) < 1e-12:
            raise InputError("the split over the layers is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for i in range(size):
            if i != column:
                factor = rows[i][column] / rows[column][column]
                rows[i] = [a - factor * b for a, b in zip(rows[i], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


# Routed signal nets with parasitics: wire length per layer, extracted C, and extracted R less the vias
def measured_nets(rc, via_resistance, wiring, extracted):
    nets = []
    for name, net in wiring.items():
        if not net["signal"] or net["special"] or name not in extracted:
            continue
        lengths = {layer: length for layer, length in net["length"].items() if length > 0}
        if not lengths:
            continue
        unknown = set(lengths) - set(rc)
        if unknown:
            raise InputError(f"net {name} has wire on {', '.join(sorted(unknown))}, which the rc file leaves out")
        cut_r = sum(count * via_resistance.get(cut, 0.0) * 1e3 for cut, count in net["vias"].items())
        missing_cuts = set(net["vias"]) - set(via_resistance)
        if missing_cuts:
            raise InputError(f"net {name} has vias on {', '.join(sorted(missing_cuts))}, which the rc file leaves out")
        nets.append({"name": name, "lengths": lengths, "cap": extracted[name]["total"], "res": extracted[name]["res"] - cut_r})
    if not nets:
        raise InputError("no routed signal net has parasitics")
    return nets


# Split of the extracted totals over the layers: weighted least squares of each net's total on its
# length per layer, each net weighted by one over its length. The split reproduces the summed
# extraction of all nets exactly, and for nets on one layer it is their total over their length.
def split(nets, layers, key):
    size = len(layers)
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for net in nets:
        row = [net["lengths"].get(layer, 0.0) for layer in layers]
        weight = 1.0 / sum(row)
        for i in range(size):
            right[i] += weight * row[i] * net[key]
            for j in range(size):
                normal[i][j] += weight * row[i] * row[j]
    values = solve(normal, right)
    residual = 0.0
    for net in nets:
        row = [net["lengths"].get(layer, 0.0) for layer in layers]
        residual += (net[key] - sum(a * b for a, b in zip(row, values))) ** 2 / sum(row)
    variance = residual / max(len(nets) - size, 1)
    errors = []
    for i in range(size):
        unit = [1.0 if j == i else 0.0 for j in range(size)]
        errors.append((variance * solve(normal, unit)[i]) ** 0.5)
    return dict(zip(layers, values)), dict(zip(layers, errors))


# Earlier measure, shown for comparison: nets with SHARE of their wire on one layer, the rest of
# their wire taken off at the flow's values, total over length
def single_layer(rc, nets, layer):
    length = cap = 0.0
    count = 0
    for net in nets:
        total = sum(net["lengths"].values())
        main = net["lengths"].get(layer, 0.0)
        if main < SHARE * total:
            continue
        count += 1
        length += main
        cap += net["cap"] - sum(other * rc[name]["capacitance"] for name, other in net["lengths"].items() if name != layer)
    return (cap / length, count) if count else (None, 0)


def correlate(rc, via_resistance, wiring, extracted):
    missing = [name for name, net in wiring.items() if net["signal"] and not net["special"]
               and any(length > 0 for length in net["length"].values()) and name not in extracted]
    nets = measured_nets(rc, via_resistance, wiring, extracted)
    layers = sorted({layer for net in nets for layer in net["lengths"]}, key=lambda name: (len(name), name))
    c_split, c_error = split(nets, layers, "cap")
    r_split, r_error = split(nets, layers, "res")
    rows = []
    for layer in LAYERS:
        users = [net for net in nets if layer in net["lengths"]]
        row = {"layer": layer, "nets": len(users), "length": sum(net["lengths"][layer] for net in users),
               "c_est": rc[layer]["capacitance"], "r_est": rc[layer]["resistance"] * 1e3}
        row["single"], row["single_nets"] = single_layer(rc, nets, layer)
        reasons = []
        if len(users) < MIN_NETS:
            reasons.append(f"{len(users)} nets, fewer than {MIN_NETS}")
        elif layer not in c_split:
            reasons.append("no wire")
        else:
            row["c_ext"], row["r_ext"] = c_split[layer], r_split[layer]
            row["c_sd"] = 100.0 * c_error[layer] / abs(c_split[layer])
            row["r_sd"] = 100.0 * r_error[layer] / abs(r_split[layer])
            row["c_err"] = 100.0 * (row["c_est"] - row["c_ext"]) / row["c_ext"]
            row["r_err"] = 100.0 * (row["r_est"] - row["r_ext"]) / row["r_ext"]
            for kind in ("c", "r"):
                if row[f"{kind}_sd"] > MAX_ERROR_PCT:
                    reasons.append(f"{kind.upper()} undetermined (standard error {row[f'{kind}_sd']:.1f}%, over {MAX_ERROR_PCT:g}%)")
                elif abs(row[f"{kind}_err"]) > LIMIT_PCT:
                    reasons.append(f"{kind.upper()} error {row[f'{kind}_err']:+.1f}%, over {LIMIT_PCT:g}%")
        if reasons:
            row["reason"] = ", ".join(reasons)
        rows.append(row)

    totals = {"c_est": 0.0, "c_ext": 0.0, "r_est": 0.0, "r_ext": 0.0, "nets": len(nets)}
    ratios = []
    for net in nets:
        c_est = sum(length * rc[layer]["capacitance"] for layer, length in net["lengths"].items())
        totals["c_est"] += c_est
        totals["c_ext"] += net["cap"]
        totals["r_est"] += sum(length * rc[layer]["resistance"] * 1e3 for layer, length in net["lengths"].items())
        totals["r_ext"] += net["res"]
        if net["cap"] > 0:
            ratios.append(c_est / net["cap"])
    ratios.sort()
    totals["quantiles"] = [ratios[int(q * (len(ratios) - 1))] for q in (0.1, 0.5, 0.9)]
    return rows, totals, missing

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rc", action="append", help="layer RC script; repeat to override (default build/psel/tech/asap7/rc.tcl)")
    parser.add_argument("--def", dest="def_file", default="build/psel/12_eco/psel.def")
    parser.add_argument("--spef", default="build/signoff/records/parasitics/SS.spef")
    arguments = parser.parse_args()

    arguments.rc = arguments.rc or ["build/psel/tech/asap7/rc.tcl"]
    try:
        rc, via_resistance = read_rc(arguments.rc)
        wiring = read_def(arguments.def_file)
        extracted = read_spef(arguments.spef)
        rows, totals, missing = correlate(rc, via_resistance, wiring, extracted)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot check: {error}")
        return 1

    print(f"rc    {' '.join(arguments.rc)}")
    print(f"def   {arguments.def_file}")
    print(f"spef  {arguments.spef}")
    print(f"{totals['nets']} routed signal nets, split over their layers; limit {LIMIT_PCT:g}%")
    print(f"{'layer':6} {'nets':>6} {'length um':>10} {'C est':>7} {'C ext':>7} {'+-':>5} {'error':>7} "
          f"{'R est':>7} {'R ext':>7} {'+-':>5} {'error':>7} {'C single':>9}  verdict")
    failed = False
    for row in rows:
        verdict = "PASS" if "reason" not in row else "FAIL " + row["reason"]
        failed |= "reason" in row
        single = "-" if row["single"] is None else f"{row['single']:.4f}/{row['single_nets']}"
        if "c_ext" in row:
            print(f"{row['layer']:6} {row['nets']:6d} {row['length']:10.0f} {row['c_est']:7.4f} {row['c_ext']:7.4f} "
                  f"{row['c_sd']:4.1f}% {row['c_err']:+6.1f}% {row['r_est']:7.2f} {row['r_ext']:7.2f} {row['r_sd']:4.1f}% "
                  f"{row['r_err']:+6.1f}% {single:>9}  {verdict}")
        else:
            print(f"{row['layer']:6} {row['nets']:6d} {row['length']:10.0f} {row['c_est']:7.4f} {'':>7} {'':>5} {'':>7} "
                  f"{row['r_est']:7.2f} {'':>7} {'':>5} {'':>7} {single:>9}  {verdict}")
    c_total = 100.0 * (totals["c_est"] / totals["c_ext"] - 1)
    r_total = 100.0 * (totals["r_est"] / totals["r_ext"] - 1)
    low, median, high = totals["quantiles"]
    print("C in fF/um, R in ohm/um. ext is the extraction split over the layers, +- its standard error;")
    print(f"single is the earlier measure (nets with {SHARE:.0%} of their wire on the layer) and their count, not judged")
    print(f"all nets: C estimate {totals['c_est'] / 1e3:.2f} pF against {totals['c_ext'] / 1e3:.2f} pF extracted ({c_total:+.1f}%), "
          f"R {r_total:+.1f}% without vias")
    print(f"per net, C estimate over extraction: median {median:.3f}, 10% of nets below {low:.3f}, 10% above {high:.3f} (not judged)")
    for kind, error in (("C", c_total), ("R", r_total)):
        if abs(error) > LIMIT_PCT:
            failed = True
            print(f"FAIL all nets: {kind} error {error:+.1f}%, over {LIMIT_PCT:g}%")
    if missing:
        failed = True
        print(f"FAIL {len(missing)} routed signal nets have no parasitics in the SPEF (first: {missing[0]})")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
