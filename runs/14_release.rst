=========================
Run 14: release 1.4.1
=========================

Release 1.4.1 is release 1.4's layout, built in the form that the
requirements set for an ECO (``doc/eco.rst``). The frozen design, release
1.3, stands in ``rtl/``, ``tb/``, ``model/`` and ``design.json`` as at its
release commit 89431c1, and the ``CONTROL`` register is two patches in
``eco/control`` that make applies to a copy in the build folder. The
start is the frozen design built by make from the checkout, with no use of
the repository's history.

``git clone --depth 1`` of commit 9956446 into a new folder, then ``make
signoff THREADS=4 SIGNOFF_FLAGS=--record`` from an empty build. The clone
held that one commit. make applied both patches to the copy, built the
frozen design through the ECO repair stage in ``build/start`` and found its
routed DEF equal to run 12's, synthesized the changed RTL from the copy,
and ran the functional ECO, the ECO repair stage, GDS and views. The final
routed DEF has the SHA-256 of release 1.4's, as make rebuilt it from
a21ea7e beside this run, so the layout is release 1.4's, byte for byte.
Run 13's own DEF was not kept, but the views that it committed equal this
run's byte for byte. The run took 42 min 27 s, with other builds beside it.

.. code-block:: text

   start: the frozen design's routed DEF rebuilt, SHA-256 37a49fa331bb60d29b289889bb792dbad7e79cea0485e80c4c1c9da6495d024d
   SIGNOFF PASS psel_eco: 30 passed; not applicable: antenna, levels, faults, record
   final-def: PASS build/psel/12_eco/psel.def has the release's SHA-256 d4445b1ac70d6751205e7f2f45f35bd9050cf1347edac8785e6001ff04c9053b
   signoff: rc-correlation FAILED

The sign-off command passed all 30 checks that it ran
(``runs/excerpts/14_signoff.txt``). ``--record`` wrote the same figures
that run 13 had recorded, so ``runs/signoff.csv`` came out unchanged, and
``rebuilt`` found the committed views equal to the ones that the run wrote
(``cmp`` found all six files byte for byte the same).
The layout picture and the picture of the ECO's region came out byte for
byte as the committed ones.

Release 1.4.1 is this layout. ``signoff run signoff/psel_eco.toml
--release -j 10 --out build/signoff/release`` then ran on the same build
(21 min 20 s):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  frozen       7 of 7 items passed, 348 s
   PASS  drc          3 of 3 items passed, 1246 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS psel_eco: 31 passed; not applicable: antenna, levels, faults

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (release 1.4)
     - run 14 (release 1.4.1)
   * - source of the change, and of the start
     - ``rtl/``; start from a ``git archive`` of 89431c1
     - ``eco/control`` applied to a copy; start from the checkout
   * - start's routed DEF, final routed DEF (SHA-256)
     - 37a49f...; the final DEF not recorded, d4445b... when rebuilt from
       a21ea7e
     - 37a49f..., d4445b...
   * - sign-off command
     - SIGNOFF PASS, 30 checks; 31 with ``--release``
     - SIGNOFF PASS, 30 checks; 31 with ``--release``
   * - setup at SS, hold at FF, SS and TT (ps)
     - +225.9, +13.4, +36.6, +23.0
     - +225.9, +13.4, +36.6, +23.0
   * - die, utilization, placed cells
     - 30,488.2 um2, 53.02%, 30,233
     - 30,488.2 um2, 53.02%, 30,233
   * - static drop on VDD, power on the workload at TT
     - 1.83%, 55.99 mW
     - 1.83%, 55.99 mW
   * - ``bench_page_cycles`` (bit 0, bit 1), mutants
     - 14,979, 14,979; 27 of 30, 17 of 20
     - 14,979, 14,979; 27 of 30, 17 of 20
   * - ECO cells added, removed, resized, moved
     - 117, 90, 0, 0
     - 117, 90, 0, 0
   * - nets in the ECO's report, and the sign-off's ``nets_rerouted``
     - 278 rerouted; 376
     - 278 rerouted, 8 other nets with new wires, 90 deleted, 376 changed
       against the start; 376
   * - layer C error, M3 and M7
     - -5.2%, -20.9%
     - -5.2%, -20.9%

The functional ECO's nets
=========================

Release 1.4's report gave 278 rerouted nets, and the sign-off's frozen
check 376. The difference was traced net by net on run 13's layout,
rebuilt: the sign-off counts every net whose routed wiring differs from
the start's by name, with nets that only one of the two DEFs has. Its help
names the figure and gives no rule, and its report holds no list, so the
rule was found by comparing the DEFs (``scripts/feco_nets.py``), whose
count came to 376 exactly, on the build's DEFs and on the sign-off's own
exports of them.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - in the stage's 278
   * - start nets on a changed cell, whose wires the stage destroyed and
       routed again
     - 161
     - yes
   * - new nets (``feco_net_*``)
     - 117
     - yes
   * - start nets on no changed cell that detailed routing moved around
       the new wires, such as ``_22502_``, ``net1331`` and ``_22786_``
       (small detours on M2 to M4, at most 0.3 um longer)
     - 8
     - no (counted in the 286 nets with new wires, not named)
   * - nets deleted with the swept gates
     - 90
     - no
   * - nets changed by the ECO repair stage, supply wiring, renamed nets
     - 0
     - none

The stage's report was right in what it said, but it left out two kinds
of net. It now counts and names all four (``doc/eco.rst``, Edits), and
``make feco-nets`` checks its lines against the three DEFs. In run 14:

.. code-block:: text

   nets rerouted                               278
   nets with new wires                         286
   other nets with new wires                     8
   nets deleted                                 90
   nets changed against the start              376
   the report's rewired, deleted, changed figures and lines agree with the stage's DEF
   nets whose wiring differs between the stage's DEF and the final DEF: 0

The report's new lines only read the database after the edits. The stage
was run with them on run 13's start and netlist before run 14, and its DEF
was run 13's byte for byte, as it was in run 14.

The changed design from its RTL
===============================

A copy of the same shallow clone, taken before either build began, ran
``make gds FROM_RTL=1 THREADS=4`` from an empty build (4 min 48 s), then
``make signoff FROM_RTL=1 THREADS=4`` on it (37 min 11 s, beside run 14's
release run). It builds the changed RTL from the copy with every step
from the floorplan on, and signs it off with ``signoff/psel_control.toml``.
Every figure equals that of run 13's build from the RTL (on commit
1fb2798, where the change stood in ``rtl/`` and the configuration was
``signoff/psel.toml``), so the new form reproduces it. Its routed DEF's
SHA-256 is adaa1a846277dd4a48bf0997f6fea9fcc969953bc23d25873af70fbad9686e74;
run 13's from-RTL DEF was not recorded by checksum.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13, from the RTL
     - run 14, from the RTL
   * - sign-off command
     - SIGNOFF FAIL, 28 checks passed, ``rebuilt`` and ``record`` failed
     - SIGNOFF FAIL, 28 checks passed, ``rebuilt`` and ``record`` failed
   * - setup at SS, hold at FF, SS and TT (ps)
     - +169.0, +15.2, +38.8, +25.6
     - +169.0, +15.2, +38.8, +25.6
   * - die, utilization, placed cells
     - 30,488.2 um2, 52.94%, 29,957
     - 30,488.2 um2, 52.94%, 29,957
   * - static drop on VDD, power on the workload at TT
     - 1.83%, 55.98 mW
     - 1.83%, 55.98 mW
   * - port-register skew, DRC beyond stock
     - 16.3 ps, 0
     - 16.3 ps, 0
   * - layer C error on M3 and M7, hold gaps at the clock tree and
       global route
     - -5.0%, -24.8%; 3.3, 4.8 ps
     - -5.0%, -24.8%; 3.3, 4.8 ps
   * - ``make handoff-check`` against the committed views
     - 339 port groups out of tolerance
     - 339 port groups out of tolerance

The misses are those of run 13's build from the RTL, with the same cause:
``rebuilt`` and ``make handoff-check`` compare this layout with the
committed views, which are the ECO layout's, and ``record`` finds no row
for ``psel_control`` in ``runs/signoff.csv``, since no run has recorded
this configuration. ``rc-correlation`` failed on M7 alone. Every other
script passed, and every bad input failed as it must.

Earlier releases
================

Beside run 14, ``make gds THREADS=4`` from an empty build on each release
commit, in a worktree of the repository:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - time
     - routed DEF (SHA-256)
   * - 1.0
     - 2f92a7f
     - 5.7 min
     - 911d3fcf875c6a1e3d0aea6b931427957f6d6ee36437bdebcfa2405235cca95e
   * - 1.1
     - b79005b
     - 5.2 min
     - baa15878c31645750c5063434ee3afde90c6581007cbe75e6375c46a6b6ab3eb
   * - 1.2
     - b9152d4
     - 5.1 min
     - 37a49fa331bb60d29b289889bb792dbad7e79cea0485e80c4c1c9da6495d024d
   * - 1.3
     - 89431c1
     - 4.2 min
     - 37a49fa331bb60d29b289889bb792dbad7e79cea0485e80c4c1c9da6495d024d
   * - 1.4
     - a21ea7e
     - 7.1 min (``make eco``)
     - d4445b1ac70d6751205e7f2f45f35bd9050cf1347edac8785e6001ff04c9053b

Releases 1.2 and 1.3 share one routed DEF, as run 12 found. Release 1.4
needs the repository's history to build from its commit, because its
start is a ``git archive`` of 89431c1; its DEF is run 14's. The DEFs of
releases 1.0 and 1.1 were not recorded by checksum before, so these are
the first figures to compare later rebuilds with.

Not run or not checked
======================

- ``rc-correlation`` failed on M3 (-5.2%) and M7 (-20.9%), and the
  library's hold margin at global route stays 0.6 ps short of one
  endpoint's loss (``make hold-trace`` on the build after the run: 9.6 ps
  on ``u_lengths/code_lengths[1175]/SI``, as in runs 11 to 13). Both stay
  in ``signoff/pending`` with their six attempts, as in release 1.4.
- Five of the seven formal proofs of mutant survivors are undecided
  (``make mutant-proofs``, ``eco/control/README.rst``), and
  ``signoff/pending`` lists them as ``mutant_proofs``. The proofs are not
  part of ``make signoff`` and did not run in run 14.
- The sign-off's DRC checked 65 of the die's 325 windows, which held 13 of
  the 117 added cells. The same layout's other draws (seeds 2, 3, 4, 5 and
  11, ``runs/13_release.rst``) were not run again, since the DEF is the
  same.
- The sign-off's rule for ``nets_rerouted`` was found from the counts, not
  read in its code. Cases that this layout does not have (an added net
  left unrouted, a renamed net, a change of segment order alone) were not
  tried against it.
