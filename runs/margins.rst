=====================================
Stage margins against the signing run
=====================================

Placement, clock tree synthesis and global routing each repair setup
against their own parasitic estimate with a margin on top. The
specification asks that each stage's margin cover the gap between that
stage's WNS and the routed, extracted WNS of the signing run, so a stage
fails when it was more optimistic than the signing run by more than its
margin. The technology set-up derives the margins from the kit
(``flow/README.rst``, Layer RC and stage margins): 98, 59 and 15 ps of
setup at placement, clock tree and global route, and 0, 12 and 10 ps of
hold since version 1.1 of the flow library, which prices one lone net on
each side of a hold path (first section below). The records made with
the leaf model (0, 6 and 5 ps of hold), with every wire of the path
taken alone (0, 21 and 20 ps), with the earlier derivation (0, 5 and 4 ps)
and with the hand-set margins (30, 20 and 10 ps) follow it.

Hold margins from the library's clock leaves
============================================

The library's hold margins first took in the clock leaves that the tree
builder makes (0, 6 and 5 ps at placement, clock tree and global route),
which did not cover run 09's 6.3 ps at global route. We then traced where
routing takes the hold slack on run 09's 20 worst hold endpoints, and the
margins now take the RC error of a single net (0, 21 and 20 ps). The leaf
model stays part of them.

Leaf model
----------

The records below put the hold shortfall down to the model's clock
stages, each a clock buffer driving four copies of itself and as much
wire again, while a real leaf buffer drives tens of registers. The
technology set-up now prices the leaf that the library's clock step
builds, from the kit and the library alone, and reads nothing of psel.

- The tree builder fills a sink cluster up to 64 pins when the clock
  step gives no cluster size, and ``flow/common/cts.tcl`` gives none, so
  the model leaf drives 64 registers. A block's slew target can only
  make clusters smaller or leaf buffers stronger, and both shorten the
  leaf's delay. The skew target does not enter, because every step after
  the tree times the skew that was built.
- The registers are the reference flavour's smallest scan flop
  (``SDFHx1`` in RVT, since the flow swaps every flop for its scan twin),
  25 sites by one row from the LEF, packed in a square.
- The leaf net runs a spine across the rows for each column of flops
  and a trunk along the rows through the buffer in the middle, so it is
  64 row heights plus one side of the square long.
- The wire is priced on the platform's lowest two clock layers (M4 and
  M5), as ``rc.tcl`` prices clock wires before a block's clock layer
  replaces them, with the R and C of the Layer RC section.
- The leaf buffer is the middle clock buffer (``BUFx8`` in RVT), with the
  input slew of a buffer driving four of itself and as much wire again.

``make tech THREADS=4`` wrote these figures to
``build/tech/asap7/log.txt``:

============================================= ===============
Figure                                        Value
============================================= ===============
square of 64 flops of 1.350 x 0.270 um        4.83 um a side
leaf wire, 64 x 0.270 + 4.83 um               22.1 um
wire R at 18.5 ohm/um                         409 ohm
wire C at 0.168 fF/um                         3.71 fF
clock pins at FF, 64 x 0.520 fF               33.25 fF
``BUFx8`` delay added by the wire at FF       1.21 ps
Elmore RC delay to the far register           0.53 ps
leaf slew at SS                               68.3 ps
============================================= ===============

The leaf thus adds 1.74 ps of wire delay at FF, less than the 2.71 ps
that the model's clock stage gets from its wire, because its 3.71 fF of
wire is about the 3.75 fF that the model gives a clock stage. A packed
leaf carries no more wire than the model did, so the explanation in the
records below does not hold. What the leaf adds is its RC delay. Neither
the tree step's Steiner estimate nor the global route knows where each
register lands on the routed leaf net, so a register's share of that
delay can be wrong by all of it, on the launch side and on the capture
side.

Of the four clock stages below the common point, one on each side is now
a leaf. With *e* = 5% and *d* = 15% as before, the hold margins are:

* global route: *e* · (2 · 2.71 + 2 · 1.74 + 4 · 13.80) + 2 · 0.53 =
  4.26 ps, written as 5 ps
* clock tree: 4.26 + *d* · (2 · 2.71 + 2 · 1.74) = 5.59 ps, written as
  6 ps

Flops spread over four times the packed area (each 50 sites by two rows)
would give 44.2 um of leaf wire, 2.51 ps of buffer delay and 1.16 ps of
RC delay, and margins of 5.72 and 7.64 ps (6 and 8 ps written). That run
used a scratch copy of the set-up and is not kept.

Leaf model: prediction and comparison
-------------------------------------

This was written before the comparison was run. Against run 09's gaps
the clock tree's 6 ps covers 4.0 ps, but the global route's 5 ps falls
1.3 ps short of 6.3 ps. Against the rc build's gaps (8.7 and 9.7 ps) both
fall short, by 2.7 and 4.7 ps. The leaf does not explain the gaps, so the
library's margins will not cover them, and ``scripts/margin_record.py``,
which now judges the library's hold margin as well as the block's, will
fail run 09 on the global route's library line.

``make tech THREADS=4`` rewrote ``build/tech/asap7/margins.tcl`` in a copy
of run 09's build, and left ``tech.tcl``, ``cells.tcl`` and ``rc.tcl``
as they were. ``make margin-record`` then ran the script on run 09's
signing report (``build/signoff/psel/report.json``, +212.2 ps of setup and
+13.7 ps of hold) and stage reports, with the new margins file. It now
prints a line for the block's hold margin and one for the library's:

