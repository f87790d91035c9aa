==============================
The low-power revision psel_lp
==============================

psel_lp is release 1.4's function (the frozen ``rtl/`` with the CONTROL
change) at the same 800 MHz, with the clocks of the memories stopped in
the cycles without an access and the clocks of the register banks that
hold their value stopped while they hold. The ports, the tokens, the
histograms, the register reads and the cycles are those of release 1.4
(``bench_page_cycles`` 14,979, and the same with ``FIXED_PASS_A``).
The plan is in ``doc/plan.rst``, section Power recovery psel_lp, and its
review in ``doc/design_review.rst``, section Review of the low-power
revision psel_lp (rows L1 to L4).

The change is ``rtl.patch`` in this folder. It is applied to the copy
after ``eco/control/rtl.patch`` and ``eco/control/tests.patch``, with
``patch -p1 --fuzz=0``, and it touches existing files of ``rtl/`` only,
so the design JSON's file list is unchanged.

Clock gates
===========

Every gate is a ``psel_icg`` (the kit's ICGx2 cell, instance ``u_cell``
inside it) with ``test_enable`` on the port ``scan_en``. A memory's gate
sits in its wrapper and is enabled by the request that already drives the
macro's ``ce`` (``rd_en`` and ``wr_en`` for a register file). The wrapper
keeps ``ce``, ``ren`` and ``wen`` on the macro, so a wrong enable can drop
an access but never add one. A bank's gate is enabled by the bank's own
load condition, and its flops take the gated clock without a hold mux.

.. list-table::
   :header-rows: 1

   * - gate instance
     - memory or bank
     - clock pin
     - enable
     - pulses without an access
   * - ``u_win0_even/u_icg``, ``u_win0_odd/u_icg``
     - window copy 0
     - ``clk``
     - ``win_write_even | win0_even_ce`` (odd: ``win_write_odd | win0_odd_ce``)
     - none
   * - ``u_win1_even/u_icg``, ``u_win1_odd/u_icg``
     - window copy 1
     - ``clk``
     - ``win_write_even | win1_even_ce`` (odd: ``win_write_odd | win1_odd_ce``)
     - none
   * - ``u_head/u_icg``
     - head table
     - ``clk``
     - ``head_ce``
     - none
   * - ``u_cand0/u_icg``
     - candidate buffer 0
     - ``clk``
     - ``cand0_write | cand0_cost_read | cand0_trace_run``
     - one in each cycle in which ``u_trace`` is active with
       ``trace_buffer`` 0 and does not issue
   * - ``u_cand1/u_icg``
     - candidate buffer 1
     - ``clk``
     - ``cand1_write | cand1_cost_read | cand1_trace_run``
     - one in each cycle in which ``u_trace`` is active with
       ``trace_buffer`` 1 and does not issue
   * - ``u_choice/u_icg``
     - choices
     - ``clk``
     - ``cost_choice_we | trace_choice_ce``
     - none
   * - ``u_seg_hist/u_icg_read``, ``u_seg_hist/u_icg_write``
     - segment histogram
     - ``rclk``, ``wclk``
     - ``rd_en``, ``wr_en`` of the wrapper
     - none
   * - ``u_page_hist/u_icg_read``, ``u_page_hist/u_icg_write``
     - page histogram
     - ``rclk``, ``wclk``
     - ``rd_en``, ``wr_en`` of the wrapper
     - none
   * - ``u_lengths/u_icg`` (as released)
     - ``code_lengths``, 1,280 flops
     - register clocks
     - ``load_fixed | level_valid``
     - not counted
   * - ``u_cost/u_icg_price``
     - ``length_price``, 80 flops
     - register clocks
     - ``rst | cost_start``
     - not counted
   * - ``u_cost/u_icg_history``
     - ``cost_history``, 392 flops
     - register clocks
     - ``rst | pass_running``
     - not counted
   * - ``u_search/u_icg_span``
     - ``span0_q``, ``span1_q``, ``rotate0_q``, ``rotate1_q``, 1,036 flops
     - register clocks
     - ``rst | searching_q``
     - not counted
   * - ``u_search/u_icg_candidate``
     - ``cand0_bytes_q``, ``cand1_bytes_q``, 512 flops
     - register clocks
     - ``rst | even_active``
     - not counted
   * - ``u_trace/choice_buffer[k].u_icg``, k = 0 to 4
     - prefetch slot ``choice_buffer[k].word``, 64 flops each
     - register clocks
     - ``rst | (fetch_pending & fill_slot == k)``
     - not counted

