#!/usr/bin/env python3
"""Fan-in cones of the changed registers of a new gate netlist, written as Tcl for the functional ECO."""

import argparse
import fnmatch
import re
import sys


class EcoError(Exception):
    pass


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro is not None and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro is not None and pin is not None:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


# Netlist reading: one flat module, instances with named connections
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\S")


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*)\bendmodule", text, re.S)
    if not module:
        raise EcoError(f"{path}: no module")
    body = module.group(3)
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            direction, _, high, low, names = match.groups()
            for name in names.split(","):
                name = strip_escape(name.strip())
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            raise EcoError(f"{path}: assign statements are not read ({statement[:60]})")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise EcoError(f"{path}: cannot read '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            net = net.strip()
            if net:
                pins[pin] = strip_escape(net)
        instances[strip_escape(name)] = (master, pins)
    return ports, instances


def constant_value(net):
    match = re.fullmatch(r"\d+'([bhd])([0-9a-fA-F]+)", net)
    if not match:
        return None
    return int(match.group(2), {"b": 2, "h": 16, "d": 10}[match.group(1)])


def base_name(instance):
    return instance.split("$", 1)[0]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register-pattern", default="DFF*,SDF*", help="masters of registers, comma separated")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--changed", action="append", required=True, help="register base name, * allowed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    directions = lef_directions(args.lef)
    ports, instances = read_netlist(args.netlist)
    register_masters = args.register_pattern.split(",")

    def is_register(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in register_masters)

    def is_macro(master):
        return master in directions and not master.endswith(("_R", "_L", "_SL"))

    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise EcoError(f"{name}: master {master} is in no LEF")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise EcoError(f"{name}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in drivers:
                    raise EcoError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)

    registers = {base_name(name): name for name, (master, _) in instances.items() if is_register(master)}
    changed = []
    for pattern in args.changed:
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*"))
        found = sorted(base for base in registers if expression.fullmatch(base))
        if not found:
            raise EcoError(f"changed register {pattern} is not in the new netlist")
        changed.extend(found)

    # Cones: gates back from each changed register's data pin to registers, macros, ports and constants
    cone = {}
    leaves = {}
    roots = {}
    for base in changed:
        name = registers[base]
        master, pins = instances[name]
        net = pins.get(args.data_pin)
        if net is None:
            raise EcoError(f"{name} has no {args.data_pin} connection")
        roots[base] = net
        stack = [net]
        while stack:
            net = stack.pop()
            if net in leaves:
                continue
            if constant_value(net) is not None:
                leaves[net] = ("constant", constant_value(net))
                continue
            driver = drivers.get(net)
            if driver is None:
                raise EcoError(f"net {net} in the cone of {base} has no driver")
            source, pin = driver
            if source == "port":
                leaves[net] = ("port", pin)
                continue
            source_master = instances[source][0]
            if is_register(source_master) or is_macro(source_master):
                leaves[net] = ("pin", base_name(source) if is_register(source_master) else source, pin)
                continue
            if source in cone:
                continue
            cone[source] = instances[source]
            for input_pin, input_net in instances[source][1].items():
                if directions[source_master][input_pin] != "OUTPUT":
                    stack.append(input_net)

    # Readers of each changed register's outputs that are neither copied gates nor changed registers.
    # For a register that the start lacks, the layout session stops on any.
    outside_readers = {}
    for base in changed:
        master, pins = instances[registers[base]]
        for pin, net in pins.items():
            if directions[master][pin] != "OUTPUT":
                continue
            for reader, _ in loads.get(net, []):
                if reader in cone or (is_register(instances[reader][0]) and base_name(reader) in changed):
                    continue
                outside_readers.setdefault(base, []).append(reader)

    # Tcl for the layout session
    gate_names = {name: f"feco_{index}" for index, name in enumerate(sorted(cone))}
    internal = sorted({net for name in cone for net in cone[name][1].values()
                       if net not in leaves and net in drivers and drivers[net][0] in cone})
    net_names = {net: f"feco_net_{index}" for index, net in enumerate(internal)}

    def reference(net):
        if net in net_names:
            return ["net", net_names[net]]
        if net in leaves:
            return list(leaves[net])
        raise EcoError(f"net {net} is neither inside the cone nor a leaf")

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/common/functional_eco.py from {args.netlist}\n")
        out.write("set feco(registers) {%s}\n" % " ".join(sorted(registers)))
        out.write("set feco(changed) {%s}\n" % " ".join(changed))
        for base in changed:
            master, pins = instances[registers[base]]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin == args.data_pin:
                    connections.append([pin] + reference(net))
                elif directions[master][pin] == "OUTPUT":
                    connections.append([pin, "output", net])
                elif net in ports:
                    connections.append([pin, "port", net])
                else:
                    connections.append([pin] + reference(net))
            out.write("set feco(name,%s) {%s}\n" % (base, registers[base]))
            out.write("set feco(register,%s) {%s %s}\n" % (
                base, master, tcl_list([tcl_list(item) for item in connections])))
        out.write("set feco(gates) {%s}\n" % " ".join(gate_names[name] for name in sorted(cone)))
        for name in sorted(cone):
            master, pins = cone[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if directions[master][pin] == "OUTPUT":
                    connections.append([pin, "net", net_names.get(net, "")])
                else:
                    connections.append([pin] + reference(net))
            out.write("set feco(gate,%s) {%s %s}\n" % (
                gate_names[name], master, tcl_list([tcl_list(item) for item in connections])))
        for base in changed:
            out.write("set feco(outside_readers,%s) {%s}\n" % (base, tcl_list(outside_readers.get(base, []))))
    print(f"functional_eco: {len(changed)} changed registers, {len(cone)} gates in their cones, "
          f"{len(leaves)} leaves")
    return 0


def tcl_list(items):
    words = []
    for item in items:
        item = str(item)
        if item == "" or re.search(r"[\s{}\[\]$\\\"]", item):
            words.append("{" + item + "}")
        else:
            words.append(item)
    return " ".join(words)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        print(f"FAIL functional_eco: {error}", file=sys.stderr)
        sys.exit(1)
