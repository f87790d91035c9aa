=========================
Run 12: release 1.3
=========================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from an empty build on
commit 89431c1, the first build of flow library 1.3. The RTL is the one
frozen at e50db84, and the testbench and constraints are those of release
1.2. The run took 41 min 32 s, with the rebuilds of the three earlier
releases beside it. The sign-off command gave SIGNOFF PASS with 29 checks
passed, and ``runs/signoff.csv`` came out unchanged
(``runs/excerpts/12_signoff.txt`` holds every check's line and the
project's scripts).

.. code-block:: text

   SIGNOFF PASS psel: 29 passed; not applicable: frozen, antenna, levels, faults, record
   global route  hold  library    9       19.9         13.4      6.5  PASS
   layers beyond 5%: M2 +7.8%, M4 -9.2%, M7 -21.9%
   every cell in the strip belongs to the group port_strip or is a tap
   handoff-check: PASS every port group within tolerance
   signoff: rc-correlation FAILED

Release 1.3 is this layout. ``signoff run signoff/psel.toml --release -j
10 --out build/signoff/release`` then ran on the same build and checkout
(18 min 58 s) and compared the figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS psel: 30 passed; not applicable: frozen, antenna, levels, faults

What changed
============

Flow library 1.3 changes no step (``flow/README.rst``, Version). Its work
was the sixth attempt at the layer C, the router's own forecast from the
kit's extraction rules, which was judged on run 11's global route before
this run and not taken (``runs/correlation.rst``, sixth attempt). The
project gained ``make rc-estimates``, which repeats that judgment on any
build, and ``make strip-census``, which counts the port strip of the
routed DEF (``doc/design_review.rst``, R8 and R9 on the outline of run
09). ``make signoff`` now runs both with their bad inputs.

Because no step changed, run 12 wrote run 11's databases and routed DEF
byte for byte from global route to the ECO stage, and the same views. The
GDS differs from run 11's only in its header's time stamp. Every figure
in the signing run's ``report.json`` equals run 11's but the RTL
simulation's run time.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (release 1.2)
     - run 12 (release 1.3)
   * - sign-off command
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS, hold at FF, SS and TT (ps)
     - +226.1, +13.4, +36.1, +23.0
     - +226.1, +13.4, +36.1, +23.0
   * - die, utilization, placed cells
     - 30,488.2 um2, 53.02%, 30,206
     - 30,488.2 um2, 53.02%, 30,206
   * - static drop on VDD and VSS
     - 1.83%, 1.56%
     - 1.83%, 1.56%
   * - power on the workload at TT
     - 55.99 mW
     - 55.99 mW
   * - layer C error, M2 to M7 (verdict)
     - -1.5, -5.2, -4.3, +1.3, +1.6, -20.9%
     - -1.5, -5.2, -4.3, +1.3, +1.6, -20.9%
   * - the kit's rules at global route, M2 to M7 (record)
     - +7.8, -3.1, -9.2, -0.6, +0.4, -21.9% (judged before the run)
     - +7.8, -3.1, -9.2, -0.6, +0.4, -21.9%
   * - mean ``clk`` arrival against extraction at FF, layer values and
       rules
     - +14.2 ps, -0.0 ps
     - +14.2 ps, -0.0 ps
   * - hold gaps, clock tree and global route
     - 6.1, 6.5 ps
     - 6.1, 6.5 ps
   * - worst traced hold loss at global route (``hold-trace``)
     - 9.6 ps against the library's 9 ps
     - 9.6 ps against the library's 9 ps
   * - port strip (``strip-census``)
     - not counted in the run
     - 1,694 cells, 232.2 um2 (9.7%), all in the strip's group or taps
   * - hand-off check, widest group difference at SS, TT, FF
     - 7.5, 4.5, 3.5 ps (functional), 7.5 and 3.5 ps (scan shift)
     - the same reports, byte for byte

The project's scripts all passed but ``rc-correlation``, and each bad
input failed as it must, the two new ones among them
(``rc-estimates-bad: failed on the M4 capacitance`` and
``strip-census-bad: failed on the moved gate``). ``rc-correlation``
failed on M3 (-5.2%) and M7 (-20.9%), as predicted before the run
(``runs/correlation.rst``, Prediction for run 12). Both stay in
``signoff/pending`` with all six attempts, and so does
``hold_margin_endpoints`` with run 12's figures (``runs/margins.rst``,
Margins of flow library 1.3). ``make hold-trace``, ``neighbour-census``,
``rc-census-model`` and their bad inputs ran on the build after the run
and read as on run 11, the census line for line.

Earlier releases
================

Beside run 12, ``make gds THREADS=4`` from an empty build on each earlier
release's commit wrote, byte for byte, run 11's routed DEF from b9152d4
(release 1.2, 8 min), run 10's from b79005b (release 1.1, 5.5 min), and
from 2f92a7f (release 1.0, 5.4 min) the DEF of its earlier rebuild, with
the ECO step's ``BUFx2`` on ``hist_valid`` (``runs/README.rst``).

Not run or not checked
======================

- The DRC deck samples 65 of the die's 325 windows, as before. No other
  draw was run on run 12, whose GDS holds run 11's layout.
- The router's own extraction was not compared with the sign-off's in a
  kept target, so how far its forecast follows either is not recorded.
- The loads of the strip's other gates were not traced on run 12
  (``doc/design_review.rst``, R8 and R9 on the outline of run 09).
- The shift models have no TT corner, and ``scan_en`` switching between
  shift and capture is not timed (``doc/integration.rst``).
