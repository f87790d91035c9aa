=====================================
Stage margins against the signing run
=====================================

Placement, clock tree synthesis and global routing each repair setup
against their own parasitic estimate with a margin on top
(``build/tech/asap7/margins.tcl``: 30, 20 and 10 ps). The specification
asks that each stage's margin cover the gap between that stage's WNS and
the routed, extracted WNS of the signing run. A stage fails when it was
more optimistic than the signing run by more than its margin.

What was run
============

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

Results
=======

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

Negative test
=============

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

What is not checked
===================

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
======

``make signoff`` on commit c517d08 (run 03) repeated the record against
the signing run, which gave SIGNOFF PASS with +198.7 ps of setup:

.. code-block:: text

   stage         margin ps  stage WNS  signing WNS   gap ps  verdict
   placement            30      145.6        198.7    -53.1  PASS
   clock tree           20      174.1        198.7    -24.6  PASS
   global route         10      189.1        198.7     -9.6  PASS

Every stage was pessimistic against the routed, extracted slack, so each
margin covers its gap.
