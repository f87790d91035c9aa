=====================================
Stage margins against the signing run
=====================================

Placement, clock tree synthesis and global routing each repair setup
against their own parasitic estimate with a margin on top. The
specification asks that each stage's margin cover the gap between that
stage's WNS and the routed, extracted WNS of the signing run, so a stage
fails when it was more optimistic than the signing run by more than its
margin. The technology set-up now derives the margins from the kit
(``flow/README.rst``, Layer RC and stage margins): 98, 59 and 15 ps of
setup at placement, clock tree and global route, and 0, 5 and 4 ps of
hold. The records made with the earlier hand-set margins (30, 20 and
10 ps) are kept at the end.

Margins derived from the kit
============================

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