.. code-block:: text

   stage         check margin    ps  stage WNS  signing WNS   gap ps  verdict
   placement     setup library   98      209.9        212.2     -2.3  PASS
   placement     hold  library    0          -            -        -  not judged, the stage does not time hold
   clock tree    setup library   59      204.4        212.2     -7.8  PASS
   clock tree    hold  block     20       17.7         13.7      4.0  PASS
   clock tree    hold  library    6       17.7         13.7      4.0  PASS
   global route  setup library   15      195.2        212.2    -17.0  PASS
   global route  hold  block     20       20.0         13.7      6.3  PASS
   global route  hold  library    5       20.0         13.7      6.3  FAIL optimistic by 1.3 ps beyond its margin
   FAIL

The result is as predicted. The script exits 1, so ``make margin-record``
fails on run 09 until the library's hold model covers the global route's
gap. Against the rc build the library's margins would fall 2.7 and 4.7 ps
short. That comparison is by hand from the gaps recorded below, because
this build holds only run 09's reports.

============ ========== =========== =========== ============= ============
stage        hold gap,  hold gap,   earlier     leaf model    block's
             run 09     rc build    model (ps)  (ps)          margin (ps)
============ ========== =========== =========== ============= ============
clock tree   4.0        8.7         5           6             20
global route 6.3        9.7         4           5             20
============ ========== =========== =========== ============= ============

Where routing takes the hold slack
----------------------------------

The 20 worst hold endpoints of run 09's signing run at FF were timed
again three ways, in both modes:

- as the sign-off times them, in openroad on
  ``build/signoff/psel/layout/final.odb`` with ``parasitics/FF.spef``, the
  FF Liberty files and the mode's SDC, with propagated clocks, on-chip
  variation and the SPEF read again after the SDC, as the sign-off's own
  ``sta.tcl`` does;
- as the global route step timed them at its end, in the router on
  ``build/psel/10_groute/psel.odb`` with the step's own set-up
  (``common/load.tcl`` and ``common/propagate.tcl``) and
  ``estimate_parasitics -global_routing`` on the routes saved in the
  database;
- as the clock tree step timed them at its end, on
  ``build/psel/9_cts/psel.odb`` with the placement estimate and the clock
  wire on M5.

The sign-off reproduction read a worst hold slack of 13.705 ps, as
``sta.tsv`` does. The clock tree step's came out at 17.7 ps at FF and
39.1 ps at SS, as in its ``timing.txt``. The global route step's came out
at 19.9 ps at FF and 40.4 ps at SS against 20.0 and 40.4 ps in its
report, and a fresh global route on the same database gave 19.5 ps at FF.
Both modes gave the same figures on every endpoint, as the sign-off's own
lists do, so each endpoint is listed once. The scripts are scratch files
and are not in the repository. They and their reports lie in
``build/records/hold_trace``.

Each path's slack was split into the clock arrival at the launch
register's clock pin (for an input port, at the register that its budget
counts from), the clock arrival at the capture register's, the data path
from there to the endpoint, the clock reconvergence pessimism removal
(CRPR) and the library's hold time. In the tables each term's share is
what it took from the slack between the step and the signing run, so the
shares add up to the loss, and a negative share gave slack back. Times
are in ps.

Against the global route step:

=============================================== ===== ===== ==== ====== ======= ==== ==== ====
endpoint                                        step  sign  loss launch capture data CRPR hold
=============================================== ===== ===== ==== ====== ======= ==== ==== ====
ring_in_data[28] > u_ring/in_data_q[28]         20.0  13.7  6.3  11.5   -13.0   7.2  0.0  0.6
ring_in_data[31] > u_ring/in_data_q[31]         20.9  17.2  3.8  11.5   -13.0   4.7  0.0  0.6
u_tokout/skid_data[8] > code_lengths[172]       21.5  17.4  4.1  15.9   -13.7   0.4  1.7  -0.2
u_search/own_q[226] > own_q[187]                21.7  17.6  4.1  16.2   -15.3   1.3  1.8  0.1
ring_in_data[7] > u_ring/in_data_q[7]           20.8  17.7  3.0  11.5   -13.0   4.0  0.0  0.4
u_tokout/skid_last > u_histout/skid_last[0]     22.2  17.9  4.3  17.3   -18.2   3.0  1.7  0.4
ring_in_data[16] > u_ring/in_data_q[16]         22.1  18.0  4.1  11.5   -13.5   4.9  0.0  1.3
u_cost/...stage.held[7] > cost_history[369]     21.9  18.6  3.3  15.3   -15.7   1.3  2.3  0.2
u_search/even_record_q[36] > u_cand0 wd_in[36]  20.9  18.6  2.4  15.9   -17.7   1.8  2.3  0.0
u_search/span1_q[404] > span1_q[395]            21.0  18.9  2.1  17.2   -18.2   0.8  2.3  0.0
u_regs/cycle_run[6] > cycle_run[7]              20.2  19.1  1.1  14.9   -16.6   0.8  2.1  0.0
ring_in_data[21] > u_ring/in_data_q[21]         19.9  19.1  0.8  11.5   -13.7   3.4  0.0  -0.4
u_histout/skid_data[1][40] > skid_data[1][17]   21.5  19.2  2.3  15.4   -16.5   1.0  2.3  0.1
u_histout/skid_data[0][32] > skid_data[0][17]   20.6  19.3  1.3  14.4   -17.2   1.6  2.3  0.2
u_trace/seg_tokens[2] > code_lengths[1260]      23.1  19.3  3.9  15.0   -14.2   1.2  1.7  0.2
u_regs/token_run[1] > code_lengths[775]         22.5  19.3  3.1  15.0   -15.2   1.4  1.7  0.3
u_search/span1_q[145] > span1_q[152]            20.7  19.3  1.3  16.7   -18.9   1.0  2.5  0.1
u_search/dist1_q[5] > u_cand0 wd_in[101]        22.1  19.4  2.7  16.4   -17.7   1.6  2.3  0.0
u_search/even_record_q[49] > u_cand0 wd_in[49]  22.5  19.4  3.1  15.7   -17.7   2.8  2.3  0.0
u_search/valid0_a_q > cand0_entry_q[4]          21.6  19.4  2.2  16.8   -17.7   1.3  1.8  0.0
mean                                                        3.0  14.8   -15.8   2.3  1.6  0.2
=============================================== ===== ===== ==== ====== ======= ==== ==== ====

