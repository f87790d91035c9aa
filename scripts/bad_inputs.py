#!/usr/bin/env python3
"""Bad inputs for the project's checks, each made from a good file by one small edit."""

import argparse
import re
import sys


def reset_removed(source, output):
    # Token port: the last flag loses its reset, so tok_last is unknown until the first token
    text = open(source).read()
    old = ("    if (rst) begin\n"
           "      main_last <= 1'b0;\n"
           "    end else if (main_free & skid_valid) begin\n")
    new = "    if (main_free & skid_valid) begin\n"
    if text.count(old) != 1:
        sys.exit(f"bad_inputs: the reset of main_last is not found once in {source}")
    open(output, "w").write(text.replace(old, new))
    print(f"bad_inputs: {output}: reset of main_last removed")


def instances(text, cell_pattern):
    return list(re.finditer(r"^\s*(" + cell_pattern + r")\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))


def gate_changed(source, output, port):
    # The gate that drives an output port takes another function with the same size and pins: the
    # opposite two-input function, or a buffer for an inverter
    text = open(source).read()
    swaps = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2", "INV": "BUF"}
    cells = instances(text, r"\w+_ASAP7_75t_[A-Z]+")

    # Back from the port through the port and repair buffers to the first logic gate
    net = port
    for step in range(20):
        driver = None
        for match in cells:
            if re.search(r"\.Y\s*\(\s*" + re.escape(net) + r"\s*\)", match.group(3)):
                driver = match
                break
        if driver is None:
            sys.exit(f"bad_inputs: no cell drives {net} in {source}")
        if not driver.group(1).startswith("BUF"):
            break
        net = re.search(r"\.A\s*\(\s*([^()]*?)\s*\)", driver.group(3)).group(1)
    cell = driver.group(1)
    function = re.match(r"INV(?=x)|[A-Z]+\d", cell)
    if not function or function.group(0) not in swaps:
        sys.exit(f"bad_inputs: {port} is driven by {cell}, which has no swap")
    swapped = swaps[function.group(0)] + cell[function.end():]
    text = text[: driver.start(1)] + swapped + text[driver.end(1):]
    open(output, "w").write(text)
    print(f"bad_inputs: {output}: {driver.group(2)}, the driver of {port}, changed from {cell} to {swapped}")


def chain_cut(source, output, chain_in):
    # Walk one chain from its scan input, through buffers, inverters and delay cells (repair puts
    # them between a flop's output and the next scan input), for a hundred flops, then tie the
    # scan input of the last one low
    text = open(source).read()
    readers = {}
    for match in instances(text, r"\w+_ASAP7_75t_[A-Z]+"):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        for pin, net in pins.items():
            readers.setdefault(net, []).append((match, pin, pins))
    # The next scan input is searched breadth first through buffers, inverters and delay cells, as a
    # flop's output also feeds its logic
    def next_flop(net):
        frontier, seen = [net], {net}
        for depth in range(6):
            for each in frontier:
                for match, pin, pins in readers.get(each, []):
                    if pin == "SI" and match.group(1).startswith("SDF"):
                        return match, pins
            following = []
            for each in frontier:
                for match, pin, pins in readers.get(each, []):
                    if pin == "A" and match.group(1).startswith(("BUF", "INV", "HB")) and pins["Y"] not in seen:
                        seen.add(pins["Y"])
                        following.append(pins["Y"])
            frontier = following
        return None

    net = chain_in
    flops = 0
    target = None
    while flops < 100:
        found = next_flop(net)
        if found is None:
            break
        target = found
        flops += 1
        net = found[1]["QN"]
    if flops < 100:
        sys.exit(f"bad_inputs: the chain from {chain_in} holds only {flops} flops")
    match, pins = target
    body = re.sub(r"\.SI\s*\(\s*" + re.escape(pins["SI"]) + r"\s*\)", ".SI(1'b0)", match.group(3), count=1)
    text = text[: match.start(3)] + body + text[match.end(3):]
    open(output, "w").write(text)
    print(f"bad_inputs: {output}: scan input of {match.group(2)} tied low, chain from {chain_in} cut at flop 100")


def reset_bypassed(source, output, port):
    # The register behind an output port keeps its value through reset: each input of the gate before
    # its D pin that carries the synchronized rst_n is tied to the level it has out of reset
    text = open(source).read()
    cells = instances(text, r"\w+_ASAP7_75t_[A-Z]+")
    pins_of = {}
    driver_of = {}
    for match in cells:
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        pins_of[match.group(2)] = (match, pins)
        for pin in ("Y", "QN"):
            if pin in pins:
                driver_of[pins[pin]] = match.group(2)

    def back(net):
        # First cell behind net that is neither a buffer nor an inverter, and the inversions on the way
        inversions = 0
        for step in range(50):
            if net not in driver_of:
                return None, inversions
            match, pins = pins_of[driver_of[net]]
            # placement's repair also uses clock inverters (CKINVDC) as repeaters
            if not match.group(1).startswith(("BUF", "INV", "HB", "CKINV")):
                return match, inversions
            inversions += match.group(1).startswith(("INV", "CKINV"))
            net = pins["A"]
        return None, inversions

    register, _ = back(port)
    if register is None or not register.group(1).startswith(("SDF", "DFF")):
        sys.exit(f"bad_inputs: {port} is not driven by a register through buffers in {source}")
    gate, _ = back(pins_of[register.group(2)][1]["D"])
    if gate is None:
        sys.exit(f"bad_inputs: no gate drives the D pin of {register.group(2)}")
    gate_pins = pins_of[gate.group(2)][1]
    body = gate.group(3)
    tied = []
    for pin, net in gate_pins.items():
        if pin in ("Y", "QN"):
            continue
        source_cell, inversions = back(net)
        if source_cell is None or "u_rst_sync/stage2_q" not in source_cell.group(2):
            continue
        # The synchronizer's QN is 0 out of reset
        level = inversions % 2
        body = re.sub(r"\." + pin + r"\s*\(\s*" + re.escape(net) + r"\s*\)", f".{pin}(1'b{level})", body, count=1)
        tied.append(f"{pin}={level}")
    if not tied:
        sys.exit(f"bad_inputs: the gate before {register.group(2)} takes no reset")
    text = text[: gate.start(3)] + body + text[gate.end(3):]
    open(output, "w").write(text)
    print(f"bad_inputs: {output}: reset of {register.group(2)}, behind {port}, bypassed at {gate.group(1)} "
          f"{gate.group(2)} ({', '.join(tied)})")


def def_section(text, name):
    match = re.search(r"^" + name + r" \d+ ;\n(.*?)^END " + name + r"\b", text, re.S | re.M)
    if not match:
        sys.exit(f"bad_inputs: no {name} section")
    return match


def strip_register_moved(source, output, port, rows):
    # A register that its port reaches through a gate and then buffers only moves out of the port
    # strip, by an even number of rows so that its orientation still fits the row
    text = open(source).read()
    components = {}
    section = def_section(text, "COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$", section.group(1), re.M):
        components[match.group(1)] = match
    readers = {}
    net_of = {}
    port_net = {}
    for statement in def_section(text, "NETS").group(1).split(";"):
        head = statement.split("\n+", 1)[0].split(" + ", 1)[0]
        name = re.match(r"\s*- (\S+)", head)
        if not name:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst == "PIN":
                port_net[pin] = name.group(1)
                continue
            readers.setdefault(name.group(1), []).append((inst, pin))
            net_of[(inst, pin)] = name.group(1)

    def master(inst):
        return components[inst].group(2) if inst in components else ""

    def forward(net):
        # Pins read behind net through buffers, delay cells and inverters, with the cells passed
        ends = []
        todo = [(net, [])]
        seen = set()
        while todo:
            net, passed = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in readers.get(net, []):
                if pin in ("Y", "Q", "QN", "CON", "SN", "H", "L"):
                    continue
                if pin != "A" or not master(inst).startswith(("BUF", "HB", "INV")):
                    ends.append((inst, pin, passed))
                elif (inst, "Y") in net_of:
                    todo.append((net_of[(inst, "Y")], passed + [inst]))
        return ends

    pins = def_section(text, "PINS").group(1)
    inputs = re.findall(r"^\s*- (\S+) \+ NET \S+\s+\+ DIRECTION INPUT", pins, re.M)
    candidates = [port] if port else [name for name in inputs if re.match(r"(page|tok|hist)_", name)]
    if not candidates:
        sys.exit(f"bad_inputs: no stream input ports in {source}")
    chosen = None
    for name in candidates:
        if name not in port_net:
            sys.exit(f"bad_inputs: no net on port {name} in {source}")
        for gate, _, _ in forward(port_net[name]):
            if master(gate).startswith(("SDF", "DFF")) or (gate, "Y") not in net_of:
                continue
            ends = forward(net_of[(gate, "Y")])
            if len(ends) == 1 and ends[0][1] == "D" and master(ends[0][0]).startswith(("SDF", "DFF")) and ends[0][2]:
                chosen = (name, gate, ends[0][0], ends[0][2])
                break
        if chosen:
            break
    if not chosen:
        sys.exit(f"bad_inputs: no register behind {' or '.join(candidates[:3])} through a gate and buffers in {source}")
    name, gate, register, buffers = chosen

    rows_y = [int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)]
    if len(rows_y) < 2:
        sys.exit(f"bad_inputs: no rows in {source}")
    row_height = sorted(set(rows_y))[1] - sorted(set(rows_y))[0]
    match = components[register]
    y = int(match.group(4))
    moved = y + 2 * (rows // 2) * row_height
    start = section.start(1) + match.start(4)
    end = section.start(1) + match.end(4)
    open(output, "w").write(text[:start] + str(moved) + text[end:])
    print(f"bad_inputs: {output}: moved {register} behind {name}, through {gate} ({master(gate)}) and then "
          f"{', '.join(buffers)}, from y {y / 1000:.3f} to {moved / 1000:.3f} um")


def strip_intruder(source, output):
    # The first NAND2 outside the port strip's group moves into the strip, to row 16 or 17 so that
    # its orientation still fits the row
    text = open(source).read()
    groups = def_section(text, "GROUPS").group(1)
    group = re.search(r"^\s*- port_strip\s(.*?)\+ REGION port_strip", groups, re.S | re.M)
    region = re.search(r"^\s*- port_strip \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)", def_section(text, "REGIONS").group(1), re.M)
    if not group or not region:
        sys.exit(f"bad_inputs: no group or region port_strip in {source}")
    members = set(group.group(1).split())
    bottom, top = int(region.group(1)), int(region.group(2))
    rows_y = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    if len(rows_y) < 2:
        sys.exit(f"bad_inputs: no rows in {source}")
    row_height = rows_y[1] - rows_y[0]
    section = def_section(text, "COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (NAND2\S*) .*?\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$", section.group(1), re.M):
        y = int(match.group(4))
        if match.group(1) in members or y < top:
            continue
        moved = bottom + (y - bottom) % (2 * row_height) + 16 * row_height
        if moved + row_height > top:
            sys.exit(f"bad_inputs: row 16 lies outside the strip of {source}")
        start = section.start(1) + match.start(4)
        end = section.start(1) + match.end(4)
        open(output, "w").write(text[:start] + str(moved) + text[end:])
        print(f"bad_inputs: {output}: moved {match.group(1)} ({match.group(2)}), outside the group port_strip, "
              f"from y {y / 1000:.3f} to {moved / 1000:.3f} um, into the strip")
        return
    sys.exit(f"bad_inputs: no NAND2 outside the port strip in {source}")


def wire_bent(source, output):
    # The first routed signal wire that runs along x ends off its line, so it runs diagonally
    text = open(source).read()
    nets = def_section(text, "NETS")
    match = re.search(r"^\s+\+ ROUTED (M[2-7]) \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)", nets.group(1), re.M)
    if not match:
        sys.exit(f"bad_inputs: no routed wire along x in the NETS of {source}")
    net = re.findall(r"^\s+- (\S+)", nets.group(1)[:match.start()], re.M)[-1]
    start = nets.start(1) + match.start(4)
    end = nets.start(1) + match.end(0)
    bent = f"{match.group(4)} {int(match.group(3)) + 36} )"
    open(output, "w").write(text[:start] + bent + text[end:])
    print(f"bad_inputs: {output}: the first wire of {net} on {match.group(1)} ends 36 units off its line")


def hold_row_mangled(source, output):
    # The worst hold row of the signing run's table loses the decimal point of its slack
    lines = open(source).read().split("\n")
    rows = [index for index, line in enumerate(lines) if line.startswith("slack\tmin\thold\t")]
    if not rows:
        sys.exit(f"bad_inputs: no hold slack rows in {source}")
    worst = min(rows, key=lambda index: float(lines[index].split("\t")[4]))
    fields = lines[worst].split("\t")
    fields[4] = fields[4].replace(".", ",")
    lines[worst] = "\t".join(fields)
    open(output, "w").write("\n".join(lines))
    print(f"bad_inputs: {output}: the hold slack of {fields[5]} reads {fields[4]}")


def patch_context(source, output):
    # The first context line of the patch's first hunk gains a character, as if the frozen file
    # had been edited since the patch was made
    lines = open(source).read().split("\n")
    hunk = next((index for index, line in enumerate(lines) if line.startswith("@@")), None)
    if hunk is None:
        sys.exit(f"bad_inputs: no hunk in {source}")
    context = next((index for index in range(hunk + 1, len(lines)) if lines[index].startswith(" ")), None)
    if context is None:
        sys.exit(f"bad_inputs: no context line in the first hunk of {source}")
    lines[context] = lines[context] + " "
    open(output, "w").write("\n".join(lines))
    print(f"bad_inputs: {output}: context line {context + 1} of {source} ends in a space")


def pin_moved(source, output, port, by):
    # One signal pin of a DEF or LEF moves along its edge by a few tracks (default the first signal pin)
    text = open(source).read()
    if re.search(r"^DIEAREA ", text, re.M):
        die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
        dbu = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not die or not dbu:
            sys.exit(f"bad_inputs: no DIEAREA from 0 0 or no UNITS in {source}")
        width, height, scale = int(die.group(1)), int(die.group(2)), int(dbu.group(1))
        section = def_section(text, "PINS")
        pins = re.finditer(r"^\s*- (\S+) ([^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+) \)[^;]*;", section.group(1), re.M)
        offset = section.start(1)
    else:
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
        if not size:
            sys.exit(f"bad_inputs: neither a DEF nor a LEF with a SIZE: {source}")
        width, height, scale = float(size.group(1)), float(size.group(2)), 1
        pins = re.finditer(r"^\s*PIN (\S+)\n((?:(?!^\s*END ).*\n)*?\s*RECT\s+)(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;",
                           text, re.M)
        offset = 0
    for match in pins:
        if re.search(r"USE (POWER|GROUND)", match.group(2)) or (port and match.group(1) != port):
            continue
        # A DEF pin is placed at its centre, a LEF pin is a rectangle from (3, 4) to (5, 6)
        x, y = float(match.group(3)), float(match.group(4))
        right, top = (float(match.group(5)), float(match.group(6))) if match.lastindex == 6 else (x, y)
        edge = min([(x, "west"), (width - right, "east"), (y, "south"), (height - top, "north")])[1]
        step = by * scale
        groups = ((3, 5) if edge in ("south", "north") else (4, 6))[: match.lastindex // 2 - 1]
        moved = text
        for group in sorted(groups, reverse=True):
            value = float(match.group(group)) + step
            if not 0 <= value <= (width if group in (3, 5) else height):
                sys.exit(f"bad_inputs: {match.group(1)} would leave the {edge} edge of {source}")
            new = str(round(value)) if scale != 1 else f"{value:.3f}".rstrip("0").rstrip(".")
            moved = moved[: offset + match.start(group)] + new + moved[offset + match.end(group):]
        open(output, "w").write(moved)
        axis, old = ("x", x) if edge in ("south", "north") else ("y", y)
        print(f"bad_inputs: {output}: moved pin {match.group(1)} by {by:+.3f} um along the {edge} edge, "
              f"{axis} from {old / scale:.3f} to {(old + step) / scale:.3f} um")
        return
    sys.exit(f"bad_inputs: no signal pin {port or ''} with a placement or a rectangle in {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["reset", "gate", "chain", "unreset", "strip", "intruder", "wire", "hold", "context", "pin"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--chain-in", default="scan_in[3]")
    parser.add_argument("--port", help="output port (default: hist_valid for gate, tok_last for unreset); "
                        "input port for strip (default: the first stream input with such a register); "
                        "signal pin for pin (default: the first signal pin of the file)")
    parser.add_argument("--by", type=float, default=0.48, help="um that pin moves the pin along its edge")
    parser.add_argument("--rows", type=int, default=40, help="rows that strip moves the register north, rounded down to even")
    args = parser.parse_args()
    if args.kind == "reset":
        reset_removed(args.source, args.output)
    elif args.kind == "gate":
        gate_changed(args.source, args.output, args.port or "hist_valid")
    elif args.kind == "unreset":
        reset_bypassed(args.source, args.output, args.port or "tok_last")
    elif args.kind == "strip":
        strip_register_moved(args.source, args.output, args.port, args.rows)
    elif args.kind == "intruder":
        strip_intruder(args.source, args.output)
    elif args.kind == "wire":
        wire_bent(args.source, args.output)
    elif args.kind == "hold":
        hold_row_mangled(args.source, args.output)
    elif args.kind == "context":
        patch_context(args.source, args.output)
    elif args.kind == "pin":
        pin_moved(args.source, args.output, args.port, args.by)
    else:
        chain_cut(args.source, args.output, args.chain_in)


if __name__ == "__main__":
    main()
