=================================
Run 15: the speed grade psel_937
=================================

psel_937 is release 1.4.1's changed RTL (the frozen ``rtl/`` with
``eco/control/rtl.patch``) built for a ``clk`` of 1.0666 ns in release
1.4.1's outline and pins. Run 15 is ``make signoff BLOCK=psel_937
THREADS=4 SIGNOFF_FLAGS=--record`` on commit 25985b8 in the working build,
after two builds of the grade that are described below. It gave **SIGNOFF
PASS** (29 checks) and wrote the grade's row of ``runs/signoff.csv``.
The release run repeats it from a ``git clone --depth 1``
(``runs/README.rst``, Releases).

First build
===========

The first build (commit 75d0ed3, ``make gds BLOCK=psel_937``, 4 min 7 s
from synthesis to GDS at four threads) took the grade's constraints and
release 1.4.1's core and nothing else. Synthesis for the faster clock gave
a netlist of 26,190 cells, 11.9 um2 more than psel's at 1.25 ns, with 1.0%
SLVT. psel's own floorplan would have given up one site of width for it
(``sites given up for the die goal of 30500 um2: 1``), which is review row
G1; the fixed core kept release 1.4.1's outline, and ``make
check-outline`` passed on its routed DEF.

The plan expected the grade to start about 14 ps short, from release 1.4's
RTL at +169.0 ps for 1.25 ns. It did not: placement read +163.1 ps with
the placement estimate, and the sign-off timing of the routed layout
(``signoff run --only ir,timing``) read +113.3 ps of setup at SS and
+14.9 ps of hold at FF. The drop read 2.14% on VDD (14.97 mV at
``u_seg_hist``) and 1.83% on VSS, as review row G2 predicted, so the drop
was the one target missed.

Worst paths by group
====================

``make path-groups`` times the worst 100 setup endpoints at SS, one path
each, and sorts them by their start and end points
(``scripts/path_groups.py``). At the first build's placement:

========== ===== ========== ========== ======================================
group      paths worst (ps) depth      cause
========== ===== ========== ========== ======================================
cost tree  36    +163.1     22 (17-25) 22 to 25 stages of AO/OA compare and
                                       select, 726 to 777 ps of cells and
                                       3 to 5 ps of wire
ports      60    +164.8     5 (3-6)    ``hist_ready``'s 625 ps budget, 58.6%
                                       of the period, before 5 to 7 stages
window     4     +164.9     14 (12-17) adders and OR reductions in
                                       ``u_search``
loop       0     +223.8     18         the literal add, compare and select
                                       into ``cost_latest`` keep about 60 ps
                                       more than the tree
memories   0     +184.6     12         the macros' clock-to-output and setup
========== ===== ========== ========== ======================================

The loop's and the memories' worst paths lie outside the worst 100, and
their figures are each group's own worst path. After the clock tree the
ports hold the worst slack, and the tree follows within 2 ps. Every group
met its stage's margin with repair's own sizing and flavour swaps, so no
group needed a fix of its own. No path showed logic depth that the flow
could not close, so no RTL change was made.

Fast flavour
============

The flow library's step (``flow/common/vt_assign.tcl``) runs after setup
repair at placement, the clock tree and global route, within the 28%
share of ``block(fast_share_max)``. In the signing build it found no path
below its target at any stage (``reports/vt_assign.txt``: ``stopped:
target met``). ``make vt-assign-demo`` on the placed grade, with the target
raised to 250 ps, took 1,908 cells to SLVT (1.1% to 6.8%) for 4.6 ps, and
``vt-assign-demo-bad`` stops at a limit below the present share.

One idea was judged at global route and not taken: the step ahead of
setup repair, so that flavour swaps come before upsizing. It took 458
cells to SLVT at placement (worst slack 29.2 to 78.6 ps before repair),
but the resizer's own flavour swaps took most of them back (SLVT 2.25%
after the step, 1.2% after repair), repair still upsized 973 cells
against 928, and global route read +98.1 ps against +120.0.

Supply grid
===========

Sign-off feeds each net over its whole M9 straps, and those straps are
the block's supply pins, so M9 stays as released. The drop of the first
build sat at the two register files in the east column, each crossed by
one M9 strap of each net, whose M6 straps reach M9 through stacks. The
grid step had left out every stack that came within the spacing rule of an
M8 strap, of either net: ``u_seg_hist`` kept 5 of its 6 M6 straps' stacks
on VDD and 5 of 7 on VSS, ``u_page_hist`` 6 of 7 and 6 of 8.

The fix is in the grade's settings only. Each memory's M6 straps lie
midway between the mesh's M8 lines at 2.7 um, half psel's pitch, in a grid
of their own (``block(memory_m6_between_m8)``), so no stack comes near an
M8 strap. Every memory keeps all its stacks (``4_pdn/reports/memory_stacks.txt``):

