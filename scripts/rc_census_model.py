#!/usr/bin/env python3
"""Layer C of the density model with the routed neighbours of the census in place of the predicted ones."""

import argparse
import re
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


class InputError(Exception):
    pass


def read_rules(path):
    tables = {}
    with open(path) as file:
        lines = file.read().split("\n")
    for index, line in enumerate(lines):
        match = re.fullmatch(r"Metal (\d+) (OVER \d+ UNDER \d+|OVER \d+|UNDER \d+)", line.strip())
        if not match or index + 1 >= len(lines):
            continue
        count = re.match(r"DIST count (\d+) width", lines[index + 1])
        if not count:
            continue
        rows = []
        for row in lines[index + 2:index + 2 + int(count.group(1))]:
            words = row.split()
            if len(words) < 3:
                raise InputError(f"{path}: short row under {line.strip()}")
            rows.append((float(words[0]), float(words[1]) + float(words[2])))
        tables[line.strip()] = rows
    if not tables:
        raise InputError(f"{path}: no capacitance tables")
    return tables


def side(rows, spacing):
    last_distance, last_value = rows[0]
    if spacing <= last_distance:
        return last_value
    for distance, value in rows[1:]:
        if spacing <= distance:
            return last_value + (value - last_value) * (spacing - last_distance) / (distance - last_distance)
        last_distance, last_value = distance, value
    return last_value


def read_lef_layers(path):
    layers = {}
    name = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                name = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None
            elif name in LAYERS and words[:1] in (["WIDTH"], ["PITCH"]) and words[0].lower() not in layers.get(name, {}):
                layers.setdefault(name, {})[words[0].lower()] = float(words[1])
    for layer in LAYERS:
        if set(layers.get(layer, {})) != {"width", "pitch"}:
            raise InputError(f"{path}: no width or pitch for {layer}")
    return layers


def read_density(path):
    density = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.fullmatch(r"set density\((M\d+),(length|neighbour|cover,(\d+),(\d+))\) ([\d.]+)", line.strip())
            if not match:
                raise InputError(f"{path}:{number}: cannot read {line.strip()}")
            layer = density.setdefault(match.group(1), {"cover": {}})
            if match.group(3) is not None:
                layer["cover"][int(match.group(3)), int(match.group(4))] = float(match.group(5))
            else:
                layer[match.group(2)] = float(match.group(5))
    for layer in LAYERS:
        if layer not in density or not density[layer]["cover"] or "neighbour" not in density[layer]:
            raise InputError(f"{path}: no density for {layer}")
    return density


# Per side shares of the census at 1 to 4 tracks and none
def read_census(path):
    census = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] and words[0] in LAYERS:
                if len(words) != 12:
                    raise InputError(f"{path}: cannot read {line.strip()}")
                census[words[0]] = [float(word) for word in words[7:12]]
    for layer in LAYERS:
        if layer not in census:
            raise InputError(f"{path}: no census line for {layer}")
    return census


def header(level, below, above):
    if below and above:
        return f"Metal {level} OVER {below} UNDER {above}"
    if above:
        return f"Metal {level} UNDER {above}"
    return f"Metal {level} OVER {below}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--density", required=True, help="density.tcl of the density step")
    parser.add_argument("--census", required=True, help="output of scripts/neighbour_census.py")
    arguments = parser.parse_args()
    try:
        tables = read_rules(arguments.rules)
        geometry = read_lef_layers(arguments.tech_lef)
        density = read_density(arguments.density)
        census = read_census(arguments.census)
        print("layer C in fF/um with the global route's cover below and above, and the neighbours")
        print("of the density model (random tracks) or of the census (per side, 1 to 4 tracks or none)")
        print(f"{'layer':6} {'model p':>8} {'census 1':>9} {'C random':>9} {'C census':>9}")
        for layer in LAYERS:
            level = int(layer[1:])
            pitch, width = geometry[layer]["pitch"], geometry[layer]["width"]
            chance = density[layer]["neighbour"]
            shares = census[layer]
            random_c = census_c = total = 0.0
            for (below, above), share in density[layer]["cover"].items():
                name = header(level, below, above)
                if name not in tables:
                    raise InputError(f"no table '{name}' in {arguments.rules}")
                rows = tables[name]
                last = rows[-1][0]
                expected = 0.0
                open_chance = 1.0
                k = 1
                while k * pitch - width <= last + 1e-9:
                    expected += open_chance * chance * side(rows, k * pitch - width)
                    open_chance *= 1 - chance
                    k += 1
                expected += open_chance * side(rows, last)
                counted = sum(shares[k - 1] * side(rows, k * pitch - width) for k in range(1, 5)) + shares[4] * side(rows, last)
                random_c += share * 2 * expected
                census_c += share * 2 * counted
                total += share
            if not 0.99 <= total <= 1.01:
                raise InputError(f"the cover of {layer} adds up to {total:.4f}")
            print(f"{layer:6} {chance:8.3f} {shares[0]:9.3f} {random_c / total * 1e3:9.4f} {census_c / total * 1e3:9.4f}")
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL cannot compute: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
