=======================================
Run 17: the low-power revision psel_lp
=======================================

psel_lp is release 1.4's function (the frozen ``rtl/`` with
``eco/control/rtl.patch``) with ``eco/lowpower/rtl.patch`` on top, which
gates every memory clock and eight idle register banks, built at 800 MHz
in release 1.4.1's outline and pins. Run 17 has two parts on the same
layout. The first build is ``make gds views BLOCK=psel_lp THREADS=4``
from an empty build on the files of commit 88a0098, with ``signoff run
signoff/psel_lp.toml``. The signing run is ``make signoff BLOCK=psel_lp
THREADS=4 SIGNOFF_FLAGS=--record`` on commit 9a4eb91, whose
changes since 88a0098 reach the views and records but no layout step, so
it rebuilt the first build's routed DEF (SHA-256 2061c655...) and timed
the same layout. It gave **SIGNOFF PASS** (29 checks) and wrote
psel_lp's row of ``runs/signoff.csv``. The release run repeats it from a
``git clone --depth 1`` (``runs/README.rst``, Releases).

Where the power goes
====================

Before any change, ``make signoff`` on commit 6c1e3c3 rebuilt release
1.4.1 (final DEF d4445b..., run 14's) and measured it again. The
breakdown of the sign-off and of ``power/instances.tsv`` at TT on the
workload of ten pages (159,184 ns) is the "psel" column below. The
macros' own 27.24 mW is 25.86 mW of internal power at their clock pins,
1.29 mW of leakage and 0.09 mW of switching. The standard cells took
8.75 mW: registers 4.94, the clock tree 2.08 and the other logic 1.73.
Their leakage is 0.007 mW, so no low-leakage flavour step was added.

The clock-pulse count of the RTL workload run (``make gate-count``)
gives the cycles in which each memory is accessed, and ``make
power-prediction`` puts the kit's 2.69 pJ a pulse on them: the twelve
memory clock pins fall from 25.82 mW to 8.81 mW, 17.02 mW saved. The
eight register banks were estimated at 1.11 mW more
(``eco/lowpower/README.rst``), so psel_lp was predicted at 37.9 mW.

.. list-table::
   :header-rows: 1

   * - figure (mW, at TT on the workload)
     - psel (release 1.4.1)
     - psel_lp, first build
     - psel_lp, signing run
   * - power (``power_mw``)
     - 55.99
     - 37.24
     - 37.24
   * - internal
     - 31.69
     - 13.51
     - 13.51
   * - switching
     - 3.00
     - 2.43
     - 2.43
   * - leakage
     - 1.30
     - 1.30
     - 1.30
   * - macros, with the 2 mW each of the limits
     - 47.24
     - 30.21
     - 30.21
   * - sequential (registers)
     - 4.94
     - 3.88
     - 3.88
   * - clock tree
     - 2.08
     - 1.67
     - 1.67
   * - other logic
     - 1.73
     - 1.48
     - 1.48
   * - energy of the workload (ten pages)
     - 8,913 nJ
     - 5,928 nJ
     - 5,928 nJ
   * - energy a page
     - 891 nJ
     - 593 nJ
     - 593 nJ

The saving is 18.75 mW (33.5%) against 18.13 mW predicted. The
memories' clock pins measured 8.84 mW of internal power against 8.81 mW
predicted. The registers saved 1.06 mW against the banks' 1.11 mW
estimate, and the clock tree and other logic another 0.66 mW: the
buffers behind the banks' gates stop with them, and the banks' hold
muxes are gone. The goal of
46.0 mW is met by 8.76 mW. The signing run's figures equal the first
build's to the last digit (only the simulation's run time differs).

Each memory (``power/instances.tsv``, own Liberty power without the 2 mW
of the limits):

.. list-table::
   :header-rows: 1

   * - memory
     - psel (mW)
     - psel_lp (mW)
     - clock pulses of the workload's 127,347 cycles
   * - ``u_win0_even``, ``u_win0_odd``
     - 2.31 each
     - 1.48 each
     - 78,478 each
   * - ``u_win1_even``, ``u_win1_odd``
     - 2.30 each
     - 0.71 each
     - 33,536 each
   * - ``u_head``
     - 2.29
     - 1.57
     - 84,652
   * - ``u_cand0``, ``u_cand1``
     - 2.29 each
     - 1.00 each
     - 51,168 and 51,285
   * - ``u_choice``
     - 2.29
     - 0.48
     - 20,480
   * - ``u_seg_hist`` (read and write clocks)
     - 4.43
     - 0.96
     - 24,157 and 24,861
   * - ``u_page_hist`` (read and write clocks)
     - 4.43
     - 0.82
     - 19,830 and 20,710
   * - all ten
     - 27.24
     - 10.21
     -