The ``code_lengths`` registers are in ``u_lengths``. Against the clock tree
step:

=============================================== ===== ===== ==== ====== ======= ==== ==== ====
endpoint                                        step  sign  loss launch capture data CRPR hold
=============================================== ===== ===== ==== ====== ======= ==== ==== ====
ring_in_data[28] > u_ring/in_data_q[28]         25.8  13.7  12.1 8.8    -13.6   18.9 0.0  -1.9
ring_in_data[31] > u_ring/in_data_q[31]         27.4  17.2  10.2 8.8    -13.7   17.0 0.0  -1.9
u_tokout/skid_data[8] > code_lengths[172]       21.4  17.4  4.0  14.2   -11.6   0.6  0.9  -0.1
u_search/own_q[226] > own_q[187]                20.1  17.6  2.5  8.6    -7.5    0.2  1.0  0.1
ring_in_data[7] > u_ring/in_data_q[7]           37.3  17.7  19.6 8.8    -10.5   18.2 0.0  3.1
u_tokout/skid_last > u_histout/skid_last[0]     22.0  17.9  4.1  12.5   -13.7   3.5  0.9  0.9
ring_in_data[16] > u_ring/in_data_q[16]         39.4  18.0  21.4 8.8    -9.3    18.9 0.0  3.0
u_cost/...stage.held[7] > cost_history[369]     20.3  18.6  1.7  12.0   -12.9   0.7  1.5  0.4
u_search/even_record_q[36] > u_cand0 wd_in[36]  21.2  18.6  2.6  13.7   -15.7   3.0  1.5  0.0
u_search/span1_q[404] > span1_q[395]            20.4  18.9  1.5  7.5    -7.3    0.2  1.0  0.1
u_regs/cycle_run[6] > cycle_run[7]              20.3  19.1  1.2  9.7    -10.5   0.8  1.2  0.1
ring_in_data[21] > u_ring/in_data_q[21]         39.4  19.1  20.3 8.8    -9.4    18.3 0.0  2.6
u_histout/skid_data[1][40] > skid_data[1][17]   20.7  19.2  1.5  12.5   -12.9   0.4  1.4  0.1
u_histout/skid_data[0][32] > skid_data[0][17]   20.7  19.3  1.4  12.1   -12.9   0.7  1.4  0.2
u_trace/seg_tokens[2] > code_lengths[1260]      22.1  19.3  2.9  12.3   -11.5   1.0  0.9  0.2
u_regs/token_run[1] > code_lengths[775]         20.8  19.3  1.5  9.8    -9.9    0.5  0.9  0.2
u_search/span1_q[145] > span1_q[152]            21.1  19.3  1.7  7.7    -7.4    0.3  1.0  0.1
u_search/dist1_q[5] > u_cand0 wd_in[101]        31.6  19.4  12.2 14.4   -15.7   12.0 1.5  0.0
u_search/even_record_q[49] > u_cand0 wd_in[49]  20.0  19.4  0.6  13.2   -15.7   1.6  1.5  0.0
u_search/valid0_a_q > cand0_entry_q[4]          23.1  19.4  3.7  11.1   -10.2   1.8  1.0  0.0
mean                                                        6.3  10.8   -11.6   5.9  0.9  0.4
=============================================== ===== ===== ==== ====== ======= ==== ==== ====

Launch and capture are large and nearly cancel. Every clock net's
extracted capacitance lies below its estimate (table below), so the clock
reaches the 6,064 registers of ``clk`` 15.7 ps earlier in the signing run
than the global route estimate says, on average, and 10.5 ps earlier than
the clock tree step says. Register by register the difference has a
standard deviation of 1.7 ps at global route (range 8.5 ps) and 2.3 ps at
the clock tree (range 10.7 ps), and that spread is what moves the skew.
CRPR cancels too. The SDC's derates (0.95 early, 1.05 late) count a tenth
of the common clock path's error between the two sides, and CRPR gives
back the same amount, so the sum of the common path's share and CRPR lay
within 0.01 ps of zero on every register path. What the clock takes is the
error of the stages below the common point, launch plus capture plus CRPR,
which ran from -2.2 to 4.0 ps at global route.

