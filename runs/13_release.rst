=========================
Run 13: release 1.4
=========================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from an empty build on
commit a21ea7e, the first build of flow library 1.4. Release 1.4 adds the
``CONTROL`` register (``doc/interface.rst``, Registers) to release 1.3's
routed layout as a functional ECO (``doc/eco.rst``). The run rebuilt
release 1.3 from commit 89431c1 in ``build/start``, found its routed DEF
equal to run 12's by SHA-256, synthesized the new RTL with the library's
unchanged settings, and brought the changed registers' cones into the
routed layout. The library's ECO repair stage, GDS and views followed as in
every build. The run took 49 min 42 s, with the build from the RTL and
the rebuilds of releases 1.0 to 1.2 beside it. The sign-off command ran
the ECO's own configuration, ``signoff/psel_eco.toml``, and gave SIGNOFF
PASS with 30 checks passed (``runs/excerpts/13_signoff.txt``).

.. code-block:: text

   start: routed DEF of 89431c1 rebuilt, SHA-256 37a49fa331bb60d29b289889bb792dbad7e79cea0485e80c4c1c9da6495d024d
   PASS  frozen       7 of 7 items passed, 286 s
   figures: ... cells_added=117 cells_removed=90 cells_resized=0 cells_moved=0 nets_rerouted=376
   SIGNOFF PASS psel_eco: 30 passed; not applicable: antenna, levels, faults, record
   frozen-except: PASS 91 names, the ECO's removed cells and new registers, and no other
   signoff: rc-correlation FAILED

Release 1.4 is this layout. ``signoff run signoff/psel_eco.toml --release
-j 10 --out build/signoff/release`` then ran on the same build, with the
figures that run 13 recorded in ``runs/signoff.csv`` (24 min 56 s):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  frozen       7 of 7 items passed, 378 s
   PASS  drc          3 of 3 items passed, 1370 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS psel_eco: 31 passed; not applicable: antenna, levels, faults

The functional ECO
==================

The RTL change touches four kinds of register: the new
``u_regs/control_fixed_pass_a``, the sixteen ``u_regs/rsp_data`` bits and
``u_regs/rsp_error`` (the read and write decode of 0x07), and
``u_seq/fixed_load`` (the reload of the fixed code). The block lists them
in ``flow/psel/eco.tcl``, and the stage found no other register that the
two netlists don't share. It swept the 90 gates that only the old cones
used, copied the 116 gates of the new cones in, and made the new register
a scan flop (``SDFHx1``). That register takes the clock and scan enable of
its nearest scan register on the ungated ``clk`` tree,
``u_seq/clear_start``, 1.8 um away, and follows it in chain 3, which grows
from 867 to 868 flops. No start cell moved or changed size.

.. code-block:: text

   cells added                                 117
   cells removed                                90
   cells resized                                 0
   cells moved                                   0
   cells connected anew                         19
   nets rerouted                               278
   nets with new wires                         286

   Timing (ps)                  WNS before  WNS after TNS before  TNS after
   func SS setup                     212.0      211.8        0.0        0.0
   func SS hold                       37.5       37.6        0.0        0.0
   func FF hold                       14.1       14.1        0.0        0.0
   scan_shift SS setup              6994.6     6994.5        0.0        0.0

The stage's own count of rerouted nets (278, and 286 with the neighbours
that the router moved too) differs from the sign-off's frozen figure
(376), which compares every wire of the start's DEF with the ECO's. The
timing is the router's after its extraction. The repair stage after it
found nothing to repair (setup +211.8 ps, hold +14.1 ps against its 6 ps
target), so it changed no cell, and the sign-off read the same layout at
+225.9 ps and +13.4 ps. ``doc/images/psel_feco_region.png`` shows the
region of the new cells (x 120.5 to 196.7 um, y 23.6 to 57.9 um), with
the new cells picked out. Most sit in one cluster beside ``u_regs``, west
of the head table, and the rest lie on the paths to ``u_seq``.

