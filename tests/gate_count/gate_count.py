#!/usr/bin/env python3
"""Clock pulses against accesses at the memory macros' pins in every bench run, on the RTL and a netlist."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MONITOR = os.path.join(HERE, "psel_gate_count.sv")
SCAN_MONITOR = os.path.join(HERE, "psel_gate_scan.sv")

# Macro instances of psel with their model and clock pins
MACROS = [
    ("u_win0_even", "fakeram7_64x256"),
    ("u_win0_odd", "fakeram7_64x256"),
    ("u_win1_even", "fakeram7_64x256"),
    ("u_win1_odd", "fakeram7_64x256"),
    ("u_head", "fakeram_256x64"),
    ("u_cand0", "fakeram_256x128"),
    ("u_cand1", "fakeram_256x128"),
    ("u_choice", "fakeram7_128x64"),
    ("u_seg_hist", "fakeregfile_64x64"),
    ("u_page_hist", "fakeregfile_128x64"),
]
PINS = {
    "fakeram7_64x256": [("clk", "ce_in")],
    "fakeram_256x64": [("clk", "ce_in")],
    "fakeram_256x128": [("clk", "ce_in")],
    "fakeram7_128x64": [("clk", "ce_in")],
    "fakeregfile_64x64": [("rclk", "ren_in"), ("wclk", "wen_in")],
    "fakeregfile_128x64": [("rclk", "ren_in"), ("wclk", "wen_in")],
}

# The trace side of a candidate buffer's gate runs from the trace's state, so that buffer may pulse
# without an access in each cycle in which the trace is active on it and does not issue
CANDIDATE_BUFFER = {"u_cand0": "~{dut}.trace_buffer", "u_cand1": "{dut}.trace_buffer"}
TRACE_IDLE = "{dut}.u_trace.active & ~{dut}.u_trace.issue"

SAMPLING_TOP = "psel_control_sampling_tb"
SCAN_TOP = "psel_gate_scan_tb"

LINE = re.compile(r"^COUNT pin (\S+) (\w+) cycles (\d+) accesses (\d+) pulses (\d+) missed (\d+) extra (\d+) "
                  r"allowance (\d+)( given)? unknown (\d+) late (\d+) digest ([0-9a-f]{8}) (ok|FAIL)$")
FIELDS = ("cycles", "accesses", "pulses", "missed", "extra", "unknown", "late", "digest")

SCAN_LINE = re.compile(r"^SHIFT pin (\S+) (\w+) edges (\d+) pulses (\d+) missed (\d+) doubled (\d+) unknown (\d+) "
                       r"digest ([0-9a-f]{8}) (ok|FAIL)$")
SCAN_BENCH_LINE = re.compile(r"^SHIFT BENCH DONE (\d+) windows (\d+) edges$")
SCAN_FIELDS = ("edges", "pulses", "missed", "doubled", "unknown", "digest")


def bind_file(path, dut, netlist):
    lines = [f"// Written by {os.path.basename(__file__)}: count monitors on the macro models of {dut}"]
    for model, pins in PINS.items():
        for pin, enable in pins:
            instances = [name for name, kind in MACROS if kind == model]
            special = [name for name in instances if name in CANDIDATE_BUFFER and pin == "clk"]
            connection = f".port_clock({dut}.clk), .pin_clock({pin}), .enable({enable})"
            if special and not netlist:
                for name in special:
                    allowed = f"{TRACE_IDLE} & {CANDIDATE_BUFFER[name]}".format(dut=dut)
                    lines.append(f"bind {dut}.{name}.u_macro psel_gate_count #(.PIN(\"{pin}\")) u_count_{pin} "
                                 f"({connection}, .allowed({allowed}));")
            else:
                lines.append(f"bind {model} psel_gate_count #(.PIN(\"{pin}\")) u_count_{pin} "
                             f"({connection}, .allowed(1'b0));")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# In the scan-shift run every gated macro clock pin must pulse once at each clk edge with scan_en high
def scan_bind_file(path, dut):
    lines = [f"// Written by {os.path.basename(__file__)}: scan-shift monitors on the macro models of {dut}"]
    for model, pins in PINS.items():
        for pin, _ in pins:
            lines.append(f"bind {model} psel_gate_scan #(.PIN(\"{pin}\")) u_scan_{pin} "
                         f"(.port_clock({dut}.clk), .pin_clock({pin}), .shift({dut}.scan_en));")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def expected_pins(dut):
    return {(f"{dut}.{name}.u_macro", pin) for name, model in MACROS for pin, _ in PINS[model]}


def run_name(plusargs):
    words = [word.split("=", 1)[1] for word in plusargs.split() if "=" in word]
    return "_".join(words) if words else "default"


def judge(log_path, status, dut, sampling):
    """Problems of one run, and its pin lines keyed by (macro, pin)."""
    problems = []
    pins = {}
    summary = None
    bench_ok = False
    lines = open(log_path, errors="replace").read().splitlines() if os.path.exists(log_path) else []
    for line in lines:
        if line.startswith("COUNT pin "):
            match = LINE.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            key = (match.group(1), match.group(2))
            if key in pins:
                problems.append(f"pin reported twice: {key[0]} {key[1]}")
            values = dict(zip(("cycles", "accesses", "pulses", "missed", "extra", "allowance"),
                              (int(match.group(n)) for n in range(3, 9))))
            values.update(given=bool(match.group(9)), unknown=int(match.group(10)), late=int(match.group(11)),
                          digest=match.group(12), verdict=match.group(13), line=line)
            pins[key] = values
        elif line.startswith("COUNT PASS") or line.startswith("COUNT FAIL"):
            summary = line
        elif line.startswith("COUNT"):
            problems.append(f"unparsed line: {line}")
    if sampling:
        bench_ok = any(line.startswith("SAMPLING PASS") for line in lines)
    else:
        # The monitors report from final blocks, after the bench's own last line
        bench_lines = [line for line in lines if not line.startswith("COUNT ")]
        bench_ok = bool(bench_lines) and bench_lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    if status != 0:
        problems.append(f"the simulator exited {status}")
    if not bench_ok:
        problems.append("the bench did not pass")
    if summary is None:
        problems.append("no COUNT summary line")
    elif summary.startswith("COUNT FAIL"):
        problems.append(summary)
    missing = expected_pins(dut) - set(pins)
    unknown = set(pins) - expected_pins(dut)
    if missing:
        problems.append("no count of " + " ".join(f"{macro}.{pin}" for macro, pin in sorted(missing)))
    if unknown:
        problems.append("count of an unknown pin " + " ".join(f"{macro}.{pin}" for macro, pin in sorted(unknown)))
    for key, values in sorted(pins.items()):
        if values["verdict"] != "ok":
            problems.append(values["line"])
        if values["cycles"] == 0:
            problems.append(f"{key[0]}.{key[1]} counted no cycle")
    if pins and summary and summary.startswith("COUNT PASS") and any(v["verdict"] != "ok" for v in pins.values()):
        problems.append("the summary passed a failing pin")
    return problems, pins


def judge_scan(log_path, status, dut):
    """Problems of the scan-shift run, and its pin lines keyed by (macro, pin)."""
    problems = []
    pins = {}
    summary = None
    bench_edges = None
    lines = open(log_path, errors="replace").read().splitlines() if os.path.exists(log_path) else []
    for line in lines:
        if line.startswith("SHIFT pin "):
            match = SCAN_LINE.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            key = (match.group(1), match.group(2))
            if key in pins:
                problems.append(f"pin reported twice: {key[0]} {key[1]}")
            values = dict(zip(("edges", "pulses", "missed", "doubled", "unknown"),
                              (int(match.group(n)) for n in range(3, 8))))
            values.update(digest=match.group(8), verdict=match.group(9), line=line)
            pins[key] = values
        elif line.startswith("SHIFT PASS") or line.startswith("SHIFT FAIL"):
            summary = line
        elif line.startswith("SHIFT BENCH DONE"):
            match = SCAN_BENCH_LINE.match(line)
            if not match or bench_edges is not None:
                problems.append(f"unparsed or doubled bench line: {line}")
            else:
                bench_edges = int(match.group(2))
        elif line.startswith("SHIFT") or line.startswith("COUNT"):
            problems.append(f"unparsed line: {line}")
    if status != 0:
        problems.append(f"the simulator exited {status}")
    if bench_edges is None:
        problems.append("the scan-shift bench did not finish")
    elif bench_edges == 0:
        problems.append("the scan-shift bench held scan_en high at no edge")
    if summary is None:
        problems.append("no SHIFT summary line")
    elif summary.startswith("SHIFT FAIL"):
        problems.append(summary)
    missing = expected_pins(dut) - set(pins)
    unknown = set(pins) - expected_pins(dut)
    if missing:
        problems.append("no scan-shift count of " + " ".join(f"{macro}.{pin}" for macro, pin in sorted(missing)))
    if unknown:
        problems.append("scan-shift count of an unknown pin " + " ".join(f"{macro}.{pin}" for macro, pin in sorted(unknown)))
    for (macro, pin), values in sorted(pins.items()):
        edges = values["edges"]
        if values["missed"]:
            problems.append(f"scan shift: {macro} {pin} missed {values['missed']} of {edges} shift edges")
        if values["doubled"]:
            problems.append(f"scan shift: {macro} {pin} pulsed more than once at {values['doubled']} of {edges} shift edges")
        if values["unknown"]:
            problems.append(f"scan shift: {macro} {pin} unknown at {values['unknown']} of {edges} shift edges")
        if bench_edges is not None and edges != bench_edges:
            problems.append(f"scan shift: {macro} {pin} saw {edges} shift edges against the bench's {bench_edges}")
        if values["verdict"] != "ok" and not (values["missed"] or values["doubled"] or values["unknown"]):
            problems.append(values["line"])
        if values["verdict"] == "ok" and (values["missed"] or values["doubled"] or values["unknown"] or edges == 0):
            problems.append(f"the monitor passed a failing pin: {values['line']}")
    return problems, pins


def simulate(command, top, files, plusargs, log_path):
    argv = shlex.split(command) + [top] + files + shlex.split(plusargs)
    with open(log_path + ".cmd", "w") as handle:
        handle.write(shlex.join(argv) + "\n")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(argv, stdout=log, stderr=subprocess.STDOUT, timeout=600)
            return result.returncode
        except subprocess.TimeoutExpired:
            log.write("\ngate_count: the run timed out after 600 s\n")
            return 124
        except OSError as error:
            log.write(f"\ngate_count: the simulator did not start: {error}\n")
            return 127


def normalize_netlist(source, target):
    # The kit models RVT cells alone, and the flavours differ only in speed
    text = open(source).read()
    with open(target, "w") as handle:
        handle.write(re.sub(r"(_ASAP7_75t_)(L|SL)\b", r"\1R", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design JSON: bench file and runs")
    parser.add_argument("--rtl", help="RTL files, in place of the design JSON's")
    parser.add_argument("--models", required=True, help="macro models")
    parser.add_argument("--clock-gate-model", required=True, help="the kit's model of the clock gate cell")
    parser.add_argument("--cell-models", default="", help="the kit's cell models, for a netlist")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs; the top follows it")
    parser.add_argument("--netlist-simulator", help="the same for a netlist")
    parser.add_argument("--netlist", help="netlist to count after the RTL")
    parser.add_argument("--sampling-bench", help="the CONTROL sampling bench, run on the RTL alone")
    parser.add_argument("--scan-bench", help="the scan-shift bench, run on the RTL and the netlist")
    parser.add_argument("--period", default="1.25", help="clk period of every run (ns)")
    parser.add_argument("--out", required=True, help="folder of the logs")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--label", default="gate-count")
    args = parser.parse_args()

    label = args.label
    try:
        design = json.load(open(args.design))
        bench = design["bench"]
        runs = list(bench["plusargs"])
        bench_top = bench["top"]
        bench_files = list(bench["files"])
        rtl = args.rtl.split() if args.rtl else list(design["files"])
    except (OSError, ValueError, KeyError) as error:
        print(f"{label}: FAIL cannot read the bench runs from {args.design}: {error}")
        return 1
    models = args.models.split()
    for path in rtl + models + bench_files + [args.clock_gate_model, MONITOR] + (
            [args.sampling_bench] if args.sampling_bench else []) + ([args.netlist] if args.netlist else []) + (
            [args.scan_bench, SCAN_MONITOR] if args.scan_bench else []):
        if not os.path.isfile(path):
            print(f"{label}: FAIL no file {path}")
            return 1
    if not runs:
        print(f"{label}: FAIL {args.design} lists no bench run")
        return 1
    if args.netlist and not (args.netlist_simulator and args.cell_models.split()):
        print(f"{label}: FAIL a netlist run needs the netlist simulator command and the kit's cell models")
        return 1

    # Jobs: every bench run on the RTL, the sampling bench, the scan-shift bench, then the bench runs and the
    # scan-shift bench on the netlist
    os.makedirs(args.out, exist_ok=True)
    period = f"+period_ns={args.period}"
    jobs = []
    rtl_dut = f"{bench_top}.dut"
    rtl_bind = os.path.join(args.out, "bind_rtl.sv")
    bind_file(rtl_bind, rtl_dut, netlist=False)
    for plusargs in runs:
        jobs.append(("rtl", run_name(plusargs), bench_top, rtl_dut, False,
                     rtl + models + [args.clock_gate_model] + bench_files + [MONITOR, rtl_bind], f"{plusargs} {period}"))
    if args.sampling_bench:
        sampling_dut = f"{SAMPLING_TOP}.dut"
        sampling_bind = os.path.join(args.out, "bind_sampling.sv")
        bind_file(sampling_bind, sampling_dut, netlist=False)
        jobs.append(("rtl", "sampling", SAMPLING_TOP, sampling_dut, True,
                     rtl + models + [args.clock_gate_model, args.sampling_bench, MONITOR, sampling_bind], period))
    scan_dut = f"{SCAN_TOP}.dut"
    if args.scan_bench:
        scan_bind = os.path.join(args.out, "bind_scan.sv")
        scan_bind_file(scan_bind, scan_dut)
        jobs.append(("rtl", "scan", SCAN_TOP, scan_dut, "scan",
                     rtl + models + [args.clock_gate_model, args.scan_bench, SCAN_MONITOR, scan_bind], period))

    results = {}

    def execute(job, command, extra_plusargs=""):
        mode, name, top, dut, sampling, files, plusargs = job
        os.makedirs(os.path.join(args.out, mode), exist_ok=True)
        log_path = os.path.join(args.out, mode, f"{name}.log")
        status = simulate(command, top, files, f"{plusargs} {extra_plusargs}".strip(), log_path)
        if sampling == "scan":
            return job, judge_scan(log_path, status, dut)
        return job, judge(log_path, status, dut, sampling)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for job, (problems, pins) in pool.map(lambda job: execute(job, args.simulator), jobs):
            results[(job[0], job[1])] = (problems, pins)

    # Netlist: each run with the RTL run's allowances, and counts that must equal the RTL's
    netlist_jobs = []
    if args.netlist:
        netlist_copy = os.path.join(args.out, "netlist_rvt.v")
        normalize_netlist(args.netlist, netlist_copy)
        netlist_bind = os.path.join(args.out, "bind_netlist.sv")
        bind_file(netlist_bind, rtl_dut, netlist=True)
        for plusargs in runs:
            name = run_name(plusargs)
            problems, pins = results[("rtl", name)]
            if not pins:
                results[("netlist", name)] = ([f"no RTL counts to carry over (RTL run {name} reported none)"], {})
                continue
            allowances = " ".join(f"+gate_count_allowance.{macro}.{pin}={values['allowance']}"
                                  for (macro, pin), values in sorted(pins.items()))
            netlist_jobs.append((("netlist", name, bench_top, rtl_dut, False,
                                  [netlist_copy] + args.cell_models.split() + models + bench_files + [MONITOR, netlist_bind],
                                  f"{plusargs} {period}"), allowances))
        if args.scan_bench:
            netlist_jobs.append((("netlist", "scan", SCAN_TOP, scan_dut, "scan",
                                  [netlist_copy] + args.cell_models.split() + models
                                  + [args.scan_bench, SCAN_MONITOR, scan_bind], period), ""))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for job, (problems, pins) in pool.map(lambda item: execute(item[0], args.netlist_simulator, item[1]),
                                                  netlist_jobs):
                rtl_pins = results[("rtl", job[1])][1]
                fields = SCAN_FIELDS if job[1] == "scan" else FIELDS
                if job[1] == "scan" and not rtl_pins:
                    problems.append("no RTL scan-shift counts to compare (RTL run scan reported none)")
                for key in sorted(set(pins) & set(rtl_pins)):
                    differ = [field for field in fields if pins[key][field] != rtl_pins[key][field]]
                    if differ:
                        problems.append(f"{key[0]}.{key[1]} differs from the RTL run in " + ", ".join(
                            f"{field} {pins[key][field]} against {rtl_pins[key][field]}" for field in differ))
                results[(job[0], job[1])] = (problems, pins)

    # Report
    failed = []
    for (mode, name), (problems, pins) in results.items():
        if problems:
            failed.append(f"{mode} {name}")
            print(f"{label}: {mode} {name}: FAIL")
            for problem in problems[:20]:
                print(f"{label}:   {problem}")
            if len(problems) > 20:
                print(f"{label}:   and {len(problems) - 20} more")
        elif name == "scan":
            edges = max(values["edges"] for values in pins.values())
            print(f"{label}: {mode} {name}: PASS {len(pins)} pins, each pulsed once at every one of {edges} shift edges")
        else:
            extra = sum(values["extra"] for values in pins.values())
            cycles = max(values["cycles"] for values in pins.values())
            print(f"{label}: {mode} {name}: PASS {len(pins)} pins, {cycles} cycles, {extra} pulses without an access")
    with open(os.path.join(args.out, "counts.tsv"), "w") as table:
        table.write("mode\trun\tmacro\tpin\tcycles\taccesses\tpulses\tmissed\textra\tallowance\tunknown\tlate\tdigest\tverdict\n")
        for (mode, name), (problems, pins) in results.items():
            if name == "scan":
                continue
            for (macro, pin), values in sorted(pins.items()):
                table.write("\t".join([mode, name, macro, pin] + [str(values[field]) for field in
                                      ("cycles", "accesses", "pulses", "missed", "extra", "allowance", "unknown",
                                       "late", "digest", "verdict")]) + "\n")
    # The scan-shift run has columns of its own, so it keeps out of counts.tsv, which the power prediction reads
    if args.scan_bench:
        with open(os.path.join(args.out, "shift.tsv"), "w") as table:
            table.write("mode\trun\tmacro\tpin\tedges\tpulses\tmissed\tdoubled\tunknown\tdigest\tverdict\n")
            for (mode, name), (problems, pins) in results.items():
                if name != "scan":
                    continue
                for (macro, pin), values in sorted(pins.items()):
                    table.write("\t".join([mode, name, macro, pin] + [str(values[field]) for field in
                                          SCAN_FIELDS + ("verdict",)]) + "\n")
    total = len(results)
    if failed:
        print(f"{label}: FAIL {len(failed)} of {total} runs: {', '.join(failed)}")
        return 1
    print(f"{label}: PASS {total} of {total} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
