=========================
Run 09: release 1.0
=========================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from an empty build on
commit 6a566c6, which adds to run 08 the ECO stage's port-buffer pass and
the views it changed. The run took 28 min 39 s. The sign-off command gave
SIGNOFF PASS with 29 checks passed and wrote ``runs/signoff.csv``
(``runs/excerpts/09_signoff.txt`` holds every check's line).

.. code-block:: text

   port buffers added for 1 ports: hist_valid
   cells changed: 1
   added BUFx2_ASAP7_75t_L                                           1
   SIGNOFF PASS psel: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's scripts all passed, each bad input failed as it must, and
``rc-correlation`` failed as listed in ``signoff/pending``: M2 (C -7.4%,
R -5.5%), M3 (C +6.1%) and M7 (C -21.1%) lie outside 5%, M4 to M6 within,
and all nets together at C -1.5% and R -2.3%.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - electrical
     - FAIL, ``hist_valid`` with no port buffer
     - PASS, 13 of 13
   * - setup at SS, hold at FF, SS and TT (ps)
     - +212.2, +13.7, +34.3, +23.9
     - +212.2, +13.7, +34.3, +23.9
   * - die, core, utilization
     - 30,481 um2, 240.570 x 120.150 um, 53.02%
     - the same, 53.02%
   * - placed cells
     - 30,231
     - 30,232
   * - static drop (VDD, worst at ``u_seg_hist``)
     - 1.82%
     - 1.82%
   * - power on the workload at TT
     - 55.96 mW
     - 55.96 mW
   * - ``clk`` latency and skew at SS, port-register skew
     - 198.7, 21.4, 10.7 ps
     - the same
   * - mutants, control mutants
     - 27 of 30, 17 of 20
     - the same
   * - hand-off check
     - PASS
     - PASS

Release 1.0 is this layout. ``signoff run signoff/psel.toml --release``
then ran on the same build and checkout (20 minutes) and compared the
figures with the ``runs/signoff.csv`` just written:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS psel: 30 passed; not applicable: frozen, antenna, levels, faults

Not run: a second DRC over every window (the deck's run samples 65
of 325 windows), and any timing of the TT model at a level.