``cand0_trace_run`` is ``trace_active & ~trace_buffer`` and
``cand1_trace_run`` is ``trace_active & trace_buffer``, where
``trace_active`` is the trace's ``active`` flop (the port ``active_out``
of ``psel_trace``).

The candidate buffers' trace side
---------------------------------

A gate samples its enable before the rising edge, so its enable must
settle earlier than the macro's ``ce`` by the gate's own delay. Every
request above comes from flops, except the trace's read of the candidate
buffers (``issue``), which is decided by logic late in its cycle and holds
``stage1_free``. Deciding it a cycle earlier would need the port's
``tok_ready`` beyond the port registers. We therefore enable the trace side
of both candidate gates from the trace's running state, which covers
every read of the trace. The search's write and the cost pass's read keep
their own requests. No access moves, and ``tok_ready`` still reaches the
port registers only.

The allowance is exact: at the ``clk`` pin of ``u_cand0/u_macro``, a
rising edge with ``ce_in`` low may only fall in a ``clk`` cycle in which
``u_trace.active`` is 1, ``trace_buffer`` is 0 and ``u_trace.issue`` is 0
(a stalled trace cycle), and there is at most one such edge in each such
cycle. The same holds for ``u_cand1/u_macro`` with ``trace_buffer`` 1.
A stalled cycle includes the trace's wait for a choice word, a held token
port and the drain after its last position. Every other macro clock pin
pulses in exactly the cycles of its ``ce_in``, ``ren_in`` or ``wen_in``.

A monitor run beside the bench on psel_lp's RTL counted the pulses without
an access on the candidate buffers, and each fell in a stalled cycle:

.. list-table::
   :header-rows: 1

   * - bench run
     - ``u_cand0``: accesses, pulses without one
     - ``u_cand1``: accesses, pulses without one
   * - ``workload``
     - 49,650, 1,518
     - 49,857, 1,428
   * - ``backpressure +seed=1``
     - 18,620, 6,271
     - 19,870, 6,894
   * - ``backpressure +seed=2``
     - 18,833, 74,540
     - 17,871, 8,470

The stalled cycles of each run equal these counts exactly, so no stalled
cycle met a cost read or a search write of the same buffer. On the
``workload`` run the twelve macro clock pins pulsed in 16% (``u_choice``)
to 66% (``u_head``) of the 127,319 cycles after reset. At the kit views'
1.345 pJ an edge, that puts the macros' clock pins near 8.8 mW against
the 25.86 mW of internal power that the sign-off of psel_eco gives the ten
macros. This is an estimate until the sign-off measures psel_lp.

Register banks
==============

The plan names the candidates: the code lengths, the price registers, the
candidate and prefetch buffers and the cost history outside the cost
passes. We took the candidate buffers to be the search's registers that
hold the candidates' bytes: the two span registers that the window reads
land in (with their rotate amounts) and the two rotated candidate byte
registers. The power of each bank's flops is read from
``power/instances.tsv`` of the sign-off of the released design
(configuration ``psel_eco``, TT, the workload of ten pages), which is the
same to the byte as release run 16's. The idle share is the share of the
127,319 cycles after reset of the bench's ``workload`` run on the RTL in
which the load condition is false.

A flop that holds takes about 0.90 uW of internal power at 800 MHz, almost
all of it at its clock pin (``u_cost/length_price`` reads 0.904 uW a flop
and loads 16 times a page), and a gated flop keeps little of it
(``u_lengths/code_lengths`` reads 0.046 uW a flop). So we estimate the
saving as the flops times 0.90 uW times the idle share, less 0.37 uW for
each gate (the released ``u_lengths/u_icg/u_cell``). The saving of the
clock tree's leaves behind each gate and of the hold muxes removed is not
counted.