The largest register banks (the flops' power in ``power/instances.tsv``,
gated banks in the second half):

.. list-table::
   :header-rows: 1

   * - bank
     - flops
     - psel (mW)
     - psel_lp (mW)
   * - ``u_cost/level`` (the cost tree's pipeline)
     - 399
     - 0.386
     - 0.387
   * - ``u_search/own_q``
     - 256
     - 0.272
     - 0.267
   * - ``u_cost/offer_price``
     - 180
     - 0.175
     - 0.175
   * - ``u_histout/skid_data``
     - 128
     - 0.124
     - 0.124
   * - ``u_ingress/odd_beat_q``, ``even_beat_q``
     - 128 each
     - 0.115 each
     - 0.115 each
   * - ``u_search/span0_q``, ``span1_q`` (gated)
     - 512 each
     - 0.574, 0.507
     - 0.439, 0.365
   * - ``u_cost/cost_history`` (gated)
     - 392
     - 0.411
     - 0.292
   * - ``u_trace/choice_buffer``, five slots (gated)
     - 320
     - 0.297
     - 0.008
   * - ``u_search/cand0_bytes_q``, ``cand1_bytes_q`` (gated)
     - 256 each
     - 0.268, 0.275
     - 0.126, 0.128
   * - ``u_cost/length_price`` (gated)
     - 80
     - 0.072
     - 0.000

The spans and the cost history saved 25% and 29% of their power, less
than their idle shares (0.35 and 0.347 of the cycles) would give; the
difference was not examined.

The gates
=========

Every gate is a ``psel_icg`` with ``scan_en`` on its test enable
(``eco/lowpower/README.rst`` has the enables in full).

.. list-table::
   :header-rows: 1

   * - gate
     - memory or bank
     - enable
     - pulses without an access
   * - ``u_win0_even/u_icg`` and three more
     - the four window copies
     - the window's write or read request, as on ``ce``
     - none
   * - ``u_head/u_icg``
     - head table
     - ``head_ce``
     - none
   * - ``u_cand0/u_icg``, ``u_cand1/u_icg``
     - candidate buffers
     - the search's write, the cost pass's read, and the trace running on
       that buffer
     - one in each cycle in which the trace is active on that buffer and
       does not issue: 1,518 and 1,428 on the workload
   * - ``u_choice/u_icg``
     - choices
     - ``cost_choice_we | trace_choice_ce``
     - none
   * - ``u_seg_hist``, ``u_page_hist`` ``/u_icg_read``, ``/u_icg_write``
     - the histogram files' read and write clocks
     - ``rd_en``, ``wr_en``
     - none
   * - ``u_cost/u_icg_price``
     - ``length_price`` (80 flops)
     - ``rst | cost_start``
     - banks are not counted
   * - ``u_cost/u_icg_history``
     - ``cost_history`` (392)
     - ``rst | pass_running``
     -
   * - ``u_search/u_icg_span``
     - spans and rotates (1,036)
     - ``rst | searching_q``
     -
   * - ``u_search/u_icg_candidate``
     - candidate bytes (512)
     - ``rst | even_active``
     -
   * - ``u_trace/choice_buffer[k].u_icg``
     - five prefetch slots (64 each)
     - ``rst | (fetch_pending & fill_slot == k)``
     -

The count passed every bench run on the RTL (nine runs, the sampling
bench among them) and on the final netlist (eight runs, counts equal to
the RTL's). Its bad input, ``u_head``'s enable a cycle late, fails on
``u_head``, and the 40 mutants of the new enables were all caught
(``tests/gate_count/README.rst``). The reset bench (``make lp-resets``)
passed with five ``rst_n`` and two ``ring_rst_n`` in traffic and
3,240,742 bank compares against the released RTL, and fails with the
price bank's reset forcing removed.

Clock tree and hold buffers
===========================

On a trial build with the memory gates alone, the kit's smallest gate in
each memory buffer's place left the memories 78 ps late at SS against the
port registers (290.7 against 212.5 ps), so the clock step now gives each
such gate the drive of the clock flavour that brings the memory nearest
its leaf's registers. In psel_lp's clock tree step the twelve gates took
ICGx4DC to ICGx8DC in LVT, each within 1.2 to 9.9 ps of its leaf's
registers as the step estimates them.

``make memory-clocks`` in the signing run, each memory clock against its
20 nearest registers:

.. list-table::
   :header-rows: 1

   * - memory clock pin
     - gate master
     - SS: memory, registers, difference (ps)
     - FF: memory, registers, difference (ps)
   * - ``u_cand0``
     - ICGx5p33DC
     - 223.1, 219.3, +3.8
     - 128.0, 127.0, +0.9
   * - ``u_cand1``
     - ICGx5p33DC
     - 233.0, 222.6, +10.4
     - 135.9, 129.8, +6.1
   * - ``u_choice``
     - ICGx4DC
     - 236.1, 232.6, +3.5
     - 134.6, 135.6, -1.0
   * - ``u_head``
     - ICGx5p33DC
     - 227.3, 225.7, +1.6
     - 132.2, 132.8, -0.6
   * - ``u_page_hist`` read, write
     - ICGx4DC, ICGx4DC
     - 239.1 and 239.6, 223.9, +15.3 and +15.7
     - 138.0 and 138.4, 131.7, +6.3 and +6.7
   * - ``u_seg_hist`` read, write
     - ICGx5, ICGx5
     - 240.7 and 240.5, 214.3, +26.4 and +26.3
     - 137.7 and 137.5, 122.6, +15.1 and +15.0
   * - ``u_win0_even``
     - ICGx6p67DC
     - 236.5, 220.0, +16.5
     - 142.3, 129.3, +13.0
   * - ``u_win0_odd``
     - ICGx8DC
     - 226.2, 218.5, +7.7
     - 135.1, 127.5, +7.5
   * - ``u_win1_even``
     - ICGx4DC
     - 242.5, 224.6, +17.9
     - 141.2, 132.2, +8.9
   * - ``u_win1_odd``
     - ICGx4DC
     - 238.0, 231.5, +6.5
     - 136.8, 136.3, +0.5

The memories stand +12.6 ps from their registers at SS and +6.5 ps at
FF on average. The same record on psel's signing run of run 14's layout,
with its own memory buffers, reads +4.8 and +2.2 ps (at most +13.8 and
+6.8 ps, at the histogram files), so the gates cost about 8 ps at SS and
4 ps at FF on average, and ``u_seg_hist`` most (+26.4 ps), where the
clock step's estimate had put it within 5.9 ps. Hold into the memories
holds at FF with the repair's buffers counted below.

``make hold-buffers`` on the final layouts:

.. list-table::
   :header-rows: 1

   * - build
     - hold buffers
     - area
     - memory inputs they drive
     - scan inputs they drive
     - utilization, and room to the check's ceiling
   * - psel (release 1.4.1)
     - 1,531
     - 122.8 um2
     - 189
     - 628
     - 53.02%, 137.7 um2 below 53.5%
   * - psel_lp
     - 2,505
     - 198.2 um2
     - 383
     - 1,258
     - 52.43%, 165.6 um2 below its 53.0% and 310.2 um2 below psel's
       53.5%

Most of the new hold buffers drive scan inputs: the chains are stitched
by location and run through the gated banks and the ungated registers
beside them, whose clocks differ by the gates' delays. They take 0.10 mW
on the workload. They drive 194 more memory inputs than in psel, far from
the 1,640 that review row L1 feared.

Timing
======

Setup at SS +239.6 ps (``u_cost/offer_match[7]`` into the cost tree),
hold +15.6 ps at FF and +37.2 ps at SS (``ring_in_data[20]``), scan
shift met at 100 MHz, and every port budget met with a port-register
skew of 15.5 ps. ``make path-groups``, the worst 100 setup endpoints at
SS in the signing run, with the clock gate enables as a group:

========== ===== ========== ====== =====================================
group      paths worst (ps) depth  worst path
========== ===== ========== ====== =====================================
tree       29    +239.6     19     ``u_cost/offer_match[7]`` into
                                   ``level[1].node[3]``
ports      66    +240.4     10     ``hist_ready`` to
                                   ``u_histout/skid_count[1]``
window     3     +252.8     26     ``record_index_q`` to ``len0_q``
memories   2     +257.7     14     ``u_seg_hist`` to ``u_page_hist``
loop       0     +262.7     22     ``cost_latest``
gates      0     +422.7     9      ``u_search/step_q[1]`` to
                                   ``u_cand1/u_icg``
========== ===== ========== ====== =====================================

The loop's and the gates' figures are each group's own worst path,
outside the worst 100. Every gate enable keeps more than 420 ps, because
the requests come from flops (review row L3). The other groups stand in
psel's order, the worst 13.7 ps above psel's +225.9 ps.

Project checks beside the other builds
======================================

psel's and psel_937's figures are release run 16's
(``runs/excerpts/16_signoff.txt``), psel_lp's run 17's.

.. list-table::
   :header-rows: 1

   * - check
     - psel
     - psel_937
     - psel_lp
   * - ``vt-share`` (SLVT cells)
     - 148 of 30,233 (0.5%)
     - 383 of 30,218 (1.3%)
     - 202 of 28,238 (0.7%)
   * - ``check-outline`` against ``views/psel.lef``
     - the reference
     - PASS
     - PASS, and the LEF abstract equal byte for byte
   * - ``strip-census`` (cells in the port strip)
     - 232.2 um2, 9.7%
     - 232.9 um2, 9.7%
     - 228.5 um2, 9.5%, every cell in the group or a tap
   * - ``xcheck`` (four-state RTL)
     - PASS, 16,856 samples
     - PASS, 16,856 samples
     - PASS, 16,856 samples
   * - ``xcheck-netlist`` (four-state final netlist)
     - PASS, 54,361 samples
     - PASS, 54,361 samples
     - PASS, 54,361 samples
   * - ``scan-sim`` (eight chains at 100 MHz)
     - PASS, 1,068 shifts
     - PASS, 1,067 shifts
     - PASS, 1,067 shifts
   * - ``hold-trace``
     - not in psel's make signoff
     - FAIL, its own session check (pending)
     - FAIL, its own session check (pending)
   * - ``path-groups``, worst at SS in the signing run
     - not in psel's make signoff
     - +124.1 ps (tree)
     - +239.6 ps (tree)

The memory grid's stack report (``4_pdn/reports/memory_stacks.txt``) is
psel_937's line for line: every memory keeps all its stacks, ``u_seg_hist``
10 of 10 on VDD and 11 of 11 on VSS.

Flow figures
============

``make rc-correlation`` on the signing run's extraction at SS: R within
1.1% on every layer; C within 5% on M2 (-0.3%), M4 (-2.9%), M5 (+0.1%),
M6 (+3.9%) and all nets (-2.8%); M3 -5.2% and M7 -18.2% miss, as on psel
(-5.2%, -20.9%) and psel_937 (-5.3%, -25.0%). They are the same in kind,
so no new attempt was made, and both rows of ``signoff/pending`` carry
psel_lp's figures.

``make margin-record``: every stage margin covers its gap.

============ ===== ======= ========= =========== ======
stage        check margin  stage WNS signing WNS gap
============ ===== ======= ========= =========== ======
placement    setup 98 ps   +174.6    +239.6      -65.0
clock tree   setup 59 ps   +188.0    +239.6      -51.6
clock tree   hold  12, 20  +19.5     +15.6       3.9
global route setup 15 ps   +232.1    +239.6      -7.5
global route hold  9, 20   +20.0     +15.6       4.4
============ ===== ======= ========= =========== ======

``make hold-trace`` traced the 20 worst hold endpoints of each mode and
the three worst scan inputs of each gated bank group (prices, history,
spans, rotates, candidate bytes, prefetch) against the clock tree and
global route steps. The banks lose at most 4.6 ps between global route
and sign-off (``u_cost/length_price[56]/SI``), within the library's 9 ps,
so every bank is kept (review row L4). The worst traced loss is a port
path, ``scan_in[2]`` to ``u_ingress/even_beat_q[106]/SI``, 10.2 ps against
the library's 9 ps (the block's 20 ps covers it), which extends the
pending row ``hold_margin_endpoints``.

What failed or went unchecked
=============================

- ``make signoff BLOCK=psel_lp`` failed two of its project checks, both
  listed in ``signoff/pending``: ``rc-correlation`` (M3 and M7, above)
  and ``hold-trace``, whose own consistency check fails as on psel_937
  (the global route session reads 19.71 ps at FF where the step reported
  20.0, and the clock tree session 42.25 ps at SS against 40.6). The
  traced losses are recorded, and the cause was not traced further on
  psel_lp. Every other project check passed, and each bad input failed.
- The sign-off's own mutant draw set aside three mutants, two of them on
  the new gates: the test enable of ``u_win1_odd``'s gate stuck at 0,
  which stops that memory's clock only while ``scan_en`` is high, where
  no bench runs, and ``ce_in`` of ``u_win0_even`` stuck at 1, which the
  gate passes only in the cycles of the real request. The count's own 40
  mutants of the enables were all caught, none set aside.
- The count covers the memory gates. The banks' gates are covered by the
  locked bench (a bank enabled too seldom loses data) and by the reset
  bench's lock-step comparison and clock check; a bank enabled more
  often than its load condition changes no output of the locked bench
  (``eco/lowpower/README.rst``).
- Two claims of the change rest on the RTL and simulation and were not
  proved: that the cost history is never read before its pass shifts it
  in, and that banks loaded during reset are loaded again before use.
- The sampling bench reads internal RTL signals, so the count ran it on
  the RTL and not on the netlist.
- No leakage step was added: the standard cells' leakage is 0.007 mW.
- Register banks outside the plan's list were not gated (``u_search/own_q``
  about 0.16 mW, ``u_ingress``'s beat registers about 0.22 mW,
  ``u_histout/skid_data`` about 0.12 mW).
