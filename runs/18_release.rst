=======================
Run 18: release 1.6
=======================

Release 1.6 holds three builds of the block: psel (800 MHz), which is
release 1.4.1 unchanged, psel_937 (937.5 MHz), which is release 1.5's
speed grade unchanged, and the low-power revision psel_lp, whose signing
run was run 17 (``runs/17_psel_lp.rst``). Run 18 is the release run: ``make
signoff`` of each from an empty build in a shallow clone, with the
specification's folder beside it.

``git clone --depth 1`` of commit 1884b5e into a new folder, with the
specification's folder linked beside the clone before the first sign-off.
Then ``make signoff BLOCK=B THREADS=4 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record`` for B = psel, psel_937 and psel_lp, all three
side by side in the clone's one build folder, each into its own
``build/B``: psel took 34 min 27 s, psel_937 34 min 42 s and psel_lp
40 min 37 s, with CI running beside them for the first 13 minutes. Then
``signoff run CONFIG --release -j 4 --out build/signoff/release...`` for
``psel_eco``, ``psel_937`` and ``psel_lp`` on the same builds, side by
side (19 min 34 s, 19 min 48 s and 18 min 47 s). The whole run took about
65 minutes. The lines below are from
``runs/excerpts/18_signoff.txt``.

.. code-block:: text

   start: the frozen design's routed DEF rebuilt, SHA-256 37a49fa331bb60d29b289889bb792dbad7e79cea0485e80c4c1c9da6495d024d
   SIGNOFF PASS psel_eco: 30 passed; not applicable: antenna, levels, faults, record
   final-def: PASS build/psel/12_eco/psel.def has the release's SHA-256 d4445b1ac70d6751205e7f2f45f35bd9050cf1347edac8785e6001ff04c9053b
   SIGNOFF PASS psel_937: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS psel_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS psel_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS psel_937: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS psel_lp: 30 passed; not applicable: frozen, antenna, levels, faults

What the run showed
===================

- The three builds ran side by side in one build folder, each in its own
  ``build/BLOCK``, and each came out as released. psel's start and final
  routed DEFs have the SHA-256 that ``eco/control/start.txt`` names (release
  1.3's and release 1.4's). psel_937's final routed DEF is run 16's
  (0a7c23d6...), and psel_lp's is run 17's
  (2061c6553b1f26631e188aaae4a29c74176e73f333d81cb022b26174dbdd08b7).
  ``rebuilt`` found psel's six committed views, psel_937's twelve and
  psel_lp's twelve equal to the ones the run wrote.
- The lock: the specification's folder stood beside the clone before the
  first sign-off, so ``lock`` passed in all three runs (psel_eco counts 30
  checks for it, against 29 in run 16).
- ``--record`` wrote the figures that runs 14, 15 and 17 had recorded. The
  clone's ``git status`` was clean after all three, so
  ``runs/signoff.csv`` came out unchanged, and ``record`` passed 17 of 17
  items in each ``--release`` run. All three gave SIGNOFF PASS with
  ``--release`` (31, 30 and 30 checks).
- The layout pictures came out byte for byte as the committed ones:
  ``doc/images/psel_routed.png``, ``doc/images/psel_feco_region.png``,
  ``doc/images/psel_937_routed.png`` and ``doc/images/psel_lp_routed.png``,
  each drawn from its final routed DEF.
- The GDS files differ from earlier builds' only in time stamps. psel_937's
  GDS of this run and of a build of the same commit beside run 17 are the
  same length (73,334,998 bytes) and differ in 1,680 bytes, every one of
  them inside the library's and the 209 structures' header records
  (``BGNLIB``, ``BGNSTR``), which carry the writing time. So run 16's note
  that later GDS files could be compared with its SHA-256 was wrong; a GDS
  is compared by its content, not its checksum.
- Every project check passed in all three runs but the pending ones:
  ``rc-correlation`` on all three and ``hold-trace`` on psel_937 and
  psel_lp (``signoff/pending``), each with the figures of runs 14, 15 and
  17. Every bad input failed as it must (22 in psel's run, 22 in
  psel_937's and 29 in psel_lp's).

CI (``.ci/run``) ran on a full clone of 3d1953c, whose files differ from
1884b5e only by the Makefile target ``hold-trace-banks-bad`` that CI does
not call, with only ``PATH`` and an empty ``HOME`` in the environment:
32 steps passed in 13 min 18 s, beside the three builds.