The worst endpoint is an input port. ``ring_in_data[28]`` lost 6.3 ps
against the global route, 7.2 ps of it on the data path, while the clock
gave 1.5 ps back. Its data path is the port buffer ``port_buffer3385``,
the net ``port_net3109`` and the hold buffer ``hold4114`` beside the
register. The net runs 84.7 um on M2 to M6, 35.7 um of it on M6 across the
memory ``u_win0_even``. The global route estimated 10.75 fF of wire, and
extraction found 7.25 fF (-33%). The port buffer was 2.6 ps faster, the
wire 2.0 ps, and the hold buffer 2.4 ps with its sharper input slew
(27.6 ps against 38.3 ps).

On the register paths (scan outputs to scan inputs, and into the memory
``u_cand0``) the loss was 1.1 to 4.3 ps. The stages below the common point
took -0.5 to 4.0 ps of it and the data path 0.4 to 3.0 ps. The largest
clock share, 4.0 ps, is on ``u_tokout/skid_data[8]`` to
``u_lengths/code_lengths[172]``, whose capture runs through the clock
gate ``u_lengths/u_icg``. Its launch runs through the level-2 trunk
``clknet_2_2_0_clk`` (85 um, 61 um of it on M7), estimated at 12.26 fF and
extracted at 9.72 fF, while the gate's branch runs on lower layers
(``clknet_0__07719_``, 56 um, 8.77 against 7.58 fF). That difference
took 1.8 ps, the leaf wires to the two registers 1.8 ps, and the rest
0.3 ps.

Against the clock tree step the register paths lost 0.6 to 4.1 ps in the
same way. The port paths and one path into a memory lost 10.2 to 21.4 ps,
with 12.0 to 18.9 ps on the data path. The placement estimate prices every
signal wire at the mean of M2 and M3 (30.5 ohm/um), while long nets route
on M4 to M6 (12 to 19 ohm/um). ``port_net3106`` (124 um, 105 um of it on
M6) had 29.0 ps of wire delay at the clock tree step, 18.3 ps at global route and
15.5 ps in the signing run. The global route step repairs hold against
its routes, so this loss does not reach the signing run. The clock tree's
4.0 ps gap also compares different endpoints, since the step's worst path
(``hist_ready`` to ``u_histout/hist_done``, 17.7 ps) ended at 27.7 ps in
the signing run.

The clock nets of run 09, by kind, with the wire capacitance that each
step estimated and that extraction found:

====================== ==== ======== ===== ===== ====== ====== ======= ============
nets                   nets routed   M2,   M6,   global clock  signing signing over
                            um       M3    M7    route  tree   fF      global route
                                                 fF     fF             (per net)
====================== ==== ======== ===== ===== ====== ====== ======= ============
non-default rule       10   815      1%    91%   112.9  113.6  95.2    0.84 (0.67-0.88)
branches               19   1,404    8%    60%   209.6  195.8  176.2   0.84 (0.75-0.92)
leaves and memories    148  6,773    70%   4%    1,070  963.6   914.3  0.85 (0.57-1.09)
====================== ==== ======== ===== ===== ====== ====== ======= ============

Every kind came out about 15% below the global route estimate. The tree
builder gave its non-default rule ``CTS_NDR_0`` to 10 nets: the two clock
ports' nets, the nets of the top two buffers of ``clk`` and of the top
buffer of ``ring_clk``, the four level-2 nets of ``clk``, and the clock
gate's output. The rule keeps twice the minimum spacing on M4,
M5 and M7 (48 and 64 nm) and 40 nm on M6, so the nearest neighbour is at
least one free track away, which is the configuration that the layer C
already assumes. By the rules such a wire lies between the layer value
and that of a wire without neighbours under metal, which is 6% to 8%
lower on M4 to M7 (0.1576, 0.1520, 0.1432 and 0.1515 fF/um). On the
level-2 nets, which lie below the common point of paths that split at the
top of the tree, that is at most 1.2 fF of the 8.7 to 14.0 fF estimated, or about 0.7 ps at the
0.63 ps per fF by which ``clkbuf_2_2_0_clk`` sped up. The nets of the rule
lie at the same 0.84 of their estimate as the others, so the rule's
spacing is not what takes the slack.

Per-net RC error
----------------

The loss comes from single nets whose capacitance lies well off their
layers' values, on the data path and on the clock branches below the
common point. The model took the 5% to which the layer values hold over a
whole layer, which is right for a setup path of ten gates but not for a
hold path of a few nets. The per-net error has to come from the kit, not
from this block's extraction.

The layer C is read from the rules for a wire with a neighbour one free
track away on each side and metal above and below. The correlation record
found that the layers of one block differ mostly in the metal above and
below them (``runs/correlation.rst``). A wire that runs alone on its layer
under an empty one has the C of the rules' table over the layer below, at
its widest spacing. On the platform's lowest two layers for each kind of
wire, M2 and M3 for signals and M4 and M5 for clocks, as in ``rc.tcl``,
the set-up reads:

=============== ============ ============ ===========
wires           layer C      alone over   hold RC
                fF/um        the layer    error
                             below, fF/um
=============== ============ ============ ===========
signal, M2, M3  0.1543       0.1089       29.4%
clock, M4, M5   0.1678       0.1256       25.2%
=============== ============ ============ ===========

