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
       start's routed DEF (run 12) and of the result's (release 1.4)

Files that only the change's tests read stand in the checkout, named for
the change: the sampling bench ``tb/psel_control_sampling_tb.sv``, the
expected tokens and histograms ``tests/cases/*_fixed*.hex``, the hand-made
mutants ``tests/mutants/control_*.patch`` and the bad input
``tests/mutants_bad/control_comment.patch``.

The copy
========

``make eco-copy`` copies the design's sources (``design.json``, ``rtl/``,
``tb/``, ``model/``, the cases and their generator, and the model's
self-test) into ``build/psel/eco/control`` and applies both patches with
``patch -p1``. A hunk that needs an offset or fuzz, or does not apply,
stops it (``scripts/eco_copy.py``). It then writes
``build/psel/eco/control.json``, the copy's ``design.json`` with the RTL, bench
and model paths pointing into the copy. Every target of the changed design
reads that file: synthesis, the sign-off configurations
``signoff/psel_eco.toml`` and ``signoff/psel_control.toml``, the project's
checks, the ``CONTROL`` tests and ``make gds FROM_RTL=1``. The copy is
made again whenever a source or a patch changes.

To change the patch, edit the files in the copy and write the patch again
from the checkout's files, for example
``diff -u rtl/psel_seq.v build/psel/eco/control/rtl/psel_seq.v`` with the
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
cycles of ``FIXED_PASS_A`` (``u_seq.cost_done`` with an odd
``u_seq.cost_step``, the end of a cost pass B) and the execute cycle of a
ring write (``u_regs.execute``, ``access_write`` and ``access_addr``).
The bench holds the engine at a known point with its stream handshakes, so
that the delay from the release to a sampling cycle is fixed: the page's
last beat until the engine is idle, for the sample of segment 1, and
trace B of segment ``s-2`` for the samples of segment 3 and of the end of
segment 7. A first page with ``CONTROL`` at 0 measures these delays
(2,581, 1,121 and 1,047 cycles) and the latency of a write from the
``ring_clk`` edge that samples it to its execute cycle (8 cycles). Each
trial then picks a ring slot and the release edge, which has one-cycle
resolution, and the bench checks that both cycles came out as planned.
Every page is ``text``, and every page that a trial touches is compared
with the model's tokens and histogram:

.. list-table::
   :header-rows: 1

   * - trials
     - write of 1 executed
     - expected
   * - -1, 0, +1 at segment 3
     - one cycle before, in and one cycle after the sampling cycle of
       segment 3
     - ``text_fixed3``, then ``text_fixed4`` twice
   * - -1, 0, +1 at segment 1
     - around the first sampling cycle of the page
     - ``text_fixed1``, then ``text_fixed2`` twice
   * - -1, 0, +1 at the end of segment 7
     - around the sample that serves no segment
     - the page unchanged (``text``), and the next page ``text_fixed1``
       in full
   * - idle
     - with no page in the engine
     - the next page ``text_fixed1``
   * - ring reset A, B, C
     - ``ring_rst_n`` alone, low for 25 ns with both clocks running,
       placed from the measured edges around the ``ring_clk`` edge that
       took the write (A before the first ``clk`` edge after it, B just
       after that edge, C 1.0 ns after the first ring edge after the
       write executed, with the response still held). At 1.25 ns they
       fall 0.3, 1.0 and 6.0 ns after the taking edge
     - no response and no word forwarded in the reset, ``SCRATCH`` kept,
       and the write, done or not, applying from the next sampling cycle:
       seen not done at A (``text``) and done at B and C (``text_fixed3``)
   * - ring reset A, B, C of ``PAGES``
     - the same placements for a write of ``PAGES``, with the page's last
       histogram beat held so that the engine counts 5 cycles after the
       planned execute cycle
     - ``PAGES`` equal to the old value plus one (not done) or to the
       written value plus one (done once): seen not done at A, done at B
       and C

The bench takes the ``clk`` period as ``+period_ns`` (1.25 ns by default,
as ``psel_tb``), with ``ring_clk`` at 5 ns. It measures the edges of both
clocks as it runs and plans every ring slot and ring reset from them, so
it assumes no ratio between the clocks. The outcome expected at each ring
reset follows from the edges seen (done if a ``clk`` edge came between
the taking edge and the fall) and is checked, not only printed. At
1.0666 ns, the clock of the speed grade psel_937, the placements of the
caught ``PAGES`` write are A 0.158, B 0.726 and C 6.0 ns after the taking
edge, one slot later for B so that A has room on both sides.
``make control-sampling SAMPLING_PERIOD=1.0666`` runs it there.

At every ``clk`` edge the bench also checks that ``CONTROL`` changes only
at the edge that ends the execute cycle of a write to it. The 16 trials
take about 3 s in the simulator. ``make control-sampling`` runs the bench,
and ``make control-sampling-bad`` runs it with each bad input at 1.25 and
at 1.0666 ns, and each run must fail on its trial: ``+swap`` swaps the expectations of the
first two trials, and ``+bad_next_page`` expects the page after trial 0 at
the end of segment 7 without the bit.

Placements A and B lie on either side of the first ``clk`` edge after the
ring edge that took the write (0.7 ns apart at 1.25 ns). In this zero-delay RTL
simulation that edge decides the outcome; in silicon the synchronizers
decide it, which the specification allows.

Mutants of the change
---------------------

Twelve mutants of the changed RTL were made by hand, as patches in
``tests/mutants``. They are deliberate test bugs and never design changes.
``make control-mutants`` applies each to a copy of the changed design's
``rtl/`` and runs ``+test=control``, ``+test=control_resets`` and the
sampling bench on it, after the unchanged copy has passed all three. It
fails unless every mutant fails at least one of them, and prints the runs
that each one failed:

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - failed runs
   * - ``control_ignored.patch``
     - ``fixed_load`` never takes ``fixed_pass_a``
     - ``control``, ``control_resets``, sampling
   * - ``control_late.patch``
     - the sample is kept and applied at the next sampling cycle, one
       segment late
     - ``control``, ``control_resets``, sampling
   * - ``control_pass_b.patch``
     - the fixed code is loaded after the length estimate, so pass B
       prices with it
     - ``control``, ``control_resets``, sampling
   * - ``control_early.patch``
     - the sample takes the bit's value of one cycle before, so a write
       one cycle before the sampling cycle is missed
     - sampling
   * - ``control_first_sample_skipped.patch``
     - no sample at the end of cost pass B of segment 0
     - ``control``, ``control_resets``, sampling
   * - ``control_seg0_takes_sample.patch``
     - the reload at a page's end only if the sample at the end of
       segment 7 was 1
     - sampling
   * - ``control_stale_page_sample.patch``
     - segment 1 takes the previous page's sample from the end of segment 7
     - ``control``, ``control_resets``, sampling
   * - ``control_page_end_clears.patch``
     - ``CONTROL`` cleared at each page's end
     - ``control``, sampling
   * - ``control_ring_reset_clears_control.patch``
     - ``ring_rst_n`` clears ``CONTROL``
     - ``control_resets``, sampling
   * - ``control_ring_reset_clears_scratch.patch``
     - ``ring_rst_n`` clears ``SCRATCH``
     - sampling
   * - ``control_caught_answered.patch``
     - the ring node's output register is not cleared when a response is
       due as ``ring_rst_n`` falls, so a caught request is answered
     - ``control``, ``control_resets``, sampling
   * - ``control_bridge_not_reset.patch``
     - the ``clk`` half of the register bridge is not reset by
       ``ring_rst_n``, so a caught write executes a second time when the
       ring half drops its toggle
     - sampling (``PAGES`` trials A, B and C read 0x1000, 0x2000 and
       0x3000, the written value without the page counted between the
       two executions)

The port-level runs pass with five of them, which only the sampling bench
catches. ``make control-mutants-bad`` runs the check on a patch that
changes a comment of ``rtl/psel_regs.v``, which no run can catch, and must
fail naming it.

One more mutant was tried and is not in the list, because the
specification allows what it does: the write of ``CONTROL`` dropped on
``clk`` while ``ring_rst_n`` is in effect. It turns placement B's outcome
into "not done", which a caught write may be.

Mutant survivors
----------------

The sign-off's mutant check on the changed design caught 27 of 30 and 17
of 20 in its default draw (CI, run 14), and 28 of 30 and 18 of 20 in a
draw with ``--seed 2`` (after run 13). The frozen design's notes on its
survivors are in ``tb/README.rst``, Mutant survivors, whose arguments stood
unproved. ``tests/proofs`` holds a formal proof for each survivor whose
argument is about values that never occur or loads that are never used:
a miter of the module as written against the mutated one, from reset,
run by ``sby`` (``make mutant-proofs``). Both copies start from the same
arbitrary state, macro read data that both copies share are free inputs,
and the miter asserts that both copies drive every macro pin alike. Each
assumption on a module's inputs is an SVA ``assume`` in the miter with
the RTL lines that justify it. A proof that ends undecided or times out
(600 s) fails the target, so that survivor stays open.

.. list-table::
   :header-rows: 1

   * - survivor (draw)
     - argument
     - proof
   * - ``psel_cost.v`` line 288, reset of ``arrival_valid`` held (default)
     - the flag is written before its first use in every pass
     - proved by k-induction (depth 4), with a reset of at least two
       cycles, which the 20 ns minimum of the interface gives; with one
       cycle the copies' registers differ
   * - ``psel_trace.v`` line 227, pass A's counts also counting in pass B
       (seed 2)
     - the counts are read before pass B and cleared before they are read
       again
     - proved by k-induction (depth 6) with ``psel_seq`` and
       ``psel_lengths`` in the model, assuming that ``hist_done`` rises
       only during the read-out, which is read from ``psel_histout.v`` and
       not proved
   * - ``psel_cost.v`` line 355, ``cost_latest`` bit 13 stuck at 0 (default)
     - a cost never passes 7,680
     - open: PDR timed out
   * - ``psel_regs.v`` line 67, request registers loaded every cycle
       (default)
     - the ring half holds the request stable while it is pending
     - open: PDR on a two-clock model of both bridge halves timed out
   * - ``psel_rf_64x64.v`` line 12, write data bit 11 inverted (default)
     - a segment count never passes 512
     - open: the base case passed, PDR and k-induction timed out
   * - ``psel_rf_64x64.v`` line 12, write clock inverted (seed 2)
     - the trace forwards a word that is written and read at one edge
     - open: only a bounded check of three cycles from reset passed
   * - ``psel_search.v`` line 244, ``rotate0_q`` loaded outside a search
       (seed 2)
     - the only value that differs is compared before the first record
     - open: the two 512-bit datapaths were too large for PDR and
       k-induction

Two more survivors of the default draw, an always-enabled window read and
an extra ``u_win1`` read enable, add memory reads whose data nothing uses,
and were not tried. The fourth survivor of the seed-2 draw, ``cost_latest``
starting a pass at 8,192, fails the RTL's assertion that a cost stays at or
below 7,680, which the draw does not see. ``make mutant-proofs`` took 30 min 6 s on
the proofs as committed (commit 86f6eb4), with these results. No survivor
was shown to change an output, so none has a new test. ``make mutant-proofs-bad`` runs a mutant
that does change an output (``cand_addr`` bit 0 stuck at 0), which must
end with a counterexample, and it does at step 3. CI runs the two proved
proofs and the bad input.

What is not checked
-------------------

- The cycle in which the engine samples ``FIXED_PASS_A`` can't be seen at
  the ports, so no run of ``psel_tb`` places a write of ``CONTROL`` next to
  it. The sampling bench does.
- A ``ring_rst_n`` that falls between the ring edge that samples a request
  and the one that takes it, and response words forwarded during the
  reset, are not produced. The double execution of a caught write is shown
  on ``PAGES`` alone, not on ``FRAME_ERRORS``.
- The sampling bench ties itself to internal names of ``u_seq``,
  ``u_regs`` and ``u_ring``, so a change of those names needs a change of
  the bench.
- A write of ``CONTROL`` while the code lengths are set at a page's start
  or while the length estimate replaces them is not produced on purpose.
- ``random_fixed1`` equals ``random``, because a page of literals leaves
  the parse nothing to choose. That page serves the cycle bound. The bit
  shows in the tokens of ``text`` and of ``short``.
