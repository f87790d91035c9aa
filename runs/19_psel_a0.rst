==========================================
Run 19: the tape-out base psel_a0
==========================================

psel_a0 is psel_lp's design with ``eco/a0`` on top (the ``REVISION``
register from 16 tie bits), built from its RTL at 800 MHz in release
1.4.1's outline and pins, with 47 clusters of spare cells. Run 19 has two
parts on the same layout. The first build is ``make signoff
BLOCK=psel_a0 THREADS=4`` on the files of commit ad61c7a, which failed
only on ``rebuilt`` and ``record`` (no views or row committed yet) and on
the project checks that read the committed views. The signing run is
``make signoff BLOCK=psel_a0 THREADS=4 SIGNOFF_FLAGS=--record`` on commit
dc2eac3, whose changes since ad61c7a reach the views, the power in the TT
model and the records but no layout step, so it rebuilt the first
build's routed DEF (SHA-256 2cc80c95...) and timed the same layout. It
gave **SIGNOFF PASS** (29 checks) and wrote psel_a0's row of
``runs/signoff.csv``. The lines are in ``runs/excerpts/19_signoff.txt``.

The REVISION register
=====================

Synthesis keeps ``psel_tiebit`` as a black box, and the link puts 16
pairs of tie cells into the netlist (``1_synth/link.txt``: 0x00A0 has
bits 5 and 7 on their tie-high cells). A first version of the box took
its value as a parameter, and synthesis then wrote no stages for the
equivalence check (FLOW-008, two parameter sets of one box), so the
project's own proof ran out of its 600 s; the box now has a tie-high and
a tie-low output and no parameter. With the stages linked like the
netlist the proof took 6 s.

The first placement without the hold removed two of the tie-low cells
(RSZ-9910, "tie cells whose loads a neighbour serves") and gave their
loads to a neighbour's net. Since then each pair is dont_touch and fixed
side by side from the first legalization, and ``8_place/reports/tie_bits.txt``
lists all 16 pairs in one row with no gap.