The trial build before this run, on commit 099d4cf with the step's wait
for the netlist added, wrote the same functional ECO and final DEF byte
for byte, and its sign-off without the bench's checks and DRC passed every
check that it ran.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (release 1.3)
     - run 13 (release 1.4)
   * - sign-off command
     - SIGNOFF PASS, 29 checks (``psel.toml``)
     - SIGNOFF PASS, 30 checks (``psel_eco.toml``, frozen among them)
   * - setup at SS, hold at FF, SS and TT (ps)
     - +226.1, +13.4, +36.1, +23.0
     - +225.9, +13.4, +36.6, +23.0
   * - die, utilization, placed cells
     - 30,488.2 um2, 53.02%, 30,206
     - 30,488.2 um2, 53.02%, 30,233
   * - static drop on VDD, power on the workload at TT
     - 1.83%, 55.99 mW
     - 1.83%, 55.99 mW
   * - ``bench_page_cycles`` (bit 0, bit 1)
     - 14,979, not measured
     - 14,979, 14,979 (``page_cycles_fixed``)
   * - mutants caught
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20 (the same six survivors)
   * - scan chains
     - 6,182 flops, chain 3 of 867
     - 6,183 flops, chain 3 of 868
   * - layer C error, M2 to M7 (verdict)
     - -1.5, -5.2, -4.3, +1.3, +1.6, -20.9%
     - -1.6, -5.2, -4.4, +1.3, +1.5, -20.9%
   * - hold gaps, clock tree and global route (``margin-record``)
     - 6.1, 6.5 ps
     - 6.1, 6.5 ps
   * - port strip (``strip-census``)
     - 1,694 cells, all in the strip's group or taps
     - 1,694 cells, all in the strip's group or taps

The frozen check kept the ports, pins, pin order, outline, placement and
clock tree. Its except list holds the 90 swept gates (placement counts a
removed cell) and the new register (clock tree counts a new sink), under
one reason, and ``make frozen-except`` found it equal to the ECO's report.
Equivalence compared the layout with the new RTL's synthesis and the rtl
check with the new Verilog. Every project script passed but
``rc-correlation``, and every bad input failed as it must, the new ones
among them (``frozen-except-bad``, ``drc-windows-bad``,
``feco-router-bad``). ``rc-correlation`` failed on M3 (-5.2%) and M7
(-20.9%), as in runs 11 and 12, since the ECO moved 0.3% of the nets.
Both rows and ``hold_margin_endpoints`` stay in ``signoff/pending`` with
their six attempts. The records that read the placement, clock tree and
global route (``margin-record``, ``rc-estimates``) took them from the
start, whose steps those were.

The router's own command
========================

