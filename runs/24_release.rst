=======================
Run 24: release 1.8
=======================

Release 1.8 holds six builds of the block: psel (release 1.4.1), psel_937
(release 1.5), psel_lp (release 1.6), psel_a0 and psel_a1 (release 1.7),
all unchanged, and the second die's base psel_b0, whose signing run was
run 23 (``runs/23_psel_b0.rst``). Run 24 is the release run: ``make
signoff`` of each from an empty build in a shallow clone, with the
specification's folder beside it.

``git clone --depth 1`` of commit 3450651 into a new folder under
``/var/cache``, with the specification's folder copied beside the clone
before the first sign-off. Then ``make signoff BLOCK=B THREADS=4
SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` for the six builds, all side by
side in the clone's one build folder, each into its own ``build/B`` and
each followed by ``signoff run CONFIG --release -j 3 --out
build/signoff/release_B`` on the same build. The sign-offs with their
checks took 43 min 19 s (psel), 42 min 5 s (psel_937), 55 min 1 s
(psel_lp), 56 min 34 s (psel_a0), 62 min 31 s (psel_a1, which builds
psel_a0 again in its own start folder) and 52 min 1 s (psel_b0), and the
release runs 30 to 38 minutes after them; the whole run took 92 min 36 s
on 15 cores with 24 layout threads asked for. The lines below are from
``runs/excerpts/24_signoff.txt``.

.. code-block:: text

   psel: start: the frozen design's routed DEF rebuilt, SHA-256 37a49fa331bb60d29b289889bb792dbad7e79cea0485e80c4c1c9da6495d024d
   psel: SIGNOFF PASS psel_eco: 30 passed; not applicable: antenna, levels, faults, record
   psel: final-def: PASS build/psel/12_eco/psel.def has the release's SHA-256 d4445b1ac70d6751205e7f2f45f35bd9050cf1347edac8785e6001ff04c9053b
   psel_937: SIGNOFF PASS psel_937: 29 passed; not applicable: frozen, antenna, levels, faults, record
   psel_lp: SIGNOFF PASS psel_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   psel_a0: SIGNOFF PASS psel_a0: 29 passed; not applicable: frozen, antenna, levels, faults, record
   psel_a1: start: psel_a0's routed DEF rebuilt, SHA-256 2cc80c95dfdad6b0436a8c34ac887e997964ad2d2bf30a1930af3d1d5e3ef816
   psel_a1: SIGNOFF PASS psel_a1: 30 passed; not applicable: antenna, levels, faults, record
   psel_b0: SIGNOFF PASS psel_b0: 29 passed; not applicable: frozen, antenna, levels, faults, record
   psel --release: SIGNOFF PASS psel_eco: 31 passed; not applicable: antenna, levels, faults
   psel_937 --release: SIGNOFF PASS psel_937: 30 passed; not applicable: frozen, antenna, levels, faults
   psel_lp --release: SIGNOFF PASS psel_lp: 30 passed; not applicable: frozen, antenna, levels, faults
   psel_a0 --release: SIGNOFF PASS psel_a0: 30 passed; not applicable: frozen, antenna, levels, faults
   psel_a1 --release: SIGNOFF PASS psel_a1: 31 passed; not applicable: antenna, levels, faults
   psel_b0 --release: SIGNOFF PASS psel_b0: 30 passed; not applicable: frozen, antenna, levels, faults

What the run showed
===================

- Each build came out as its signing run, its final routed DEF byte for
  byte: psel d4445b1a... (release 1.4's), psel_937 0a7c23d6... (run 16),
  psel_lp 2061c655... (run 17), psel_a0 2cc80c95... (run 19), psel_a1
  25e3baa2... (run 20) and psel_b0 c6e14ab0... (run 23). The changes of
  the flow library's version 1.8 (the joint strap moves, the row cuts,
  the spare flops' leaves and the spare report's line) left the five
  released layouts unchanged. ``rebuilt`` found every committed view equal
  to the one the run wrote.
- The lock: the specification's folder stood beside the clone before the
  first sign-off, so ``lock`` passed in all six runs.
- ``--record`` wrote the figures that runs 14, 15, 17, 19, 20 and 23 had
  recorded: the clone's ``git status`` was clean after all six, so
  ``runs/signoff.csv`` came out unchanged, and the routed pictures of psel,
  psel_937, psel_lp, psel_a0 and psel_b0 came out byte for byte as the
  committed ones.
- The project's checks after each sign-off passed, with their bad inputs,
  except those with pending rows: ``rc-correlation`` on all six (M7) and
  ``hold-trace`` on all but psel (its session check). ``scan-sim-bad``,
  which failed on psel_b0 in run 23, failed on chain 3 on all six builds
  as it must, with the chain walk of 3450651.
- ``make signoff`` exits with status 2 on each build because of those two
  targets; the sign-off verdicts are as above.

What was not run
================

- CI is not part of the release run; it ran on the final commit of main
  (README, section Building and testing).
