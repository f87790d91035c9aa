=======================================
Run 05: the ECO step on run 03's layout
=======================================

The flow gained an ECO step (``12_eco``) between routing and the GDS, and the GDS and views
moved to ``13_gds`` and ``14_views``. We ran it on a copy of run 03's build, with the changes of
this record on top of commit ea4cfbb, then the GDS and the views, the whole sign-off command,
the project's checks on the ECO step's netlist, and ``make eco-demo``. The flow README
(section ECO) describes the step.

THREADS enters every stage's hash, so ``THREADS=2`` would have rerun the flow from synthesis.
We held the routed database of run 03 with make's ``-o`` and ran only the new steps at two
threads::

   make -o build/psel/11_route/psel.odb gds views THREADS=2
   signoff run signoff/psel.toml --out build/signoff/eco-check -j 4
   make -o build/psel/11_route/psel.odb checks CHECK_STAGE=12_eco THREADS=2
   make -o build/psel/11_route/psel.odb eco-demo THREADS=2

Extraction
==========

Before the step was written, we timed run 03's routed database three ways in one session of
the router: the timer's own extraction, the same after setting the cut resistances to
sign-off's values, and the plain extraction written as SPEF and read back for each scene. The
three agreed to 0.01 ps. The cut resistances in the database already equalled sign-off's on
V1 to V8. The step uses the third way, because the plain extraction stops on an open.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - flow, extracted
     - sign-off, run 03
   * - setup at SS
     - +194.0
     - +198.7
   * - hold at SS
     - +43.6
     - +44.9
   * - hold at FF
     - +14.8
     - +14.6

The 4.7 ps of setup was not traced. The flow times both modes at SS and FF in one session,
and sign-off each mode and corner in a session of its own.

The step on run 03
==================

psel's ECO targets are 0 ps of setup and 6 ps of hold (``flow/psel/eco.tcl``), and the
routed design meets both, so the step changed nothing. Its DEF is byte for byte the routed
DEF (sha256 e43871711a2273fd, as in run 03). The step took 54 s and its picture 14 s.
From ``build/psel/12_eco/reports/eco.txt``:

.. code-block:: text

   targets: setup 0 ps, hold 6 ps
   design repair not run: no limit violation
   setup repair not run: worst setup slack 194.0 ps
   hold repair not run: worst hold slack 14.8 ps
   no repair needed: 0 cells changed
   ...
   router violations 0, antenna violations 0

The first version of the step called hold repair whatever the slack. The router's hold repair
pads endpoints that meet the target narrowly, and it added 23 buffers and resized 2, which
raised hold at FF from +14.8 to +17.6 ps on a layout that needed nothing. Repair now runs only
for a target that is missed. That version also took every net of a memory for rerouting when
one of its pins moved to a hold buffer, which gave 1,535 nets for 25 changed cells. Only the
nets of changed pins are taken now.

Sign-off
========

Sign-off read ``build/psel/12_eco/psel.def`` and ``build/psel/13_gds/psel.gds`` and gave
**SIGNOFF FAIL**: 28 checks passed and ``goals`` failed on the die area, 32,230 um2 against the
30,500 um2 that the lock now sets. The layout is run 03's, so this is the outline goal that
came with the lock after run 03, not an effect of the ECO. No pending row covers it.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 842 s
   PASS  routing      6 of 6 items passed, 1469 s
   PASS  drc          3 of 3 items passed, 2253 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 32230 (at most 30500)
   SIGNOFF FAIL psel (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Setup was +198.7 ps at SS, hold +44.9 ps at SS, +28.1 ps at TT and +14.6 ps at FF in both
modes, with no router or DRC violation, all as in run 03. The run took 39 minutes beside other
jobs on the machine.

On ``CHECK_STAGE=12_eco`` the tools, SLVT share, four-state, scan-shift and equivalence checks
passed (equivalence in 18 s). ``check-final`` and ``margin-record`` passed against this
sign-off run, and ``rc-correlation`` failed on the layer capacitance, as in run 03 and in
``signoff/pending``. The bad-input targets were not rerun.

Demonstration
=============

``make eco-demo`` raises the hold target to the 20 ps kept before routing, in a scratch copy of
the block settings, and runs the step on the same routed database. Hold repair found 68
endpoints under 20 ps and the step routed the result clean. It took 84 s.

.. list-table::
   :header-rows: 1

   * - figure
     - routed (run 03)
     - after the demonstration ECO
   * - hold at FF
     - +14.8 ps
     - +19.6 ps
   * - hold at SS
     - +43.6 ps
     - +53.4 ps
   * - setup at SS
     - +194.0 ps
     - +194.1 ps
   * - cells added (BUFx2 and BUFx4, RVT)
     -
     - 1,280
   * - cells resized
     -
     - 111
   * - existing cells moved
     -
     - 0
   * - nets rerouted
     -
     - 2,734
   * - router and antenna violations
     - 0
     - 0
   * - utilization
     - 50.11%
     - 50.43%

Hold at FF ended 0.4 ps short of the 20 ps target, since repair works on estimates of the new
wires. With the target left at psel's 6 ps (``ECO_DEMO_HOLD_MARGIN=6``) the target failed as it
must, with "the ECO step changed nothing under a hold target of 6 ps".

We also ran sign-off's slack, electrical, routing, placement and clocks checks on the
demonstration's DEF, through a copy of ``signoff/psel.toml`` in the build folder whose
``[files]`` name the demonstration's DEF and GDS (``--out build/signoff/eco-demo``). All five
passed, with setup at +196.3 ps at SS and hold at +54.0 ps at SS and +19.8 ps at FF, 31,568
placed cells and no router violation. The other checks, drc and lvs among them, were not run on
this layout.

Open
====

* The whole sign-off fails on ``goals`` (die area 32,230 um2 against 30,500 um2), which no
  pending row covers. The outline comes from the floorplan, which the ECO step does not change.
* Only five of sign-off's checks were run on the demonstration's layout.
* The step fails on a router error but does not retry. A detailed route that stops on a pin
  without access, on nets that were not touched, would need their wires destroyed and a second
  route. This did not happen here.
* ``nets with new wires`` compares each net's wire length and segment count, so a neighbour
  that the router moved without changing either is not counted.