``make feco-router`` ran the router's ``update_netlist`` and
``update_layout`` on the same start and netlist (``tools/README.rst``,
Functional ECO by the router's own command). With the synthesized netlist
each turned all 6,182 scan flops into plain flops and removed 1,002
cells, the buffers of every chain and of the scan enable tree among them,
and left no chain. Hold at FF fell to 4.9 and 4.3 ps. The library keeps
its own step.

DRC windows
===========

The sign-off command's ``drc`` checks a fifth of the die in windows of
about 10 um, drawn at random by its seed: 61 to 65 windows a draw on this
die. ``make drc-windows`` reads each draw's clips and names the windows
that hold each added cell whole. The signing draw of run 13 (the default
seed) held 13 of the 117 added cells, the new register among them.

Further draws ran on the same layout, rebuilt after the run on commit
a21ea7e with ``make gds views THREADS=4`` (12 min; the ``rebuilt`` check
then found the committed views equal), each as ``signoff run
signoff/psel_eco.toml --only drc --seed N --out build/signoff/drc_seedN``.
Every one passed ``drc`` (3 of 3 items, 14 to 23 min each):

.. list-table::
   :header-rows: 1

   * - draw
     - added cells in its windows
     - added cells in some window, cumulative
   * - default seed (as signed)
     - 13
     - 13
   * - seed 2
     - 102
     - 104
   * - seeds 3 and 4
     - 5 and 96
     - 104
   * - seed 5
     - 105
     - 114
   * - seed 11
     - 103
     - 117

The last 13 cells lay in two windows that no draw up to seed 4 had
checked: ten at x 137.6 to 142.8 um and y 39.7 to 43.7 um, taken by
seed 5, and ``feco_6``, ``feco_8`` and ``feco_9`` at x 125.5 to 126.6 um
and y 43.7 to 46.2 um, taken by seed 11. To find those seeds, the draws of
seeds 6 to 10, 12 and 14 were started and stopped once their windows were
cut, before the deck ran, since their windows held none of the cells still open then
(seeds 6, 8 and 10 held the ten that seed 5 had). They are not draws that
ran, and count for nothing above. With the six draws that ran, all 117
added cells have lain whole in a checked window
(``runs/excerpts/13_drc_windows.txt``). The wires of the touched nets
outside these windows were not all checked: a window holds a cell, not
every net that the ECO rerouted.

The new RTL from scratch
========================

Beside run 13, ``make signoff FROM_RTL=1 THREADS=4`` ran from an empty
build on commit 1fb2798, whose RTL, flow steps and settings are run 13's.
It built the new RTL with every step from the floorplan on and signed it
off with ``signoff/psel.toml``, the configuration without ``[frozen]``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13, functional ECO
     - from the RTL
   * - sign-off command
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL, 28 checks passed, ``rebuilt`` and ``record`` failed
   * - setup at SS, hold at FF, SS and TT (ps)
     - +225.9, +13.4, +36.6, +23.0
     - +169.0, +15.2, +38.8, +25.6
   * - die, utilization, placed cells
     - 30,488.2 um2, 53.02%, 30,233
     - 30,488.2 um2, 52.94%, 29,957
   * - static drop on VDD, power on the workload at TT
     - 1.83%, 55.99 mW
     - 1.83%, 55.98 mW
   * - port-register skew, DRC beyond stock
     - 13.6 ps, 0
     - 16.3 ps, 0
   * - ``bench_page_cycles`` (bit 0, bit 1), mutants
     - 14,979, 14,979; 27 of 30, 17 of 20
     - 14,979, 14,979; 27 of 30, 17 of 20

Both misses have their cause outside the layout. ``rebuilt`` compares the
committed views, which are release 1.4's, with the ones that this build
wrote, and five timing models differ, as they must for another layout.
``record`` compares the figures with the rows of ``psel`` in
``runs/signoff.csv``, which are still run 12's: its setup slack is 57 ps
below run 12's (more than the 2% of the period that the check allows),
and ``bench_page_cycles_fixed`` has no row there. The layout itself
passed every other check. Its setup slack is lower than the ECO's because
synthesis, placement and the tree start anew from the new netlist, a new
draw of the same flow, and it still keeps 169 ps. The next tape-out can
start from this build and record its own figures.

Of the project's scripts on that build, two failed. ``rc-correlation``
failed on M7 alone (-24.8%), while M3 read -5.0%, inside the 5% bar. The
hand-off check loads the committed views, which are release 1.4's, against
this layout and found 339 port groups out of tolerance, as it must for
another layout. Every other script passed, the stage margins among them
(hold gaps of 3.3 and 4.8 ps at the clock tree and global route), and
every bad input failed as it must.

Earlier releases
================

Beside run 13, ``make gds THREADS=4`` from an empty build on each earlier
release's commit wrote the routed DEF of its last rebuild byte for byte:
b9152d4 (release 1.2, 6.2 min), b79005b (release 1.1, 5.3 min) and
2f92a7f (release 1.0, 5.5 min). Release 1.3 was rebuilt by run 13 itself
as its start.

Not run or not checked
======================

- No bench of run 13 ran a scan shift followed by function
  (``doc/design_review.rst``, E7). The netlist four-state bench gained
  that phase after the run. ``make checks checks-bad CHECK_STAGE=12_eco
  THREADS=4`` on commit 4f55dae, on this layout rebuilt after the run,
  passed all six checks and saw all seven bad inputs fail as they must:
  the bench read ``CONTROL`` as 0 after a shift that had left the bit at
  1 and both resets, and its new bad input, with ``ring_rst_n`` alone,
  read 1 (``tools/checks.rst``).
- A write to ``CONTROL`` caught by ``ring_rst_n`` is not produced, and a
  write during the reload or the estimate is seen only through RTL
  assertions.
- The sign-off's mutant draw held no mutant in the new logic. The four
  hand-made mutants of ``make control-mutants`` stand for it. A draw with
  seed 2, run after the run, met its bars (28 of 30, 18 of 20), and its
  four survivors lie outside the new logic. ``tb/README.rst`` (Mutant
  survivors) lists them: one fails an RTL assertion, which the draw does
  not see, and three are taken as equivalent at the ports by reasoning
  that no proof has checked.
- Run 13's bench had only ``text`` to show the bit in the tokens, since
  ``random_fixed1`` has no match. ``short_fixed1``, a pseudo-random page
  with matches, was added to ``+test=control`` after the run and ran in
  CI, not in this run.
- The router's count of rerouted nets and the frozen check's differ, and
  the difference was not traced net by net.
