#!/usr/bin/env python3
"""Plan of a metal-only ECO: the new logic of a change mapped onto free spare cells of a routed layout.

The change is a recipe (a Python file, eco/a1/spare_eco.py for psel_a1) that names its reference
signals as functions of register states, the gates to build from them, the pins that move to a new
signal and the tie bits to flip. The nets that carry each reference signal are found by simulating
the fan-in cone of the changed registers with random register states and comparing every net's
values, so the plan does not depend on the names that synthesis gave. Each gate takes the nearest
free spare of its function, and a gate that no free spare can take stops the plan: a metal-only
change adds no cell. The changed cone is simulated again against the recipe's next state.

    spare_eco.py --netlist build/psel_a1/start/psel_a0/checks/12_eco/psel.v --def START.def \\
        --liberty LIB ... --recipe eco/a1/spare_eco.py --tcl plan.tcl --report plan.txt
"""
import argparse
import gzip
import importlib.util
import random
import re
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1


def fail(message):
    print(f"FAIL spare-eco: {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


# Liberty: the function of every output pin, and which cells hold state
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted:
                continue
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\s*[(:]", body))
            pins = {}
            for part in re.split(r"\n\s*pin\s*\(", body)[1:]:
                pin = re.match(r"\s*\"?(\w+)\"?\s*\)", part).group(1)
                direction = re.search(r"direction\s*:\s*(\w+)", part)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", part)
                pins[pin] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(expression):
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", code)
    code = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", code)
    compiled = compile(code, expression, "eval")
    return lambda v: eval(compiled, {"MASK": MASK}, {"v": v}) & MASK


# Netlist as write_verilog gives it
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    instances, aliases = {}, []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "endmodule", "input", "output", "inout", "wire", "reg"):
            if statement.startswith("endmodule") and statement[len("endmodule"):].strip():
                statement = statement[len("endmodule"):].strip()
            else:
                continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            aliases.append((plain(left), plain(right)))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances[plain(name)] = {"master": master, "pins": {p: n for p, n in pins.items() if n}}
    return instances, aliases


def read_def_places(path):
    places, units = {}, 1000
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[plain(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


class Design:
    def __init__(self, instances, aliases, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, inst in instances.items():
            cell = cells.get(inst["master"])
            for pin, net in inst["pins"].items():
                direction = cell["pins"].get(pin, ("", None))[0] if cell else ""
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right

    def source(self, net):
        while net in self.alias and net not in self.driver:
            net = self.alias[net]
        return net

    def combinational(self, name):
        cell = self.cells.get(self.instances[name]["master"])
        return cell is not None and not cell["sequential"]


def register_name(instance):
    return instance.split("$")[0]


def cone(design, roots):
    """Nets of the fan-in cone of the root nets, with the gates in order of evaluation and the
    boundary nets (register outputs, ports, macro outputs)."""
    order, seen, boundary = [], set(), set()

    def visit(net):
        net = design.source(net)
        if net in seen:
            return
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None or not design.combinational(driver[0]):
            boundary.add(net)
            return
        inst = design.instances[driver[0]]
        for pin, input_net in inst["pins"].items():
            if design.cells[inst["master"]]["pins"].get(pin, ("",))[0] == "input":
                visit(input_net)
        order.append(driver[0])

    sys.setrecursionlimit(100000)
    for root in roots:
        visit(root)
    return order, seen, boundary


def directed_states(directed, rng):
    """Register buses that hold a given value in a random half of the states, so that a decode of
    one value (an address) is true often enough to tell the signals apart."""
    states = {}
    for bus, (width, value) in directed.items():
        held = rng.getrandbits(VECTORS)
        for bit in range(width):
            free = rng.getrandbits(VECTORS)
            states[f"{bus}[{bit}]" if width > 1 else bus] = (free & ~held & MASK) | (held if value >> bit & 1 else 0)
    return states


def boundary_values(design, boundary, states, rng):
    """Random register states and inputs; a register's QN carries the complement of its state."""
    values = {}
    for net in sorted(boundary):
        driver = design.driver.get(net)
        cell = design.cells.get(design.instances[driver[0]]["master"]) if driver else None
        if cell is not None and cell["sequential"]:
            name = register_name(driver[0])
            if name not in states:
                states[name] = rng.getrandbits(VECTORS)
            values[net] = (~states[name] & MASK) if driver[1] == "QN" else states[name]
        else:
            values[net] = rng.getrandbits(VECTORS)
    return values


def simulate(design, order, inputs):
    values = dict(inputs)
    functions = {}
    for name in order:
        inst = design.instances[name]
        cell = design.cells[inst["master"]]
        env = {pin: values[design.source(net)] for pin, net in inst["pins"].items() if cell["pins"].get(pin, ("",))[0] == "input"}
        for pin, net in inst["pins"].items():
            direction, expression = cell["pins"].get(pin, ("", None))
            if direction != "output":
                continue
            if expression is None:
                fail(f"{name} ({inst['master']}) pin {pin} has no function")
            key = (inst["master"], pin)
            if key not in functions:
                functions[key] = compile_function(expression)
            values[net] = functions[key](env)
    return values


def function_of(master):
    """The function of a kit cell by its name (NAND4xp25_ASAP7_75t_L is a NAND4)."""
    match = re.match(r"([A-Z]+[0-9]*?)(x|xp)[0-9]", master)
    return match.group(1) if match else master


def cell_pins(cells, master):
    pins = cells[master]["pins"]
    inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    if len(outputs) != 1:
        fail(f"{master} has {len(outputs)} outputs")
    return inputs, outputs[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the start layout's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the start layout's DEF, for places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--tcl", required=True, help="the plan, as Tcl lists for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    spec = importlib.util.spec_from_file_location("recipe", args.recipe)
    recipe = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(recipe)

    instances, aliases = read_netlist(args.netlist)
    if not instances:
        fail(f"{args.netlist}: no instance read")
    cells = read_liberty(args.liberty, {inst["master"] for inst in instances.values()})
    places = read_def_places(args.def_file)
    design = Design(instances, aliases, cells)
    report = []

    # The changed registers and their next-state cone
    registers = sorted((name for name in instances if re.fullmatch(recipe.REGISTERS, register_name(name))),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if not registers:
        fail(f"no register matches {recipe.REGISTERS}")
    roots = []
    for name in registers:
        net = instances[name]["pins"].get(recipe.DATA_PIN)
        if net is None:
            fail(f"{name} has no net on {recipe.DATA_PIN}")
        roots.append(design.source(net))
    order, nets, boundary = cone(design, roots)
    report.append(f"cone: {len(registers)} registers {recipe.REGISTERS}, {len(order)} gates, {len(boundary)} inputs")

    rng = random.Random(args.seed)
    states = directed_states(getattr(recipe, "DIRECTED", {}), rng)
    inputs = boundary_values(design, boundary, states, rng)
    values = simulate(design, order, inputs)

    def register(name):
        if name not in states:
            states[name] = rng.getrandbits(VECTORS)
        return states[name]

    # The recipe's model of the old next state must match the netlist, or the signals are wrong
    signals = recipe.signals(register, MASK)
    old = [values[root] for root in roots]
    expected_old = recipe.next_state(signals, MASK, saturate=False)
    for bit, (found, wanted) in enumerate(zip(old, expected_old)):
        if found != wanted:
            fail(f"the recipe's old next state differs from the netlist at bit {bit} of {recipe.REGISTERS}")
    report.append(f"model: the recipe's old next state equals the netlist's on {VECTORS} random states")

    # Nets that carry the reference signals
    by_value = {}
    for net in sorted(nets):
        by_value.setdefault(values[net], []).append(net)
    carriers = {}

    def carrier(signal):
        inverted = signal.startswith("~")
        value = signals[signal.lstrip("~")]
        if inverted:
            value = ~value & MASK
        found = by_value.get(value)
        if not found:
            fail(f"no net of the cone carries {signal}")
        return found[0]

    for name in recipe.inputs():
        carriers[name] = carrier(name)
        report.append(f"signal {name} on net {carriers[name]}")

    # Pins of the cone that move to the new signal; each one's gate must feed the changed registers
    # alone
    signal, target_gate = recipe.REWIRE
    signal_nets = {net for net in nets if values[net] == signals[signal]}
    cone_gates = set(order)
    moved = []
    for name in order:
        inst = instances[name]
        for pin, net in inst["pins"].items():
            if cells[inst["master"]]["pins"].get(pin, ("",))[0] == "input" and design.source(net) in signal_nets:
                moved.append((name, pin, design.source(net)))
    if not moved:
        fail(f"no gate of the cone reads {signal}")
    for name, pin, net in moved:
        stack, seen_gates = [name], set()
        while stack:
            gate_name = stack.pop()
            if gate_name in seen_gates:
                continue
            seen_gates.add(gate_name)
            inst = instances[gate_name]
            for out_pin, out_net in inst["pins"].items():
                if cells[inst["master"]]["pins"].get(out_pin, ("",))[0] != "output":
                    continue
                for load, load_pin in design.loads.get(out_net, []):
                    if load in registers and load_pin == recipe.DATA_PIN:
                        continue
                    if load not in cone_gates:
                        fail(f"{name}/{pin} reads {signal}, and its gate also feeds {load}/{load_pin} outside the cone")
                    stack.append(load)

    # Free spares by function, with their places: a spare gate whose output is open
    spares = {}
    for name, inst in instances.items():
        if not name.startswith(args.spare_prefix) or name not in places:
            continue
        cell = cells.get(inst["master"])
        if cell is None or cell["sequential"]:
            continue
        outputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]
        if not outputs or any(inst["pins"].get(pin) for pin in outputs):
            continue
        spares.setdefault(function_of(inst["master"]), []).append(name)
    print("\n".join(report))
    report.append("free spares: " + ", ".join(f"{function} {len(names)}" for function, names in sorted(spares.items())))

    def place_of_net(net):
        driver = design.driver.get(net)
        return places.get(driver[0]) if driver else None

    # Each gate on the nearest free spare of its function, aimed at the middle of what it joins
    planned = {}
    used = set()
    for gate in recipe.GATES:
        name, function = gate["name"], gate["function"]
        points = []
        for source in gate["inputs"]:
            point = places[planned[source]["spare"]] if source in planned else place_of_net(carriers[source])
            if point:
                points.append(point)
        if name == target_gate:
            points.extend(places[load] for load, _, _ in moved if load in places)
        if not points:
            fail(f"gate {name}: no placed input to aim at")
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        free = [spare for spare in spares.get(function, []) if spare not in used]
        if not free:
            fail(f"gate {name} needs a {function}, and no free spare has that function: a metal-only change adds no cell")
        spare = min(free, key=lambda spare: (abs(places[spare][0] - target[0]) + abs(places[spare][1] - target[1]), spare))
        used.add(spare)
        master = instances[spare]["master"]
        pin_names, output = cell_pins(cells, master)
        if len(pin_names) != len(gate["inputs"]):
            fail(f"gate {name}: {master} has {len(pin_names)} inputs, the recipe gives {len(gate['inputs'])}")
        connections = {}
        for pin, source in zip(pin_names, gate["inputs"]):
            connections[pin] = planned[source]["net"] if source in planned else carriers[source]
        net = recipe.NET_PREFIX + name
        connections[output] = net
        planned[name] = {"spare": spare, "master": master, "function": function, "net": net, "target": target,
                         "connections": connections,
                         "distance": abs(places[spare][0] - target[0]) + abs(places[spare][1] - target[1])}
    if target_gate not in planned:
        fail(f"the recipe moves pins to {target_gate}, which it does not build")

    # The changed cone again, from the same register states and inputs
    new_instances = {name: {"master": inst["master"], "pins": dict(inst["pins"])} for name, inst in instances.items()}
    for entry in planned.values():
        new_instances[entry["spare"]] = {"master": entry["master"], "pins": dict(entry["connections"])}
    for name, pin, net in moved:
        new_instances[name]["pins"][pin] = planned[target_gate]["net"]
    changed = Design(new_instances, aliases, cells)
    new_order, _, new_boundary = cone(changed, roots)
    if not new_boundary <= boundary:
        fail(f"the changed cone reads nets that the old one does not: {' '.join(sorted(new_boundary - boundary))}")
    new_values = simulate(changed, new_order, {net: inputs[net] for net in new_boundary})
    expected_new = recipe.next_state(signals, MASK, saturate=True)
    for bit, root in enumerate(roots):
        if new_values[root] != expected_new[bit]:
            fail(f"the changed cone's next state differs from the recipe's at bit {bit}")
    report.append(f"check: the changed cone's next state equals the recipe's on {VECTORS} random states")

    # Tie bits to flip
    tie_moves = []
    for base, value in recipe.TIE_MOVES:
        high, low = f"{base}_hi", f"{base}_lo"
        if high not in instances or low not in instances:
            fail(f"no tie bit {base} (cells {high}, {low})")
        source, target = (low, high) if value else (high, low)
        source_pins = instances[source]["pins"]
        if not source_pins:
            fail(f"tie bit {base} already reads {value}")
        (source_pin, net), = source_pins.items()
        target_pin = [pin for pin, (direction, _) in cells[instances[target]["master"]]["pins"].items() if direction == "output"][0]
        tie_moves.append((source, source_pin, target, target_pin, net))

    # The plan
    with open(args.tcl, "w") as handle:
        handle.write("# Spare ECO plan, written by scripts/spare_eco.py from " + args.recipe + "\n")
        handle.write("set spare_eco_gates {\n")
        for entry in planned.values():
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in entry["connections"].items())
            handle.write(f"    {{{{{entry['spare']}}} {entry['master']} {{{pins}}}}}\n")
        handle.write("}\nset spare_eco_moves {\n")
        for name, pin, net in moved:
            handle.write(f"    {{{{{name}}} {pin} {{{net}}} {{{planned[target_gate]['net']}}}}}\n")
        handle.write("}\nset spare_eco_ties {\n")
        for source, source_pin, target, target_pin, net in tie_moves:
            handle.write(f"    {{{{{source}}} {source_pin} {{{target}}} {target_pin} {{{net}}}}}\n")
        handle.write("}\n")
    for name, entry in planned.items():
        x, y = places[entry["spare"]]
        report.append(f"gate {name} {entry['function']} on {entry['spare']} ({entry['master']}) at ({x:.3f}, {y:.3f}), "
                      f"{entry['distance']:.1f} um from the middle of its logic ({entry['target'][0]:.1f}, {entry['target'][1]:.1f}), "
                      f"output {entry['net']}")
    for name, pin, net in moved:
        report.append(f"moved {name}/{pin} from {net} to {planned[target_gate]['net']}")
    for source, source_pin, target, target_pin, net in tie_moves:
        report.append(f"tie {net} from {source}/{source_pin} to {target}/{target_pin}")
    report.append(f"spares used {len(planned)}, pins moved {len(moved)}, tie bits moved {len(tie_moves)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