.. list-table::
   :header-rows: 1

   * - bank
     - flops
     - internal, switching (mW)
     - idle share
     - estimated saving (mW)
     - enable
     - decision
   * - ``u_lengths/code_lengths``
     - 1,280
     - 0.0587, 0.0083
     - 0.96
     - gated as released
     - ``load_fixed | level_valid``
     - left as it is
   * - ``u_cost/length_price``
     - 80
     - 0.0723, 0.0000
     - 0.999
     - 0.072
     - ``rst | cost_start``
     - gated
   * - ``u_cost/cost_history``
     - 392
     - 0.3903, 0.0205
     - 0.347
     - 0.122
     - ``rst | pass_running``
     - gated
   * - ``u_trace/choice_buffer``
     - 320
     - 0.2967, 0.0006
     - 0.984 a slot
     - 0.282 (five gates)
     - ``rst | (fetch_pending & fill_slot == k)``
     - gated by slot
   * - ``u_search`` span registers
     - 1,036
     - 1.0359, 0.0621
     - 0.350
     - 0.326
     - ``rst | searching_q``
     - gated
   * - ``u_search`` candidate bytes
     - 512
     - 0.5050, 0.0373
     - 0.675
     - 0.311
     - ``rst | even_active``
     - gated

Together the new bank gates are estimated to save 1.11 mW of the 4.94 mW
that the sign-off gives the flops. The cost history has no load condition
in the released RTL, since it shifts in every cycle. Its enable is the
cost pass's running state (``pass_running``, which the RTL already had for
its checks). Between passes the history only fills with the last cost,
and a pass never reads an entry shifted in before it started, because it
first fills the history with the zero of ``cost[512]`` and never reads
past the segment end for a length that a candidate reaches.

The hold muxes go away with the load conditions. A synthesis of each copy
with the project's synthesis script gave 3,522.5 um2 of standard cells
for psel_lp against 3,757.3 um2 for the released RTL (23,407 cells against
26,166, the same 6,183 flops and 22 gates against 1). With the 9.1%
growth of the floorplan document, the 234.8 um2 less take about 256 um2
off the routed layout. On release 1.4.1's fixed core of 28,911 um2, whose
routed utilization is 53.02% in the sign-off of psel_eco, psel_lp would
come near 52.1%, below the floorplan check's band of 52.5 to 53.5% for
the routed layout.

Reset forcing
-------------

Every new bank gate's enable is forced on by ``rst``, so that each bank
takes every clock edge of a reset, as ``u_lengths/u_icg`` does with
``load_fixed = rst | fixed_load``. No bank in the ring domain is gated.
None of the new banks has a reset value, so the forcing changes no output.
While in reset a bank of psel_lp loads its data input, where the released
RTL holds, and every such bank is loaded again before it is read.

Tests
=====

The locked bench, the sampling bench and the four-state bench were run on
psel_lp's RTL in the simulator (the runs of ``bench.plusargs`` with
``+period_ns=1.25``). The bench was also built and run with Verilator,
as the sign-off builds it. The logs of all ten runs equal the released
RTL's line for line, and so do the eight bench logs in Verilator.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``psel_tb``: ``workload``
     - BENCH PASS, ``FIGURE page_cycles 14979``
   * - ``psel_tb``: ``backpressure +seed=1``, ``+seed=2``, ``resets``,
       ``framing``, ``ring``, ``control_resets``
     - BENCH PASS
   * - ``psel_tb``: ``control``
     - BENCH PASS, ``FIGURE page_cycles_fixed 14979``
   * - ``psel_control_sampling_tb``
     - SAMPLING PASS, 16 trials
   * - ``psel_xcheck_tb``
     - XCHECK PASS, 0 unknown control output samples of 16,856
   * - ``tests/lowpower/run_resets.sh``
     - PASS, 8 pages exact
   * - ``tests/lowpower/run_resets.sh --bad``
     - the bench fails on the price bank, as it must

The reset testbench
-------------------

``tests/lowpower/psel_lp_resets_tb.sv`` runs psel_lp beside the released
RTL, whose modules the runner renames ``ctl_*``, with the same inputs.
Every output of both clocks is compared at every edge. Pages go in with
gaps, the token and histogram ports take random backpressure, and the ring
carries requests for this engine and for the next hop. Each page that
completes is also compared with its case files.