The same share counts on the capture side, where a net is slower than its
estimate. A wire with a neighbour on the next track on one side and none
on the other has 17% to 25% more C than the layer value on M2 to M5 (read
from the rules in a scratch script), about as far the other way. The
hold margins become *e*\ :sub:`clock` · (2 *w*\ :sub:`clock` + 2
*w*\ :sub:`leaf`) + *e*\ :sub:`signal` · 4 *w* + 2 *r*\ :sub:`leaf` at global route
and that plus *d* · (2 *w*\ :sub:`clock` + 2 *w*\ :sub:`leaf`) at the clock tree
(``flow/README.rst``, Layer RC and stage margins). The setup margins keep
*e* = 5%.

Every wire alone: prediction
----------------------------

The prediction follows from the set-up's figures alone. With the
figures above the margins are:

* global route: 0.252 · (2 · 2.71 + 2 · 1.74) + 0.294 · 4 · 13.80
  + 2 · 0.53 = 2.24 + 16.23 + 1.06 = 19.53 ps, written as 20 ps
* clock tree: 19.53 + 0.15 · 8.90 = 20.86 ps, written as 21 ps

They cover run 09's gaps (6.3 and 4.0 ps) and the rc build's (9.7 and
8.7 ps). Term by term they do not. The data wires carry 16.2 ps against at
most 7.2 ps measured on a data path. The clock wires and leaves carry
3.3 ps against 4.0 ps measured on the clock gate's path, because the
model's clock stage has about 22 um of wire, where the routed branches
below the common point run 40 to 98 um. The clock tree's 21 ps lies above
the block's 20 ps, so ``scripts/margin_record.py`` will fail the clock
tree's block line while every library line passes.

Every wire alone: comparison
----------------------------

The technology set-up, run alone by the router into a scratch folder
(``make tech`` with ``TECH_DIR=build/tech-scratch``), wrote the
new margins to a scratch folder and logged:

.. code-block:: text

   tech: signal wire alone over the layer below on M2 and M3: 0.1089 fF/um against 0.1543, hold RC error 29.4%
   tech: clock wire alone over the layer below on M4 and M5: 0.1256 fF/um against 0.1678, hold RC error 25.2%
   tech: cts hold margin 20.86 ps, 21 ps written
   tech: grt hold margin 19.53 ps, 20 ps written

Its ``rc.tcl`` and ``cells.tcl`` equal those in ``build/tech/asap7``, and
the setup margins are unchanged. ``scripts/margin_record.py`` on run 09's
signing report and stage reports, with the scratch ``margins.tcl``:

.. code-block:: text

   stage         check margin    ps  stage WNS  signing WNS   gap ps  verdict
   placement     setup library   98      209.9        212.2     -2.3  PASS
   placement     hold  library    0          -            -        -  not judged, the stage does not time hold
   clock tree    setup library   59      204.4        212.2     -7.8  PASS
   clock tree    hold  block     20       17.7         13.7      4.0  FAIL the stage was built with 20 ps, below the library's 21 ps
   clock tree    hold  library   21       17.7         13.7      4.0  PASS
   global route  setup library   15      195.2        212.2    -17.0  PASS
   global route  hold  block     20       20.0         13.7      6.3  PASS
   global route  hold  library   20       20.0         13.7      6.3  PASS
   FAIL

The result is as predicted.

============ ========== =========== ======= ====== ========= =======
stage        hold gap,  hold gap,   layer   leaf   per-net   block's
             run 09     rc build    error   model  error     margin
                                    (ps)    (ps)   (ps)      (ps)
============ ========== =========== ======= ====== ========= =======
clock tree   4.0        8.7         5       6      21        20
global route 6.3        9.7         4       5      20        20
============ ========== =========== ======= ====== ========= =======

One lone net on each side
-------------------------

Taking every wire of the path alone covers the gaps three times over, and
it costs area. A trial on the trial build of commit 301ec94 (``9_cts`` run again in
a scratch folder from that build's ``8_place``, with the hold margin at
25 ps, the figure that every wire alone gives with the 1.1 layer RC)
added 1,920 hold buffers, took the clock tree step from 52.92% to 53.42%
utilization and its setup WNS from 216.5 to 171.5 ps, and still ended at
22.7 ps of hold at FF. The routed layout would then miss the 53%
utilization target by more than its half point.

The trace found each loss in one net or one branch, so version 1.1 of
the library takes every wire of the path at *e* = 5% and one data stage
and one clock stage at the lone-net error on top:

* global route: *e* · (*W*\ :sub:`clock` + 4 *w*) + 2 *r*\ :sub:`leaf`
  + *e*\ :sub:`signal` · *w* + *e*\ :sub:`clock` · *w*\ :sub:`clock`
* clock tree: that plus *d* · *W*\ :sub:`clock`

where *W*\ :sub:`clock` = 2 *w*\ :sub:`clock` + 2 *w*\ :sub:`leaf`.
The lone-net errors are read against the 1.1 layer values
(``runs/correlation.rst``), in which M2 rose to 0.1768 fF/um, so
*e*\ :sub:`signal` is 35.4% (0.1089 against 0.1686 fF/um) and
*e*\ :sub:`clock` stays 25.2%. The set-up logs:

.. code-block:: text

   tech: signal wire alone over the layer below on M2 and M3: 0.1089 fF/um against 0.1686, error 35.4%
   tech: clock wire alone over the layer below on M4 and M5: 0.1256 fF/um against 0.1678, error 25.2%
   tech: cts hold margin 11.16 ps, 12 ps written
   tech: grt hold margin 9.83 ps, 10 ps written

that is 0.05 · (8.90 + 55.20) + 1.06 + 0.354 · 13.80 + 0.252 · 2.71 =
3.21 + 1.06 + 4.89 + 0.68 = 9.83 ps at global route, and 9.83 + 0.15 ·
8.90 = 11.16 ps at the clock tree.

A step now repairs hold with the library's margin unless the block's
``clock.tcl`` sets its own. psel keeps 20 ps, which is what release 1.0
was built with and what a block timed inside its top needs on top of the
library's margin (4 to 6 ps more). ``psel_handoff`` now takes the
library's margins.

Prediction for run 10
---------------------

Written before run 10 was built. The library's 12 and 10 ps cover every
gap measured so far: 4.0 and 6.3 ps in run 09, 8.7 and 9.7 ps on the rc
build (the global route's by 0.3 ps). The 1.1 layer RC changes the
estimates that the steps repair against, and the trial build of commit
301ec94 (``10_groute`` to ``11_route``) lost 5.6 ps
of hold at FF from global route to routing. Run 10's ``make
margin-record`` will pass every line, block and library, at the clock
tree and at global route.

Run 10
------

``make margin-record`` in run 10 (``make signoff`` on commit b79005b):

.. code-block:: text

   stage         check margin    ps  stage WNS  signing WNS   gap ps  verdict
   placement     setup library   98      173.6        225.1    -51.5  PASS
   placement     hold  library    0          -            -        -  not judged, the stage does not time hold
   clock tree    setup library   59      179.3        225.1    -45.8  PASS
   clock tree    hold  block     20       19.5         12.9      6.6  PASS
   clock tree    hold  library   12       19.5         12.9      6.6  PASS
   global route  setup library   15      207.4        225.1    -17.7  PASS
   global route  hold  block     20       19.7         12.9      6.8  PASS
   global route  hold  library   10       19.7         12.9      6.8  PASS

The prediction held: every line passes, the block's and the library's.
The hold gaps (6.6 and 6.8 ps) lie near run 09's and well inside the
library's 12 and 10 ps. ``margin-record-bad`` failed on placement and on
the library's hold margin, as it must. The hand-off level, which now
repairs hold with the library's margins, closed at +11.0 ps of hold at FF
after routing.

Negative test
-------------

With the leaf model's margins, ``make margin-record-bad`` also required
a failing library line on hold. On the bad signing report (-0.2 ns of
setup, -0.05 ns of hold) every setup line failed, placement with ``FAIL optimistic by 311.9 ps beyond its
margin``, and both hold lines of both stages failed, the library's at
global route with ``FAIL optimistic by 65.0 ps beyond its margin``. The
target printed ``failed on placement and on the library's hold margin, as
it must``. With the global route's library margin raised to 25 ps in a
scratch copy of ``margins.tcl``, the block line failed with ``FAIL the
stage was built with 20 ps, below the library's 25 ps``. A clock tree
report cut down to a setup margin and slack failed with ``FAIL no hold
figures``.

With the per-net error's scratch ``margins.tcl`` the script failed the
bad signing report on every setup line (placement with ``FAIL optimistic
by 311.9 ps beyond its margin``) and every hold line, the library's at
global route with ``FAIL optimistic by 50.0 ps beyond its margin`` and the
clock tree's block line with ``FAIL the stage was built with 20 ps, below
the library's 21 ps``. ``make margin-record-bad`` itself reads
``build/tech/asap7/margins.tcl`` and was not run with it.

What is not checked
-------------------

- The trace ran scratch scripts (STA sessions on the stage databases and
  the sign-off layout, and Python over their reports) that are not kept
  in the repository, so its tables cannot be rebuilt by a make target.
- The per-net error is not a bound for every net. A net over a memory
  sees no metal below: ``port_net3109`` kept 67% of its estimate, where a
  wire alone over the layer below keeps 80% on its layers, and one leaf
  net kept 57%. A wire alone over the substrate has 0.063 to 0.095 fF/um
  on M2 to M7 by the rules, 38% to 61% below the layer values, and would
  give margins of about 39 and 41 ps, more than any gap seen calls for.
- The margins cover the gaps through the data wires. The model's clock
  part (3.3 ps) is below the 4.0 ps that the clock took on one path, and
  the model's clock stages carry far less wire than the routed branches.
- The clock tree step's port paths lost up to 21.4 ps per endpoint to the
  resistance of long nets, which the hold model does not take in. The
  global route step repaired them. The path into ``u_cand0`` that lost
  12.2 ps there was not traced.
- Why the clock nets were extracted 15% below their estimate, while the
  signal nets as a whole came within 1.5% (``runs/correlation.rst``), was
  not traced.
- Only the 20 worst endpoints at FF were traced, not SS or TT, and the
  global route's figures come from the routes saved in its database
  (19.9 ps against 20.0 ps in its report).
- The leaf model was not compared with the leaves that the tree builder
  made on psel. Its premises come from the tool's help and the kit.
- The signing report in this build reads verdict FAIL on the sign-off
  command's port-buffer item for ``hist_valid``, which the release record
  of run 09 does not show. Its slack figures are run 09's (+212.2 and
  +13.7 ps), and the script takes only those.

