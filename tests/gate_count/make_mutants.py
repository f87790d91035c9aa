#!/usr/bin/env python3
"""Writes the clock count's mutants, bad inputs and equivalent mutant as patches against psel_lp's copy."""

import argparse
import difflib
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
MUTANT_DIR = os.path.join(ROOT, "tests", "mutants")

# Each macro clock gate: file, the enable as the copy connects it, and its name
WINDOWS = ["win0_even", "win0_odd", "win1_even", "win1_odd"]
GATES = [(name, "rtl/psel.v", f"    .clock_enable ({name}_request),", f"{name}_request", "u_" + name)
         for name in WINDOWS]
GATES += [
    ("head", "rtl/psel.v", "    .clock_enable (head_ce),", "head_ce", "u_head"),
    ("cand0", "rtl/psel.v", "    .clock_enable (cand0_write | cand0_cost_read | cand0_trace_run),",
     "cand0_write | cand0_cost_read | cand0_trace_run", "u_cand0"),
    ("cand1", "rtl/psel.v", "    .clock_enable (cand1_write | cand1_cost_read | cand1_trace_run),",
     "cand1_write | cand1_cost_read | cand1_trace_run", "u_cand1"),
    ("choice", "rtl/psel.v", "    .clock_enable (cost_choice_we | trace_choice_ce),",
     "cost_choice_we | trace_choice_ce", "u_choice"),
    ("seg_hist_read", "rtl/psel_rf_64x64.v", "    .enable      (rd_en),", "rd_en", "u_seg_hist read"),
    ("seg_hist_write", "rtl/psel_rf_64x64.v", "    .enable      (wr_en),", "wr_en", "u_seg_hist write"),
    ("page_hist_read", "rtl/psel_rf_128x64.v", "    .enable      (rd_en),", "rd_en", "u_page_hist read"),
    ("page_hist_write", "rtl/psel_rf_128x64.v", "    .enable      (wr_en),", "wr_en", "u_page_hist write"),
]


def mutants():
    for name, path, line, enable, macro in GATES:
        for kind, value, words in (("stuck1", "1'b1", "stuck at 1"), ("stuck0", "1'b0", "stuck at 0"),
                                   ("inverted", f"~({enable})" if " " in enable else f"~{enable}", "inverted")):
            yield (f"lowpower_{name}_{kind}", f"Mutant of psel_lp: the enable of the clock gate of {macro} {words}",
                   path, [(line, line.replace(f"({enable})", f"({value})"))])

    # The test enable stuck at 0, which only a run with scan_en high can see. A RAM gate takes it
    # from its instance in psel.v, a register file's two gates from their wrapper.
    for name, path, line, enable, macro in GATES:
        if path == "rtl/psel.v":
            old = f"{line}\n    .test_enable  (scan_en),"
            new = f"{line}\n    .test_enable  (1'b0),"
        else:
            old = f"{line}\n    .test_enable (test_enable),"
            new = f"{line}\n    .test_enable (1'b0),"
        yield (f"lowpower_{name}_test_stuck0", f"Mutant of psel_lp: the test enable of the clock gate of {macro} stuck at 0",
               path, [(old, new)])

    # The trace term of a candidate gate widened: any buffer, or the buffer bit alone
    for buffer, term in (("cand0", "trace_active & ~trace_buffer"), ("cand1", "trace_active & trace_buffer")):
        line = f"  wire         {buffer}_trace_run = {term};"
        yield (f"lowpower_{buffer}_trace_any_buffer", f"Mutant of psel_lp: the trace term of u_{buffer}'s gate without its buffer bit",
               "rtl/psel.v", [(line, f"  wire         {buffer}_trace_run = trace_active;")])
        yield (f"lowpower_{buffer}_trace_stopped", f"Mutant of psel_lp: the trace term of u_{buffer}'s gate without trace_active",
               "rtl/psel.v", [(line, f"  wire         {buffer}_trace_run = {term.split(' & ')[1]};")])


def others():
    yield ("delayed_enable", os.path.join(HERE, "delayed_enable.patch"),
           "Bad input of the clock count on psel_lp: the clock gate of u_head enabled by its request registered, a cycle late",
           "rtl/psel_ram_256x64.v",
           [("  wire macro_clk;\n", "  wire macro_clk;\n  reg  enable_late;\n\n"
                                   "  always @(posedge clk) enable_late <= clock_enable;\n"),
            ("    .enable      (clock_enable),", "    .enable      (enable_late),")])
    yield ("late_test_enable", os.path.join(HERE, "late_test_enable.patch"),
           "Bad input of the scan-shift run on psel_lp: the clock gate of u_choice takes its test enable registered, a cycle late",
           "rtl/psel_ram_128x64.v",
           [("  wire macro_clk;\n", "  wire macro_clk;\n  reg  test_enable_late;\n\n"
                                   "  always @(posedge clk) test_enable_late <= test_enable;\n"),
            ("    .test_enable (test_enable),", "    .test_enable (test_enable_late),")])
    yield ("equivalent_mutant", os.path.join(HERE, "equivalent_mutant.patch"),
           "Equivalent mutant of psel_lp: a comment of u_head's wrapper changed, which no run can see",
           "rtl/psel_ram_256x64.v", [("  // Macro clock gate. The macro keeps ce", "  // Clock gate of the macro. It keeps ce")])


# Each edit must match the copy's text once, so a moved line stops the script
def write(target, title, copy, path, edits):
    source = os.path.join(copy, path)
    text = open(source).read()
    changed = text
    for old, new in edits:
        if changed.count(old) != 1:
            sys.exit(f"make_mutants: {old.strip()!r} is not found once in {source}")
        changed = changed.replace(old, new)
    diff = difflib.unified_diff(text.splitlines(keepends=True), changed.splitlines(keepends=True),
                                f"a/{path}", f"b/{path}")
    with open(target, "w") as handle:
        handle.write(f"{title} (written by tests/gate_count/make_mutants.py)\n\n")
        handle.writelines(diff)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="psel_lp's copy")
    args = parser.parse_args()

    count = 0
    for name, title, path, edits in mutants():
        write(os.path.join(MUTANT_DIR, name + ".patch"), title, args.copy, path, edits)
        count += 1
    for name, target, title, path, edits in others():
        write(target, title, args.copy, path, edits)
    print(f"make_mutants: {count} mutants in {os.path.relpath(MUTANT_DIR, ROOT)}, the bad inputs and the equivalent mutant")


if __name__ == "__main__":
    main()