=============== ========================= =========================
memory          first build, VDD and VSS  run 15, VDD and VSS
=============== ========================= =========================
``u_seg_hist``  5 of 6, 5 of 7            10 of 10, 11 of 11
``u_page_hist`` 6 of 7, 6 of 8            12 of 12, 13 of 13
``u_cand0``     32 of 38, 48 of 60        62 of 62, 93 of 93
``u_cand1``     32 of 38, 32 of 40        62 of 62, 62 of 62
=============== ========================= =========================

Sign-off
========

Run 15 rebuilt nothing: its stages, views and GDS were those of the build
above (commit 6ae0b1d's library), whose views 25985b8 had committed. The
sign-off command gave SIGNOFF PASS with 29 checks passed (frozen, antenna,
levels and faults not applicable, and record written by ``--record``):

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_page_cycles=14979 bench_page_cycles_fixed=14979 synth_cells=26190 die_area_um2=30488
            core_area_um2=28911 cell_area_um2=4571.5 power_mw=65.427 period_ns=1.0666
            setup_slack_ns=0.12415 hold_slack_ns=0.013567
   SIGNOFF PASS psel_937: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/excerpts/15_signoff.txt`` holds the whole summary.

================================ ================= =================
figure                           first build       run 15
================================ ================= =================
placement, worst slack (SS)      +163.1 ps         +159.6 ps
clock tree, setup SS / hold FF   +109.1 / +19.5 ps +118.3 / +19.2 ps
global route, setup / hold FF    +109.6 / +20.0 ps +120.0 / +20.0 ps
routed (ECO stage), setup / hold +109.2 / +15.1 ps +115.1 / +11.2 ps
sign-off setup at SS             +113.3 ps         +124.1 ps
sign-off hold at FF / SS         +14.9 / +37.8 ps  +13.6 / +37.2 ps
drop, VDD / VSS                  2.14% / 1.83%     1.27% / 0.97%
SLVT share                       1.1% (placement)  1.3% (routed)
power on the workload at TT      65.4 mW           65.4 mW
================================ ================= =================

The grid change moved placement a little, since the memories' M6
straps are routing blockage. The signing run's worst paths:

========== ===== ========== ========== ======================================
group      paths worst (ps) depth      worst path
========== ===== ========== ========== ======================================
cost tree  27    +124.1     23 (17-24) ``level[1].node[2]`` to ``level[3].node[0]``,
                                       23 cells 739 ps, wires 4 ps
ports      71    +124.4     6 (4-10)   ``hist_ready`` to ``u_histout/out_data[10]``,
                                       625 ps outside, 6 cells 215 ps
window     2     +163.1     12 (11-12) ``rotate0_q`` to ``hash_q``
loop       0     +225.7     18         ``cost_latest[0]`` to ``cost_latest[7]``
memories   0     +174.2     18         ``u_seg_hist`` to ``u_trace/written_word``
========== ===== ========== ========== ======================================

Power on the workload at TT is 65.4 mW against psel's 55.99 mW, 1.169
times for 1.172 times the clock. The workload's ten pages took 135.8 us
and 8,884 nJ, 888 nJ a page, against 159.2 us and 8,913 nJ (891 nJ) for
psel: the same work costs the same energy, in less time. The macros take
55.2 mW, of which 23.5 mW is the 2.35 mW that the specification adds to
each.

Project checks
==============

Every project check of ``make signoff`` ran on the routed layout. These
passed, and each bad input failed as it must: ``tools-check``,
``vt-share`` (383 SLVT cells of 30,218, 1.3%), ``xcheck``,
``xcheck-netlist``, ``scan-sim`` (8 chains, 6,183 flops, 1,067 shifts at
100 MHz), ``equivalence`` (EQUIVALENT), ``check-final`` (53.01%),
``margin-record``, ``rc-estimates``, ``grade-design``, ``grade-sdc``,
``check-outline`` and ``path-groups``. ``hold-trace`` is given below.

Three failed in run 15:

- ``rc-correlation``: M3 -5.3% and M7 -25.0%, as review row G3 expects
  (``runs/correlation.rst``). R is within 1.2% on every layer, and C
  within 5% on M2 (-0.5%), M4 (-3.7%), M5 (+0.8%), M6 (+2.6%) and all nets
  (-3.6%). This stays pending.
- ``strip-census`` and its bad input could not read the strip's depth,
  because the script read only the block's own settings file and psel_937
  sources psel's. The script now follows that source: 1,506 cells in the
  strip, all in its group, and the moved gate fails.
- ``handoff-check``: the level was timed with release 1.4.1's models
  instead of the grade's, so 382 scan_shift pins differed by 25 to 70 ps.
  The grade's level is now timed with ``views/psel_937`` and with its own
  SDC at 1,066.6 ps (``handoff/psel_937_handoff.sdc``), and both modes
  pass, every port group within 25 ps (largest 3.7 ps, ``scan_in[2]``
  at SS).

The release run repeats all of them from a clean clone. The checks that
the two grades share, side by side:

================== ============================== ==============================
check              psel, run 14                   psel_937, run 15
================== ============================== ==============================
``vt-share``       148 of 30,233 cells (0.5%)     383 of 30,218 (1.3%)
``check-final``    53.02% routed                  53.01% routed
``check-outline``  the reference                  outline, 320 pins, order and
                                                  60 M9 rectangles equal
``strip-census``   1,449 cells, all in the group  1,506 cells, all in the group
                   (rebuilt release 1.4.1)
``xcheck``         0 unknown of 16,856 samples    0 unknown of 16,856
``xcheck-netlist`` 0 unknown of 54,361 samples    0 unknown of 54,361
``scan-sim``       8 chains, 6,183 flops, 1,068   8 chains, 6,183 flops, 1,067
                   shifts at 100 MHz              shifts at 100 MHz
``hold-trace``     9.6 ps lost at global route    8.5 ps at global route; the
                   (library's 9 ps short by 0.6)  check itself fails (below)
``handoff-check``  both modes within 25 ps        both modes within 25 ps
                                                  (after the fix above)
================== ============================== ==============================

Margins and layer RC
====================

``make margin-record`` on run 15: every stage's margin covers its gap to
the signing WNS (setup gaps +35.5, -5.8 and -4.1 ps at placement, clock
tree and global route; hold gaps 5.6 and 6.4 ps against the library's 12
and 9 ps and the block's 20 ps).

``make hold-trace`` first stopped on a line of the timer's, ``No common
period was found between clocks clk and ring_clk``, which psel's clocks
(4:1) never gave. The script now counts that line and prints it as a
note, since those paths carry a bound and no hold check. Run again on run
15's build, the trace gives a worst loss of 8.5 ps at global route
(``scan_in[7]`` to ``u_ring/in_data_q[0]/SI``), within the library's 9 ps
and the block's 20 ps, and 52.9 ps at the clock tree on ``scan_in[2]``
(not judged). It still fails its own consistency check: its sessions read
a worst hold at FF of 18.95 ps on the clock tree's database and 19.83 ps
on the global route's, where the steps reported 19.2 and 20.0 ps. A
rebuild of the clock tree step without the fast flavour step gives the
same figures, so the step is not the cause.

Release run 16 repeated all of this (``runs/16_release.rst``). After it, a
session with the trace's own set-up on the clock tree's database reported
the worst hold path at FF in full, and that settles the clock tree's part.
The worst path is ``page_data[36]`` to ``u_ingress/odd_beat_q[36]``, a
port path whose input delay counts from the register that the
constraints' helper finds nearest the mean clock arrival when they are
read. The step reads them once, after the tree and before its repairs,
and counted from ``u_tokout/main_data[0]`` (122.78 ps at FF); the
session reads them on the step's final database and counts from
``u_cost/priced_distance0[0]`` (122.43 ps). The step's report thus gives
that path 19.31 ps and the session 18.95 ps. The sign-off reads the
constraints on the final layout, as the session does. A path with no
port agrees to 0.01 ps (``u_cost/choice_wdata[38]`` to ``u_choice``'s
``wd_in[38]``, 19.15 ps, the step's worst). On the global route's
database the session's worst is a register path,
``u_cost/level[3].node[3].stage.held[5]`` to
``u_cost/cost_history[232]/SI`` (19.83 ps), which the step's report puts
at 20.0 ps or more. A copy of the global route step with three lines
added to report that path, run on run 16's clock tree database, wrote the
step's DEF byte for byte and timed the path at 20.58 ps, with the same
cells and clock buffers but other delays (``QN`` 49.05 against 48.48 ps,
hold time 5.41 against 5.57 ps). The session's parasitics, estimated from
the routes saved in the database, are therefore not those of the step's
routes in memory. Why the saved routes estimate differently was not
found; a fresh global route in the session gives other routes again and
reads 18.75 ps. The row ``hold_trace_sessions`` in ``signoff/pending``
holds both parts.

``make rc-correlation`` gives the layer figures below, with psel's run 14
beside them. Layer C does not depend on the clock, and the grade misses on
the same layers as psel and as psel's build from the RTL (M7 -24.8% in
run 14), so no new attempt was made (review row G3).

===== =============== ===============
layer psel, run 14    psel_937, run 15
===== =============== ===============
M2    -1.6%           -0.5%
M3    -5.2%           -5.3%
M4    -4.4%           -3.7%
M5    +1.3%           +0.8%
M6    +1.5%           +2.6%
M7    -20.9%          -25.0%
all   -3.7%           -3.6%
===== =============== ===============

Unchecked
=========

- The ``flow.sdc`` key of the grade's design JSON still names psel's SDC,
  because the grade's JSON differs from the changed design's only in the
  ``clk`` period and the bench's period argument. The sign-off notes it;
  the modes of ``signoff/psel_937.toml`` name the grade's SDCs.
- The drop rests on the memories' stated power, and slack on their
  typical-only views, as for psel.
- Only 65 of the die's 325 windows were drawn by the sign-off's DRC.
