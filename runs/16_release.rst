=======================
Run 16: release 1.5
=======================

Release 1.5 holds both speed grades: psel (800 MHz), which is release
1.4.1 unchanged, and psel_937 (937.5 MHz), whose signing run was run 15
(``runs/15_psel_937.rst``). Run 16 is the release run that the two grades
ask for: ``make signoff`` of each from an empty build in a shallow clone.

``git clone --depth 1`` of commit 1923991 into a new folder on a new
machine of the same kind as run 15's (15 cores, 47 GB), then, one after
the other, ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` (psel, 20 min
4 s) and ``make signoff BLOCK=psel_937 THREADS=4 SIGNOFF_FLAGS=--record``
(21 min 50 s). Then ``signoff run signoff/psel_eco.toml --release -j 5
--out build/signoff/release`` and ``signoff run signoff/psel_937.toml
--release -j 5 --out build/signoff/release_937`` ran side by side on the
same builds (14 min 0 s and 14 min 18 s). The whole run took 56 min 13 s.
CI (``.ci/run``) ran beside it on a full clone of the same commit, with
only ``PATH`` and an empty ``HOME`` in the environment, and passed all 28
steps in 9 min 19 s. The lines below are from ``runs/excerpts/16_signoff.txt``.

.. code-block:: text

   start: the frozen design's routed DEF rebuilt, SHA-256 37a49fa331bb60d29b289889bb792dbad7e79cea0485e80c4c1c9da6495d024d
   SIGNOFF PASS psel_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   final-def: PASS build/psel/12_eco/psel.def has the release's SHA-256 d4445b1ac70d6751205e7f2f45f35bd9050cf1347edac8785e6001ff04c9053b
   signoff: rc-correlation FAILED
   SIGNOFF PASS psel_937: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: rc-correlation FAILED
   signoff: hold-trace FAILED
   SIGNOFF PASS psel_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS psel_937: 30 passed; not applicable: frozen, antenna, levels, faults

What the run showed
===================

- psel is release 1.4.1 to the byte. make rebuilt the frozen design's
  routed DEF with the SHA-256 that ``eco/control/start.txt`` names, and the
  final routed DEF with release 1.4's. ``psel_eco`` gave SIGNOFF PASS, and
  31 checks passed with ``--release``.
- psel_937 is run 15's layout. ``rebuilt`` found all twelve committed views
  in ``views/psel_937`` (LEF, five timing models, netlist, three SPEFs
  and two SDCs) equal to the ones the run wrote, and the layout picture
  came out byte for byte as ``doc/images/psel_937_routed.png``. Its final
  routed DEF has the SHA-256
  0a7c23d699b75c447e22e2215c102ccb2699109d805e870ffad529f39f0bf75a and its
  GDS ff5aeed397c4c3e065e5bb15607358538dc6064e3e8daf857171d99c0a187b05.
  Run 15 recorded neither, so later rebuilds compare with these.
- Both ``--record`` runs wrote the figures that runs 14 and 15 had
  recorded. The clone's ``git status`` was clean after both, so
  ``runs/signoff.csv`` came out unchanged. ``record`` then passed 17 of 17
  items in both ``--release`` runs.
- The layout pictures came out byte for byte as the committed ones:
  ``doc/images/psel_routed.png`` (``build/psel/12_eco/psel.png``),
  ``doc/images/psel_feco_region.png`` and
  ``doc/images/psel_937_routed.png`` (``build/psel_937/13_gds/psel.png``).
- The lock: the clone had no specification folder beside it when psel's
  ``make signoff`` ran, so its ``lock`` check reads not applicable there.
  The folder was linked beside the clone before psel_937's sign-off began.
  ``lock`` then passed in psel_937's run (3 of 3 items) and in both
  ``--release`` runs (2 of 2 for psel, 3 of 3 for psel_937). ``signoff
  lock`` passed in CI.

Every figure of both grades that the signing runs recorded equals theirs:

.. list-table::
   :header-rows: 1

   * - figure
     - psel, run 14
     - psel, run 16
     - psel_937, run 15
     - psel_937, run 16
   * - sign-off command; with ``--release``
     - PASS, 30 checks; 31
     - PASS, 29 checks (``lock`` not applicable); 31
     - PASS, 29 checks; not run
     - PASS, 29 checks; 30
   * - setup at SS, hold at FF (ps)
     - +225.9, +13.4
     - +225.9, +13.4
     - +124.1, +13.6
     - +124.1, +13.6
   * - die, utilization, placed cells
     - 30,488 um2, 53.02%, 30,233
     - 30,488 um2, 53.02%, 30,233
     - 30,488 um2, 53.01%, 30,218
     - 30,488 um2, 53.01%, 30,218
   * - static drop on VDD and VSS
     - 1.83%; VSS not in run 14's record
     - 1.83%, 1.56%
     - 1.27%, 0.97%
     - 1.27%, 0.97%
   * - power on the workload at TT
     - 55.99 mW
     - 55.99 mW
     - 65.43 mW
     - 65.43 mW
   * - SLVT cells (``vt-share``)
     - 148 (0.5%)
     - 148 (0.5%)
     - 383 (1.3%)
     - 383 (1.3%)
   * - layer C error on M3 and M7
     - -5.2%, -20.9%
     - -5.2%, -20.9%
     - -5.3%, -25.0%
     - -5.3%, -25.0%
   * - worst setup path by group at sign-off (``path-groups``): tree,
       ports, window (ps)
     - not run
     - not run
     - +124.1, +124.4, +163.1
     - +124.1, +124.4, +163.1

The project's checks
====================

Every project script that ``make signoff`` runs for each grade ran, and
every bad input failed as it must. Two checks failed, both standing in
``signoff/pending`` and both as in runs 14 and 15:

- ``rc-correlation`` on both grades: M3 and M7 miss 5% (rows
  ``rc_correlation_M3`` and ``rc_correlation_M7``).
- ``hold-trace`` on psel_937: the trace's sessions read a worst hold at FF
  of 18.95 and 19.83 ps where the clock tree and global route steps
  reported 19.2 and 20.0 ps (row ``hold_trace_sessions``). After the run,
  a session on the clock tree's database found the clock tree's part of
  the cause, and a copy of the global route step, run again with a path
  report added, placed the global route's part in the parasitics that a
  session estimates from the saved routes; both are written in
  ``runs/15_psel_937.rst`` (Margins and layer RC). Why the saved routes
  estimate differently was not found.

``make hold-trace THREADS=4`` on psel's build in the same clone, after
the run, passed its own check and gave run 14's figures: 9.6 ps lost at
global route on ``u_lengths/code_lengths[1175]/SI``, 0.6 ps more than the
library's 9 ps (row ``hold_margin_endpoints``).

What was not run
================

- The build of the changed RTL from scratch (``make signoff FROM_RTL=1``)
  was not repeated; its row ``from_rtl_build`` stands from run 14.
- ``make mutant-proofs`` was not run in full; CI ran its two proved
  proofs and the bad input. The five undecided survivors stay in the row
  ``mutant_proofs``.
