================================================
Run 07: first integration of the closing changes
================================================

The first ``make signoff`` (four threads, sign-off at eight jobs) on a tree
that joined every change of this round: the east-column floorplan as it
stood before its last strap rule, layer RC and stage margins from the
kit, the ECO stage, the M8 straps, the ``decoy`` page, the netlist
four-state check and the hand-off check. It ran in a scratch worktree from
an empty build and took 35 minutes. The tree was not committed as such.
The fixes below and the final floorplan followed before run 08.

.. code-block:: text

   FAIL  gatesim      10 of 12 items passed, 818 s
         fail synth/test=workload: fails from seed1: ... watchdog: test workload still running after 400 us
         fail synth/test=framing: fails from seed1: ... bench: 4 dropped pages, expected 5
   FAIL  rebuilt      0 of 4 items passed, 1 s
   FAIL  record       13 of 16 items passed, 0 s
   SIGNOFF FAIL psel (not signed off): 27 passed; failed: gatesim, rebuilt, record
   signoff: checks-bad FAILED
   signoff: rc-correlation FAILED
   signoff: handoff-check FAILED
   signoff: handoff-check-bad FAILED

Each failure and what followed:

* ``gatesim``. From random start seed 1 the synthesized netlist took the
  first beat of the first page at the first ``clk`` edge, before the
  synchronized reset was in effect. The reset then dropped the rest of
  that page, as ``doc/interface.rst`` (Resets) allows, while the bench
  expected the page whole. The bench's page source now presents no beat
  before the engine's reset is in effect. A traced gate-level run showed
  the cause, and the fixed bench passed the workload and framing runs from
  seeds 1 to 3 on this run's synthesized netlist.
* ``rebuilt`` and ``record`` failed because the committed views and
  ``runs/signoff.csv`` still held run 03's layout. Both are renewed from
  the release build.
* ``checks-bad``: the equivalence bad input could not be made, because
  ``hist_valid`` is now driven by an ``INVx2``, which the gate swap did
  not cover. An inverter now becomes a buffer (NOT-EQUIVALENT in 72 s on
  this run's netlist).
* ``handoff-check``: the new strap-length check of the grid step failed the
  hand-off level at 24 to 30%, since the level's straps stop at its
  hardened block. The planned length now leaves out a block that owns the
  layer.
* ``rc-correlation`` failed on M2, M3 and M7 capacitance, as expected
  (``runs/correlation.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
   * - core, die
     - 240.624 x 120.150 um, 30,488 um2
   * - utilization, routed
     - 53.08%
   * - setup at SS, hold at FF and SS
     - +199.7 ps, +15.4 ps, +40.0 ps
   * - static drop
     - 1.83%
   * - placed cells, router and DRC violations
     - 30,481, 0, 0
   * - power on the workload at TT
     - 56.0 mW

The equivalence, four-state (RTL and netlist), scan-shift, SLVT-share,
floorplan (placed and routed), margin-record and abstract checks passed,
and every bad input that could be made failed as it must.
