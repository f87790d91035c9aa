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
setup at placement, clock tree and global route, and 0, 6 and 5 ps of
hold since the hold model takes in the clock leaves (first section
below). The records made with the earlier derivation (0, 5 and 4 ps of
hold) and with the hand-set margins (30, 20 and 10 ps) follow it.

Hold margins from the library's clock leaves
============================================

Derivation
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

Prediction
----------

This was written before the comparison was run. Against run 09's gaps
the clock tree's 6 ps covers 4.0 ps, but the global route's 5 ps falls
1.3 ps short of 6.3 ps. Against the rc build's gaps (8.7 and 9.7 ps) both
fall short, by 2.7 and 4.7 ps. The leaf does not explain the gaps, so the
library's margins will not cover them, and ``scripts/margin_record.py``,
which now judges the library's hold margin as well as the block's, will
fail run 09 on the global route's library line.

Comparison
----------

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

Decision
--------

``block(hold_margin)`` stays at 20 ps in ``flow/psel/clock.tcl``, and its
comment now gives the reason: the library's margins do not cover the
gaps, and a block timed inside its top loses another 4 to 6 ps. Taking
it out would change the layout, since every hold repair before routing
would aim at 6 or 5 ps instead of 20. Nothing was rebuilt for this
record.

Negative test
-------------

``make margin-record-bad`` now also requires a failing library line on
hold. On the bad signing report (-0.2 ns of setup, -0.05 ns of hold) every
setup line failed, placement with ``FAIL optimistic by 311.9 ps beyond its
margin``, and both hold lines of both stages failed, the library's at
global route with ``FAIL optimistic by 65.0 ps beyond its margin``. The
target printed ``failed on placement and on the library's hold margin, as
it must``. With the global route's library margin raised to 25 ps in a
scratch copy of ``margins.tcl``, the block line failed with ``FAIL the
stage was built with 20 ps, below the library's 25 ps``. A clock tree
report cut down to a setup margin and slack failed with ``FAIL no hold
figures``.

What is not checked
-------------------

- The leaf model was not compared with the leaves that the tree builder
  made on psel. Its premises (64 registers to a leaf, flops packed, one
  spine per column) come from the tool's help and the kit, not from a
  layout.
- What takes the 6.3 ps at global route, and the rc build's 8.7 and
  9.7 ps, has not been traced. The rc build's worst hold paths ran from
  ports whose budget counts from the tree's mean arrival, which points at
  the branches above the leaves.
- The signing report in this build reads verdict FAIL on the sign-off
  command's port-buffer item for ``hist_valid``, which the release record
  of run 09 does not show. Its slack figures are run 09's (+212.2 and
  +13.7 ps), and the script takes only those.
- ``flow/psel_handoff/clock.tcl`` keeps its own 20 ps without a comment.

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
