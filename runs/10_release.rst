=========================
Run 10: release 1.1
=========================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from an empty build on
commit b79005b, the first build of flow library 1.1. The RTL is the one
frozen at e50db84, and the testbench and constraints are those of release
1.0. The run took 38 min 24 s. The sign-off command gave SIGNOFF PASS with
29 checks passed and wrote ``runs/signoff.csv``
(``runs/excerpts/10_signoff.txt`` holds every check's line and the
project's scripts).

.. code-block:: text

   SIGNOFF PASS psel: 29 passed; not applicable: frozen, antenna, levels, faults, record
   pass port strip: 360 port registers found from 232 of 233 ports, 360 inside and 0 outside; not found for 1 port (listed); 0 other cells inside
   global route  hold  library   10       19.7         12.9      6.8  PASS
   handoff-check: PASS every port group within tolerance
   signoff: rc-correlation FAILED

Release 1.1 is this layout. ``signoff run signoff/psel.toml --release -j
10 --out build/signoff/release`` then ran on the same build and checkout
(17 min 26 s) and compared the figures with the ``runs/signoff.csv`` just
written:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS psel: 30 passed; not applicable: frozen, antenna, levels, faults

What changed
============

Flow library 1.1 changes the layer capacitance of M2 and M7, the via
resistance, the hold margins and the strip group (``flow/README.rst``,
Version). Two builds came before this run:

- A trial build of commit 301ec94, with the new layer RC and the leaf
  model's hold margins, reached SIGNOFF FAIL only on ``rebuilt``, because
  the committed views were still release 1.0's. Its ``rc-correlation``
  read M2 +10.4%, M3 +4.9%, M4 -2.1%, M5 +2.4%, M6 -0.3% and M7 -28.9%,
  -0.1% over all nets, as predicted in ``runs/correlation.rst``. Its
  ``margin-record`` failed the library's hold line at global route (5 ps
  against a gap of 6.2 ps). Its ``9_cts`` run again with a hold margin of
  25 ps added 1,920 hold buffers, so the library now prices one lone net
  on each side of a hold path (``runs/margins.rst``).
- ``make gds views`` on commit 0b4b028 (411 s) wrote the views that commit
  b79005b holds. Run 10 rebuilt the same routed DEF and the same views
  byte for byte, and ``rebuilt`` passed.

The ECO stage changed nothing. No limit was broken, setup was +211.3 ps
and hold +13.9 ps at its own extraction, and every port already had its
buffer (run 09's ECO stage had to add one on ``hist_valid``).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 09 (release 1.0)
     - run 10 (release 1.1)
   * - sign-off command
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS, hold at FF, SS and TT (ps)
     - +212.2, +13.7, +34.3, +23.9
     - +225.1, +12.9, +31.7, +22.0
   * - die, core, utilization
     - 30,481.5 um2, 240.570 x 120.150 um, 53.02%
     - 30,488.2 um2, 240.624 x 120.150 um, 52.98%
   * - placed cells, synthesized cells
     - 30,232, 26,121
     - 30,151, 26,121
   * - static drop on VDD and VSS (worst at ``u_seg_hist``)
     - 1.82%, 1.56%
     - 1.83%, 1.56%
   * - power on the workload at TT
     - 55.96 mW
     - 55.97 mW
   * - ``clk`` latency and skew at SS, port-register skew
     - 198.7, 21.4, 10.7 ps
     - 189.6, 23.9, 13.4 ps
   * - mutants, control mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - port registers in the strip (check of 1.1)
     - 359 of 360 (``dropping_q`` outside)
     - 360 of 360
   * - layer C error, M2 to M7
     - -7.4, +6.1, -2.8, +3.2, +0.3, -21.1%
     - +9.4, +6.4, -2.8, +3.5, -1.0, -24.9%
   * - layer R error, worst layer; all nets C and R
     - -5.5% (M2); -1.5%, -2.3%
     - +1.1% (M2); +0.2%, +0.4%
   * - hold gaps, clock tree and global route
     - 4.0, 6.3 ps
     - 6.6, 6.8 ps
   * - library hold margins, clock tree and global route
     - 5, 4 ps
     - 12, 10 ps
   * - hand-off check, widest difference at SS, TT, FF
     - 21.9 ps at SS (SS and FF only)
     - 7.6, 4.1, 2.9 ps

The project's scripts all passed but ``rc-correlation``, and each bad
input failed as it must. ``rc-correlation`` failed on M2 (+9.4%), M3
(+6.4%) and M7 (-24.9%), within a percent or two of the prediction, and
stays in ``signoff/pending``. ``make rc-causes`` on this build repeated
run 09's findings (``runs/correlation.rst``, Results of run 10).

CI
==

``.ci/run`` on a clean clone of commit 8a3a850, with an empty HOME,
failed one step (``checks-bad``): on CI's placed netlist the generator of
the unreset bad input stopped at a ``CKINVDCx20`` that placement's repair
had put on the synchronized reset in front of ``tok_last``'s register, and
found no reset to bypass. The generator now counts clock inverters as
repeaters (commit c0c68d7), and the bad input then failed as it must with
2,875 unknown samples. Run 10's own ``xcheck-netlist-bad`` on the final
netlist had passed with the earlier generator.

Not run or not checked
======================

- The DRC deck samples 65 of the die's 325 windows. Three more draws on
  run 10's build (``signoff run signoff/psel.toml --only drc --seed N``
  for N = 2, 3 and 4, each with its own ``--out``) passed with no marker
  beyond the stock rules (76,182, 76,371 and 73,047 stock markers). How
  far the four draws overlap was not counted, so the die is not known to
  be covered whole.
- There is still no timing model of the ``scan_shift`` mode.
- The library's hold margins were judged against this block's gaps only,
  and ``psel`` is built with its own 20 ps, so no layout of psel was
  repaired to the library's 12 and 10 ps. The hand-off level was, and met
  hold with +11.0 ps at FF.
