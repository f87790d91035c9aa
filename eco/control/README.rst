==================
The CONTROL change
==================

This folder holds the ``CONTROL`` register (psel interface, "Registers",
address 0x07, bit ``FIXED_PASS_A``) as a change to the frozen design,
release 1.3. With the bit set, pass A of every segment from the next
sampling cycle on prices with Deflate's fixed code. The frozen design's
RTL, bench, model and scripts stay as they are in the checkout, so make
still builds release 1.3 from them, and the change is applied by make to a
copy in the build folder. ``doc/eco.rst`` describes how the change is laid
into release 1.3's routed layout.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - the RTL change: ``rtl/psel.v``, ``rtl/psel_regs.v`` and
       ``rtl/psel_seq.v``
   * - ``tests.patch``
     - the reference model, the cases generator, the model's self-test,
       the bench (``tb/psel_tb.sv``: runs ``control`` and
       ``control_resets``, and register reads of ``CONTROL``), the
       netlist four-state bench (``tb/psel_xcheck_netlist_tb.sv``: the
       scan phase) and the bench list of ``design.json``
   * - ``eco.tcl``
     - the registers that the change touches, for the functional ECO stage
   * - ``start.txt``
     - the thread count of the start's build, and the SHA-256 of the
       start's routed DEF (run 12) and of the result's (run 13)

