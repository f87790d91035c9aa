=======================
Run 21: release 1.7
=======================

Release 1.7 holds five builds of the block: psel (800 MHz), which is
release 1.4.1 unchanged, psel_937, release 1.5's speed grade unchanged,
psel_lp, release 1.6's low-power revision unchanged, the tape-out base
psel_a0, whose signing run was run 19 (``runs/19_psel_a0.rst``), and its
metal-only revision psel_a1, whose signing run was run 20
(``runs/20_psel_a1.rst``). Run 21 is the release run: ``make signoff`` of
each from an empty build in a shallow clone, with the specification's
folder beside it.

``git clone --depth 1`` of commit 3ad86da into a new folder, with the
specification's folder copied beside the clone before the first sign-off.
Then ``make signoff BLOCK=B THREADS=4 SIGNOFF_JOBS=3
SIGNOFF_FLAGS=--record`` for B = psel, psel_937, psel_lp, psel_a0 and
psel_a1, all five side by side in the clone's one build folder, each into
its own ``build/B`` and each followed by ``signoff run CONFIG --release -j
3 --out build/signoff/release_B`` on the same build. The sign-offs took
39 min 35 s (psel), 39 min 41 s (psel_937), 49 min 11 s (psel_lp), 49 min
34 s (psel_a0) and 55 min 46 s (psel_a1, which builds psel_a0 again in its
own start folder), and the release runs 26 to 30 minutes after them; the
whole run took 82 minutes. The lines below
are from ``runs/excerpts/21_signoff.txt``.

.. code-block:: text

   start: the frozen design's routed DEF rebuilt, SHA-256 37a49fa331bb60d29b289889bb792dbad7e79cea0485e80c4c1c9da6495d024d
   SIGNOFF PASS psel_eco: 30 passed; not applicable: antenna, levels, faults, record
   final-def: PASS build/psel/12_eco/psel.def has the release's SHA-256 d4445b1ac70d6751205e7f2f45f35bd9050cf1347edac8785e6001ff04c9053b
   SIGNOFF PASS psel_937: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS psel_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS psel_a0: 29 passed; not applicable: frozen, antenna, levels, faults, record
   start: psel_a0's routed DEF rebuilt, SHA-256 2cc80c95dfdad6b0436a8c34ac887e997964ad2d2bf30a1930af3d1d5e3ef816
   SIGNOFF PASS psel_a1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS psel_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS psel_937: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS psel_lp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS psel_a0: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS psel_a1: 31 passed; not applicable: antenna, levels, faults

What the run showed
===================

- The five builds ran side by side in one build folder and each came out
  as its signing run: psel's start and final routed DEFs have the SHA-256
  of ``eco/control/start.txt`` (release 1.3's and release 1.4's,
  d4445b1a...), psel_937's final DEF is run 16's (0a7c23d6...), psel_lp's
  run 17's (2061c655...), psel_a0's run 19's (2cc80c95...) and psel_a1's
  run 20's (25e3baa2...). psel_a1's own start, psel_a0 rebuilt in
  ``build/psel_a1/start``, has psel_a0's DEF as ``eco/a1/base.txt``
  asks. ``rebuilt`` found every committed view equal to the one the run
  wrote (psel 6, each other build 12).
- The lock: the specification's folder stood beside the clone before the
  first sign-off, so ``lock`` passed in all five runs.
- ``--record`` wrote the figures that runs 14, 15, 17, 19 and 20 had
  recorded: the clone's ``git status`` was clean after all five, so
  ``runs/signoff.csv`` came out unchanged.
- The layout pictures came out byte for byte as the committed ones
  (``doc/images/psel_routed.png``, ``psel_feco_region.png``,
  ``psel_937_routed.png``, ``psel_lp_routed.png`` and
  ``psel_a0_routed.png``).
- psel_a1's checks ran in full here, ``gds-layers`` among them, which
  failed in run 20 on its own make rule: the 418,389 cell references below
  the first metal are psel_a0's, and the GDS differs on M1 to M7 and V1 to
  V6.
- The project's checks failed as in the signing runs and nowhere else:
  ``rc-correlation`` on every build (M3 and M7 on psel, psel_937 and
  psel_lp, M7 on psel_a0 and psel_a1) and ``hold-trace`` on psel_937,
  psel_lp, psel_a0 and psel_a1 (its session check, pending
  ``hold_trace_sessions``; psel's sign-off does not run it). ``make signoff`` therefore exits non-zero on
  each, as in run 18.
