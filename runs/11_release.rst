=========================
Run 11: release 1.2
=========================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from an empty build on
commit b9152d4, the first build of flow library 1.2. The RTL is the one
frozen at e50db84, and the testbench and constraints are those of release
1.1. The run took 34 min 54 s. The sign-off command gave SIGNOFF PASS with
29 checks passed and wrote ``runs/signoff.csv``
(``runs/excerpts/11_signoff.txt`` holds every check's line and the
project's scripts).

.. code-block:: text

   SIGNOFF PASS psel: 29 passed; not applicable: frozen, antenna, levels, faults, record
   pass port strip: 360 port registers found from 232 of 233 ports, 360 inside and 0 outside; not found for 1 port (listed); 0 other cells inside
   global route  hold  library    9       19.9         13.4      6.5  PASS
   handoff-check: PASS every port group within tolerance
   handoff-check scan_shift: PASS every port group within tolerance
   signoff: rc-correlation FAILED

Release 1.2 is this layout. ``signoff run signoff/psel.toml --release -j
10 --out build/signoff/release`` then ran on the same build and checkout
(17 min 42 s) and compared the figures with the ``runs/signoff.csv`` just
written:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS psel: 30 passed; not applicable: frozen, antenna, levels, faults

What changed
============

Flow library 1.2 takes layer C at the block's own routed density from the
global route on, derives the stage margins again at that density, and
writes scan shift timing models beside the functional ones
(``flow/README.rst``, Version). Two builds came before this run:

- A trial build of the working tree on eb9e081 with the flow files of
  3c53cf0 (``make gds views``, then ``make signoff``) reached SIGNOFF FAIL
  only on ``rebuilt``, because the committed views were still release
  1.1's. Its ``rc-correlation`` read what run 11 reads below, as the
  correlation record predicted before it was extracted, and its
  ``margin-record`` passed every line.
- ``make gds views`` on commit ad72229 wrote the views that commit b9152d4
  holds, the scan shift models among them. Run 11 rebuilt the same routed
  DEF as the trial build and the same views byte for byte, and
  ``rebuilt`` passed on all six views.

The density step gave the same values as on run 10's databases, because
placement and the clock tree take the kit's values as before and built
the same layout up to the clock tree. The global route step then repaired
against the new values. It inserted 421 hold buffers (366 in run 10), and
the routed layout reads 53.02% (52.98%). The ECO stage changed nothing.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (release 1.1)
     - run 11 (release 1.2)
   * - sign-off command
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS, hold at FF, SS and TT (ps)
     - +225.1, +12.9, +31.7, +22.0
     - +226.1, +13.4, +36.1, +23.0
   * - die, core, utilization
     - 30,488.2 um2, 240.624 x 120.150 um, 52.98%
     - 30,488.2 um2, 240.624 x 120.150 um, 53.02%
   * - placed cells, synthesized cells
     - 30,151, 26,121
     - 30,206, 26,121
   * - static drop on VDD and VSS (worst at ``u_seg_hist``)
     - 1.83%, 1.56%
     - 1.83%, 1.56%
   * - power on the workload at TT (macros' own, added to the macros,
       standard cells)
     - 55.97 mW (27.24, 20.00, 8.73)
     - 55.99 mW (27.24, 20.00, 8.75)
   * - ``clk`` latency and skew at SS, port-register skew
     - 189.6, 23.9, 13.4 ps
     - 189.3, 23.9, 13.7 ps
   * - mutants, control mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - layer C error, M2 to M7
     - +9.4, +6.4, -2.8, +3.5, -1.0, -24.9%
     - -1.5, -5.2, -4.3, +1.3, +1.6, -20.9%
   * - layer R error, worst layer; all nets C and R
     - +1.1% (M2); +0.2%, +0.4%
     - +1.1% (M2); -3.7%, +0.4%
   * - hold gaps, clock tree and global route
     - 6.6, 6.8 ps
     - 6.1, 6.5 ps
   * - library hold margins, clock tree and global route
     - 12, 10 ps
     - 12, 9 ps (global route at the block's density)
   * - hand-off check, widest group difference at SS, TT, FF
     - 7.6, 4.1, 2.9 ps (functional mode)
     - 7.5, 4.5, 3.5 ps (functional), 7.5 and 3.5 ps (scan shift, SS
       and FF)

The project's scripts all passed but ``rc-correlation``, and each bad
input failed as it must, the new shift model without the ``scan_in[0]``
setup arc among them (``FAIL scan_shift SS setup scan_in[0]: block
7246.8, model -``). ``rc-correlation`` failed on M3 (-5.2%) and M7
(-20.9%), as predicted (``runs/correlation.rst``, Results of run 11), and
both stay in ``signoff/pending``.

The hand-off level, built by the same library with no edit, took its own
routed density: C of 0.095 to 0.157 fF/um on its sparse layers, and hold
margins of 8 and 6 ps. Its own timing after routing read +675.2 ps setup
and +41.0 ps hold at SS, and +16.5 ps hold at FF.

Records repeated on this build
==============================

``make hold-trace``, ``make neighbour-census`` and their bad inputs ran on
run 11's build after the run (``runs/margins.rst`` and
``runs/correlation.rst`` quote them). The trace's worst per-endpoint loss
at global route was 9.6 ps (``u_lengths/code_lengths[1175]/SI``), 0.6 ps
more than the library's margin at the block's density and well inside the
block's 20 ps. At the clock tree step the port paths of ``ring_in_data``
lost up to 21.5 ps, which the global route step repaired again. These
losses are not judged by ``margin-record``, which compares the worst
slacks, and they stand in ``signoff/pending`` (``hold_margin_endpoints``).

Not run or not checked
======================

- The DRC deck samples 65 of the die's 325 windows, as before. Two more
  draws on run 11's build (``signoff run signoff/psel.toml --only drc
  --seed N`` for N = 2 and 3, each with its own ``--out``) passed with no
  marker beyond the stock rules (75,645 and 76,369 stock markers). How far
  the draws overlap was not counted.
- The shift models have no TT corner, and ``scan_en`` switching between
  shift and capture is not timed (``doc/integration.rst``).
- No layout of psel was repaired to the library's hold margins, because
  psel keeps its own 20 ps. The hand-off level was.