.. list-table::
   :header-rows: 1

   * - check (signing run)
     - result
   * - ``make revision-bench`` (the bench's ``revision`` run)
     - PASS
   * - ``make revision-netlist`` on the final netlist
     - 0x00A0 as built, 0x00A1 with bit 0's net moved to ``bit_0_hi``
   * - ``make revision-netlist-bad`` (bit 0's load tied to 0)
     - the moved copy reads 0x00A0 and the check fails, as it must
   * - sign-off ``equiv``, final netlist against the linked netlist
     - 6,223 registers, 134 outputs, 1,777 macro inputs proved
   * - ``make equivalence`` (own proof against the RTL)
     - EQUIVALENT, 6 s

Spare cells
===========

The spare step (``5_spares/reports/spares.txt``) found 28,305 cells in
the rows, took the growth of 0.171 and placed 47 clusters of 14 cells,
658 cells and 62.36 um2, on a grid of 68 rows by 336 sites (18.36 by
18.144 um). The farthest standard-cell site from a cluster's centre is
(2.187, 80.325) um, 32.9 um from cluster 22. No grid point fell into the
port strip. Two earlier versions of the step placed 40 clusters (2% of
the cells at the step, not of the routed layout) and then 39 of 47 (the
carried share was lost at each column's end).

The stitch hung 41 spare flops on ``clk`` and 6 on ``ring_clk``, beside
the nearest register that a port drives through buffers alone; the ring
chain holds 124 flops (psel_lp 118). After the tree
``9_cts/reports/spare_clocks.txt`` lists each spare flop's leaf, 2.2 to
29.9 um away, with 0 clock gates above it for all 47. The spare check
of every stage from global placement to the ECO passed, and ``make
spares-bad`` saw all four spoilt spares reported.

Area against the ceiling
========================

.. list-table::
   :header-rows: 1

   * - routed layout
     - psel_lp (run 17)
     - psel_a0 (run 19)
   * - cells, taps and macros
     - 15,157.2 um2
     - 15,172.9 um2
   * - utilization of the 28,911 um2 core
     - 52.43%
     - 52.48% (ceiling 53.0%, 149.9 um2 below it)
   * - spare cells
     - none
     - 62.36 um2 (658 cells)
   * - tie bits
     - none
     - 1.40 um2 (32 cells)
   * - hold buffers
     - 2,505, 198.2 um2
     - 1,759, 141.8 um2, driving 377 memory inputs and 526 scan inputs

Chains ordered by clock gate
============================

psel_a0 was built twice through the ECO stage with 47 clusters, with and
without ``block(scan_order_by_gate)``, in two build folders on the same
files (the second with the setting at 0):

.. list-table::
   :header-rows: 1

   * - figure
     - chains by location
     - ordered by clock gate (kept)
   * - hold buffers at the clock tree
     - 1,982, 153.9 um2
     - 1,401, 110.6 um2
   * - hold buffers at global route and routed
     - 2,522, 198.8 um2
     - 1,759, 141.8 um2
   * - routed utilization
     - 52.71%
     - 52.48%
   * - setup at SS after the ECO stage (the flow's extraction)
     - +135.2 ps
     - +154.7 ps

So the ordering pays at the clock tree (581 buffers, 43.3 um2) and keeps
it through routing, and it was kept. An earlier trial at 40 clusters
paid less at global route (71 buffers, 1.7 um2), because memory inputs
took more hold buffers as the tree came out differently; the psel_lp
trial is in ``runs/excerpts/order_trial.txt``.

Timing, power and the flow figures
==================================

Setup at SS is +156.4 ps (``hist_ready`` to ``u_histout/out_data[60]``,
a port path), hold +12.4 ps at FF and +28.4 ps at SS (a spare flop's
scan output into ``u_search/own_q[99]/SI``). By path group at SS the
signing run's worst paths are tree +170.9, loop +422.1, window +222.7,
ports +156.4, memories +258.1 and gate enables +385.6 ps (``make
path-groups``). Scan shift and the port budgets are met, port-register
skew 11.3 ps. The memory clocks stand +1.5 to +22.1 ps (mean +11.3) from
their 20 nearest registers at SS and -2.6 to +16.8 ps (mean +5.4) at FF.
The drop is 0.50% on VDD and 0.44% on VSS.

.. list-table::
   :header-rows: 1

   * - figure (mW, at TT on the workload)
     - psel_lp (run 17)
     - psel_a0 (run 19)
   * - power (``power_mw``, goal 38.5)
     - 37.24
     - 37.25
   * - internal, switching, leakage
     - 13.51, 2.43, 1.30
     - 13.54, 2.42, 1.30
   * - macros, with the 2 mW each of the limits
     - 30.21
     - 30.21
   * - registers, clock tree, other logic
     - 3.88, 1.67, 1.48
     - 3.90, 1.69, 1.45
   * - energy of a page
     - 593 nJ
     - 593 nJ

The spares and the revision cost 0.01 mW on the workload. The pulse count
passed on the RTL and the final netlist, the scan-shift run included
(every gated memory clock pin pulsed at each of the 630 shift edges), and
the 52 enable and test-enable mutants were all caught.

Both flow figures were measured on the signing run. The pre-route layer
C is within 5% of extraction on M2 to M6 (M3 -3.4%) and misses on M7
(-16.2%). The stage margins cover the gaps at placement, clock tree and
global route (``make margin-record``).

What failed or went unchecked
=============================

- ``make rc-correlation``: M7 -16.2%, pending ``rc_correlation_M7``.
- ``make hold-trace``: the gated banks' scan inputs lose at most 5.4 ps
  from global route, within the library's 9 ps, but the worst traced
  loss is 16.3 ps on a port path (``scan_in[2]`` to
  ``u_ingress/odd_beat_q[99]/SI``), which the block's 20 ps covers and
  the library's 9 ps does not (pending ``hold_margin_endpoints``), and
  the trace fails its own session check at the clock tree as on psel_lp
  (35.70 against the step's 35.5 ps, pending ``hold_trace_sessions``).
- The move of a grid point out of the port strip did not occur on
  psel_a0; it was seen in a trial at a share of 8%.
- A spare flop hangs on the leaf that the tree builder chose for the
  clock net of its nearest ungated register; that this is the nearest
  ungated leaf was not checked (the farthest is 29.9 um away).
- The sign-off's mutant draw set aside three mutants, as on psel_lp.