``rst_n`` falls alone five times: in a page load, in a search, in a cost
pass A beside the trace B of the segment before, in a trace B held by the
token port and in a held histogram read-out, each time with a ring request
pending in the engine. After each release the next page's first beat must
be taken at ``clk`` edge 4 and a read of ``SCRATCH`` sampled at
``ring_clk`` edge 3 must return 0. ``ring_rst_n`` falls alone twice, with
a write pending in mid-page and with the engine idle, and the read sampled
at ``ring_clk`` edge 3 after it must return the kept ``SCRATCH``. The
design has no engine reset by ``CONTROL``, whose only bit is
``FIXED_PASS_A``.

Gated banks and memories are checked as follows:

- Each bank gate must pass every ``clk`` edge that psel_lp spends in each
  ``rst_n`` reset.
- Out of reset, each bank must be clocked in exactly the cycles of its
  load condition, read from the released RTL.
- Each bank must equal the released RTL's registers once both have loaded
  it after the last reset (the cost history on the entries shifted in
  since its pass started, the prices while a pass reads them).
- Every access at a macro's pins must meet a clock pulse, and after each
  ``rst_n`` every memory clock pin must see its first access clocked.

The runner takes the simulator's compile-and-run command, with the top
``psel_lp_resets_tb``, from ``SIM_RUN`` (tools/ holds the simulator's
commands), builds both copies with ``scripts/eco_copy.py`` in ``WORK``
(``build/psel_lp/lowpower_resets`` by default, as ``make lp-resets
BLOCK=psel_lp`` gives it) and prints one line. The run takes
about 5 s. Its bad input, ``tests/lowpower/bad_price_forcing.patch``,
removes ``rst`` from the price gate's enable, and ``--bad`` must see the
bench fail on that bank (``bank u_cost price clocked at 0 of 20 clk edges
in reset``). Only the first of the four bank checks sees it, because the
forcing changes no output. Changes tried by hand on a copy were each
caught as well: the history gate enabled by ``best_valid`` alone (bank
compare), one prefetch slot never loaded (outputs and banks), the choice
memory's gate without the trace's request (stopped clock and outputs), the
price gate always on and the span gate also on in the head clear (bank
clocks), and ``page_ready`` a cycle late in both copies (first beat at
edge 5).

What is not checked
-------------------

- No netlist of psel_lp was simulated, and the sign-off was not run on
  it. psel_lp is signed off only by ``SIGNOFF PASS`` of the sign-off
  command on its own configuration.
- The count of clock pulses against accesses at the macro pins in every
  bench run (review row L2) is a check of its own. The figures above come
  from a one-off monitor.
- The gates' enable timing (the clock-gating checks), the hold trace of
  the gated banks' scan inputs (review row L4) and the clock step's
  handling of the memory gates (review row L1) belong to the layout.
- A bank gate that is enabled more often than its load condition changes
  no output of the locked bench, so a mutant that widens one survives it.
  Only the reset testbench's clock check sees it.
- That the cost history is never read before its pass has shifted it in,
  and that every bank that psel_lp loads in reset is loaded again before
  it is read, rest on the RTL and on simulation, not on a proof.
- The reset testbench reads internal names of both copies (``u_seq``,
  ``u_trace``, ``u_search``, ``u_cost``, ``u_lengths``, ``u_ring`` and the
  gated clocks), so a change of those names needs a change of the bench.

Rebuilding the patch
====================

Make the CONTROL change's copy (``make eco-copy``, or
``scripts/eco_copy.py`` with both CONTROL patches), copy its ``rtl/``
twice as ``a/rtl`` and ``b/rtl``, and edit ``b/rtl``. The patch keeps its
title line, which ``patch`` skips, and drops the time stamps of ``diff``.
From the folder that holds both copies::

    { head -2 rtl.patch; diff -ru a/rtl b/rtl | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/'; } > new.patch

The new patch must apply cleanly after both CONTROL patches, which
``scripts/eco_copy.py`` checks, before it replaces ``rtl.patch``.