Margins derived from the kit
============================

This record and its release run were made with the earlier hold model
(0, 5 and 4 ps). The script then judged the block's hold margin alone.

What was run
------------

The rc build, made with ``make gds THREADS=4`` from the rc worktree
state, before merge (routed DEF sha256 ``7f82288844f1...``), carries the
derived margins and the layer capacitance of the extraction rules
(``runs/correlation.rst``). Its signing run is the sign-off command's
extraction and slack on that DEF::

   signoff run signoff/psel.toml --only parasitics,slack --out build/signoff/records -j 4
   make margin-record SIGNING=build/signoff/records

The script now compares hold as well. A stage's hold WNS is the worst over
both modes at SS and FF in its ``reports/timing.txt``, and the signing
figure is ``hold_slack_ns``. The steps repair hold with the block's margin
(20 ps), so that is the margin judged, and the script also fails a stage
whose hold margin lies below the kit's. Placement does not time hold, and
its line says so.

Results
-------

.. code-block:: text

   stage         check margin ps kit ps  stage WNS  signing WNS   gap ps  verdict
   placement     setup        98     98      182.7        253.9    -71.2  PASS
   placement     hold          -      0          -            -        -  not judged, the stage does not time hold
   clock tree    setup        59     59      237.8        253.9    -16.1  PASS
   clock tree    hold         20      5       19.0         10.3      8.7  PASS (the kit's 5 ps alone would not cover it)
   global route  setup        15     15      245.0        253.9     -8.9  PASS
   global route  hold         20      4       20.0         10.3      9.7  PASS (the kit's 4 ps alone would not cover it)
   PASS

Against run 03 (hand-set margins, the platform's capacitance), in ps:

============ ===== ============= ========== =============== ============
stage        check run 03 margin run 03 gap rc build margin  rc build gap
============ ===== ============= ========== =============== ============
placement    setup 30            -53.1      98              -71.2
clock tree   setup 20            -24.6      59              -16.1
global route setup 10            -9.6       15              -8.9
clock tree   hold  20            +4.4       20              +8.7
global route hold  20            +5.4       20              +9.7
============ ===== ============= ========== =============== ============

Every stage stayed pessimistic on setup, so each setup margin covers its
gap with room to spare. The global route estimate, now on the rules'
capacitance, came within 8.9 ps of the signing WNS, as close as before.
The setup margins are large against these gaps because they are sized
for any block on the kit, not for this one, and the repair did not have
to work for them here (each stage's WNS lay above its margin).

Hold is another matter. The routed layout lost 8.7 ps of hold against
the clock tree step and 9.7 ps against the global route, about twice as
much as in run 03 and more than the kit's 5 and 4 ps. The block's 20 ps
covered it. The worst hold paths at FF run from ``scan_in`` ports, whose
budget counts from the tree's mean arrival, to the scan inputs of
``u_histout`` registers, which sit three clock buffers below the common
point on either side of the register that the budget counts from. We take
it that routing the clock tree moved that skew, but the same paths were
not traced at the global route. The kit's model carries four clock
stages, each driving four copies of itself and as much wire, which is far
less wire than a real leaf net. The kit's hold figures are therefore too
low, and we keep the block's margin in charge of hold repair.

The routed figures of the rc build, against run 03:

=============================== ============ ============
figure                          run 03       rc build
=============================== ============ ============
setup WNS at SS, sign-off       +198.7 ps    +253.9 ps
hold WNS at SS, sign-off        +44.9 ps     +27.7 ps
hold WNS at TT, sign-off        +28.1 ps     +17.0 ps
hold WNS at FF, sign-off        +14.6 ps     +10.3 ps
setup WNS at SS, flow's own     +194.0 ps    +249.0 ps
hold WNS at FF, flow's own      +14.8 ps     +7.4 ps
cells (flavour report)          34,690       34,898
clock cells                     207          223
utilization                     50.11%       50.14%
wire capacitance, extracted     52.60 pF     50.27 pF
=============================== ============ ============

The worst setup path runs from the ``hist_ready`` port into ``u_histout``
in both. In run 03 it passed a hold buffer on the port (26 ps) and nine
gates into ``skid_count[0]``. In the rc build it has no hold buffer and
passes six gates into ``out_data[26]``, one of them a remapped ``OA21``
that repair put in. We did not trace why the repairs came out
differently, so the 55 ps gain is not put down to the new capacitance.

Release run
-----------

``make margin-record`` in run 09 (``make signoff`` on commit 6a566c6, the
release layout), against its signing run with +212.2 ps of setup and
+13.7 ps of hold:

.. code-block:: text

   stage         check margin ps kit ps  stage WNS  signing WNS   gap ps  verdict
   placement     setup        98     98      209.9        212.2     -2.3  PASS
   clock tree    setup        59     59      204.4        212.2     -7.8  PASS
   clock tree    hold         20      5       17.7         13.7      4.0  PASS
   global route  setup        15     15      195.2        212.2    -17.0  PASS
   global route  hold         20      4       20.0         13.7      6.3  PASS (the kit's 4 ps alone would not cover it)

Every setup margin covers its gap, and the stages stay pessimistic. The
hold gaps (4.0 and 6.3 ps) are covered by the block's 20 ps hold margin,
while the kit's derived 5 and 4 ps would not cover the global-route gap.
The kit's hold model leaves out most of the wire on the clock leaves, as
the rc build showed, so the block keeps its own hold margin.

Negative test
-------------

``tests/cases/margin_bad/report.json`` is a signing report with
``setup_slack_ns=-0.2`` and ``hold_slack_ns=-0.05``.
``make margin-record-bad`` fails every stage on setup (placement with
``FAIL optimistic by 284.7 ps beyond its margin``) and the clock tree and
global route on hold (by 49.0 and 50.0 ps), and the script exits 1. A
margins file whose global-route hold margin was raised to 25 ps, above the
block's 20, failed with ``FAIL the stage was built with 20 ps, below the
kit's 25 ps``. A clock tree report cut down to a setup margin and
slack alone failed with ``FAIL no hold figures``.

What is not checked
-------------------

- The comparison is WNS against WNS, so a stage can pass while another
  group of paths than the one that sets its WNS is optimistic.
- The placement figure is at SS with ideal clocks, while the others cover
  both modes at SS and FF. Hold at TT is only in the signing figure.
- No step reads the kit's hold margins, and on this block they fell short
  of the measured gaps.
- There is one signing run of the rc build, and its slack on paths
  through the memories rests on their typical-only timing views, so it is
  an estimate.

Earlier records
===============

First record: what was run
--------------------------

The stage figures are the worst setup slack over every mode and corner in
``reports/timing.txt`` of ``8_place``, ``9_cts`` and ``10_groute``, from
the same build as the routed DEF ``build/psel/11_route/psel.def`` (19:15 UTC
on 2026-12-20, sha256 ``75f0f0a8bbb5...``). The placement report holds the
SS corner only, with ideal clocks. The signing WNS is ``setup_slack_ns``
of a sign-off run on that DEF, which extracts it afresh and times both
modes at SS, TT and FF with propagated clocks::

   signoff run signoff/psel.toml --only parasitics,slack --out build/signoff/records -j 4
   python3 scripts/margin_record.py build/signoff/records/report.json \
       --routed-def build/psel/11_route/psel.def

With ``--routed-def`` the script fails unless the sign-off report lists
that DEF, with its current hash, among its inputs. It also fails when a
stage report shows another margin than ``margins.tcl`` gives, when a
figure is missing, or on any line of the inputs that it can't read.

First record: results
---------------------

The sign-off run gave ``setup_slack_ns=0.18293`` (func at SS, from
``tok_ready`` to ``u_tokout/main_data[2]$_DFFE_PP_/D``). Its verdict was
FAIL only because the pending rows ``psel:parasitics`` and ``psel:slack``
no longer have anything under them. The back-end sign-off run on the
same DEF (``build/signoff/backend/report.json``) gave the same
``setup_slack_ns`` and the same table, and its SPEF equals this one except
for the date line.

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ps)
     - stage WNS (ps)
     - signing WNS (ps)
     - gap (ps)
     - verdict
   * - placement
     - 30
     - +117.9
     - +182.9
     - -65.0
     - PASS
   * - clock tree
     - 20
     - +126.8
     - +182.9
     - -56.1
     - PASS
   * - global route
     - 10
     - +164.4
     - +182.9
     - -18.5
     - PASS

Every stage was pessimistic, so each margin covers its gap with room to
spare. This agrees with the correlation record (``correlation.rst``),
where the flow's layer RC gives 4% more wire capacitance and 16% more wire
resistance than extraction over all routed signal nets. For reference, the
flow's own extraction after detailed routing reported +177.1 ps.

First record: negative test
---------------------------

``tests/cases/margin_bad/report.json`` is a sign-off report whose only
figure is ``setup_slack_ns=-0.2``, a signing run that misses setup by
200 ps::

   python3 scripts/margin_record.py tests/cases/margin_bad/report.json

On the current build every stage fails (placement with ``FAIL optimistic by
287.9 ps beyond its margin``) and the script exits 1. A report without
``setup_slack_ns`` stopped it with ``FAIL cannot check: ... no
setup_slack_ns figure``, and one that did not list the current DEF with
``... the signing run did not read build/psel/11_route/psel.def as it is
now``.

First record: what is not checked
---------------------------------

- The comparison is WNS against WNS. The worst paths differ between
  stages (the sign-off run's is an input port path), so a stage that is
  optimistic on one group of paths can still pass while another group
  sets its WNS.
- Hold margins (0, 10 and 10 ps in ``margins.tcl``) are not compared.
- The placement figure is at SS with ideal clocks, while the others cover
  both modes and all three corners.
- There is one signing run, on a layout that was still changing while the
  clock tree and routing steps were being finished. Its slack on paths
  through the memories rests on their typical-only timing views, so it is
  an estimate.

Run 03
------

``make signoff`` on commit c517d08 (run 03) repeated the record against
the signing run, which gave SIGNOFF PASS with +198.7 ps of setup:

.. code-block:: text

   stage         margin ps  stage WNS  signing WNS   gap ps  verdict
   placement            30      145.6        198.7    -53.1  PASS
   clock tree           20      174.1        198.7    -24.6  PASS
   global route         10      189.1        198.7     -9.6  PASS

Every stage was pessimistic against the routed, extracted slack, so each
margin covers its gap.