Files that only the change's tests read stand in the checkout, named for
the change: the sampling bench ``tb/psel_control_sampling_tb.sv``, the
expected tokens and histograms ``tests/cases/*_fixed*.hex``, the hand-made
mutants ``tests/mutants/control_*.patch`` and the bad input
``tests/mutants_bad/control_comment.patch``.

The copy
========

``make eco-copy`` copies the design's sources (``design.json``, ``rtl/``,
``tb/``, ``model/``, the cases and their generator, and the model's
self-test) into ``build/eco/control`` and applies both patches with
``patch -p1``. A hunk that needs an offset or fuzz, or does not apply,
stops it (``scripts/eco_copy.py``). It then writes
``build/eco/control.json``, the copy's ``design.json`` with the RTL, bench
and model paths pointing into the copy. Every target of the changed design
reads that file: synthesis, the sign-off configurations
``signoff/psel_eco.toml`` and ``signoff/psel_control.toml``, the project's
checks, the ``CONTROL`` tests and ``make gds FROM_RTL=1``. The copy is
made again whenever a source or a patch changes.

To change the patch, edit the files in the copy and write the patch again
from the checkout's files, for example
``diff -u rtl/psel_seq.v build/eco/control/rtl/psel_seq.v`` with the
``a/`` and ``b/`` prefixes that ``patch -p1`` expects. ``make
eco-copy-bad`` alters one context line of ``rtl.patch``, as an edit of the
frozen RTL would, and the copy must fail on it.

Tests of the change
===================

The bench of the changed design has eight runs, the frozen design's six
and these two:

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - review rows
   * - ``+test=control``
     - ``CONTROL`` from reset: its reset value, writes read back, and
       0xFFFF answered with 0xFFFF and read back as 0x0001, all without an
       error. Then pages with ``FIXED_PASS_A`` set before they load:
       ``random`` (``random_fixed1``), which prints
       ``FIGURE page_cycles_fixed N`` and fails above 17,500 cycles,
       ``text`` (``text_fixed1``) and ``short`` (``short_fixed1``). Then
       ``text`` with the bit written in mid-page. The token sink holds once
       the decoder has passed byte 64 of segment 2, so trace B of segment 2
       is held, segment 3 has sampled the bit and segment 4 has not.
       ``STATUS`` must read segment 2 before and after the write of 1, and
       the page must match ``text_fixed4``. The bit is cleared between
       pages, and a last ``text`` page must be exact without it.
     - E1, E2, E12, E13, E15
   * - ``+test=control_resets``
     - ``rst_n`` alone in trace B of segment 1 of a page with the bit set,
       after which ``CONTROL`` reads 0 at release edge 3 and the next
       ``text`` page must be exact without the bit. A write of 0xFFFF at
       release edge 3 of a second ``rst_n`` pulse sets the bit again.
       ``ring_rst_n`` alone is then held for 4,000 cycles from segment 1 of
       a page with the bit (``text_fixed1``), across the samples of
       segments 3 and 4. That page must come out exact with the bit, and
       ``CONTROL`` reads 1 at release edge 3. A write of 0 at release edge
       3 of a second ``ring_rst_n`` pulse clears it for a last ``text``
       page.
     - E1, E2, E3

The unmapped addresses that the ``ring`` run reads and writes are 0x08,
0x0F, 0x10, 0x46, 0x86 and 0xFF in the changed bench, since 0x07 now
answers. The eight runs together took 6.6 s in Verilator.

The netlist four-state bench ends, in the changed design, with a scan
shift that leaves ``FIXED_PASS_A`` at 1 and the ``rst_n`` synchronizer
released, then both resets, a read of ``CONTROL`` (which must give 0) and
a page. ``make xcheck-netlist-scan-bad`` applies ``ring_rst_n`` alone
after the shift, and the read must fail with 0x00070001.

The sampling bench
------------------

``tb/psel_control_sampling_tb.sv`` reads internal signals of ``dut``,
unlike ``psel_tb``, and never drives or forces them. It finds the sampling
cycle of ``FIXED_PASS_A`` for segment 3 (``u_seq.cost_done`` with
``u_seq.cost_step`` at 5, the end of cost pass B of segment 2) and the
execute cycle of a ring write (``u_regs.execute``, ``access_write`` and
``access_addr``). Every page is ``text``, and trace B of segment 1 is held
by the token sink for 3,000 cycles, until the engine waits with cost pass
B of segment 2 next. A first page with ``CONTROL`` at 0 measures the delay
from the release of ``tok_ready`` to the sampling cycle (1,121 cycles) and
the latency of a write from the ``ring_clk`` edge that samples it to its
execute cycle (8 cycles). Each trial then picks a ring slot and the
release edge, which has one-cycle resolution, so that the write of 1
executes one cycle before, in, or one cycle after the sampling cycle. The
bench checks that both cycles came out as planned, and compares the page
with ``text_fixed3`` (fixed from segment 3) for the write one cycle
before, and with ``text_fixed4`` for the other two. ``CONTROL`` is
written back to 0 between pages. ``make control-sampling`` runs it, and
``make control-sampling-bad`` swaps the expectations of the first two
trials and must see both fail.

Mutants of the change
---------------------

Four mutants of the logic of ``FIXED_PASS_A`` were made by hand, as
patches of the changed ``rtl/psel_seq.v`` in ``tests/mutants``. They are
deliberate test bugs and never design changes. ``make control-mutants``
applies each to a copy of the changed design's ``rtl/`` and runs
``+test=control``, ``+test=control_resets`` and the sampling bench on it,
after the unchanged copy has passed all three. It fails unless every
mutant fails at least one of them, and prints the runs that each one
failed:

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - failed runs
     - first miss
   * - ``control_ignored.patch``
     - ``fixed_load`` never takes ``fixed_pass_a``
     - ``control``, ``control_resets``, sampling (3 of 3 trials)
     - ``text_fixed1`` token 416
   * - ``control_late.patch``
     - the sample is kept and applied at the next sampling cycle, one
       segment late
     - ``control``, ``control_resets``, sampling (3 of 3 trials)
     - ``text_fixed1`` token 416
   * - ``control_pass_b.patch``
     - the fixed code is loaded after the length estimate, so pass B
       prices with it
     - ``control``, ``control_resets``, sampling (3 of 3 trials)
     - ``text_fixed1`` token 341
   * - ``control_early.patch``
     - the sample takes the bit's value of one cycle before, so a write
       one cycle before the sampling cycle is missed
     - sampling (trial -1 alone)
     - trial -1, token 819

The last one shows what the port-level runs can't see: both pass with it.
``short_fixed1`` stands after ``text_fixed1`` in ``+test=control``, so the
first three stop on ``text_fixed1``. With a copy of the bench that ran
``short_fixed1`` first, ``control_ignored`` and ``control_late`` failed at
its token 340 and ``control_pass_b`` at token 120. ``make
control-mutants-bad`` runs the check on a patch that changes a comment of
``rtl/psel_regs.v``, which no run can catch, and must fail naming it.

What is not checked
-------------------

- The cycle in which the engine samples ``FIXED_PASS_A`` can't be seen at
  the ports, so no run of ``psel_tb`` places a write of ``CONTROL`` next to
  it. The sampling bench does.
- A write of ``CONTROL`` while the code lengths are set at a page's start
  or while the length estimate replaces them is not produced on purpose.
- ``random_fixed1`` equals ``random``, because a page of literals leaves
  the parse nothing to choose. That page serves the cycle bound. The bit
  shows in the tokens of ``text`` and of ``short``.
