====
Runs
====

One row for each run that decided something. Slack is at SS with 40 ps
of uncertainty and 5% derates. Figures that rest on the memories'
typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `01 <01_trial_place.rst>`_
     - 0b50daa
     - placement, repaired at SS
     - +117.9
     - 0
     - not run
     - not routed
     - not run
     - 15,156 (cells, taps, macros)
   * - `02 <02_first_signoff.rst>`_
     - 34bb0ab
     - routed, GDS, whole sign-off
     - +183.5
     - 0
     - +9.9 (FF)
     - 0
     - 56 (M7.W.2)
     - 15,333 (cells, taps, macros)
   * - `03 <03_signoff_pass.rst>`_
     - c517d08
     - routed, GDS, whole sign-off: SIGNOFF PASS
     - +198.7
     - 0
     - +14.6
     - 0
     - 0 beyond stock
     - 15,329 (cells, taps, macros)
   * - `04 columns <04_floorplan_columns.rst>`_
     - uncommitted, on ea4cfbb
     - global route, seven columns with derived channels
     - +149.5 (flow)
     - 0
     - +20.0 (FF, flow)
     - 0
     - not routed
     - 15,342 (53.11%)
   * - `04 east <04_floorplan_east.rst>`_
     - uncommitted, on ea4cfbb (kept as 89e5799)
     - routed, GDS, sign-off in part
     - +208.4
     - 0
     - +14.8 (FF)
     - 0
     - 0 beyond stock
     - 15,298 (52.93%), die 30,481
   * - `05 <05_eco_stage.rst>`_
     - 33eb281, on run 03's routed database
     - ECO stage and whole sign-off on its files
     - +198.7
     - 0
     - +14.6 (FF)
     - 0
     - 0 beyond stock
     - 15,329 (50.11%)
   * - `06 <06_supply_mesh.rst>`_
     - uncommitted, on ea4cfbb (kept as f765ec8)
     - routed, GDS, layout and deck checks
     - +178.5 (flow)
     - 0
     - +14.5 (FF, flow)
     - 0
     - 0 beyond stock
     - 53.11%
   * - `07 <07_integration_trial.rst>`_
     - uncommitted, on f765ec8
     - routed, GDS, whole sign-off: FAIL (gatesim, rebuilt, record)
     - +199.7
     - 0
     - +15.4 (FF)
     - 0
     - 0 beyond stock
     - 15,345 (53.08%), die 30,488
   * - `08 <08_release_candidate.rst>`_
     - e8b23a8
     - routed, GDS, whole sign-off: FAIL (electrical, ``hist_valid``)
     - +212.2
     - 0
     - +13.7 (FF)
     - 0
     - 0 beyond stock
     - 15,325 (53.02%), die 30,481
   * - `09 <09_release.rst>`_
     - 6a566c6
     - routed, GDS, whole sign-off: SIGNOFF PASS (release 1.0)
     - +212.2
     - 0
     - +13.7 (FF)
     - 0
     - 0 beyond stock
     - 15,325 (53.02%), die 30,481
   * - `10 trial <10_release.rst>`_
     - 301ec94
     - routed, GDS, whole sign-off: FAIL (``rebuilt``, views of 1.0)
     - +222.0
     - 0
     - +13.8 (FF)
     - 0
     - 0 beyond stock
     - 15,329 (53.02%), die 30,488
   * - `10 <10_release.rst>`_
     - b79005b
     - routed, GDS, whole sign-off: SIGNOFF PASS (release 1.1)
     - +225.1
     - 0
     - +12.9 (FF)
     - 0
     - 0 beyond stock
     - 15,318 (52.98%), die 30,488
   * - `11 trial <11_release.rst>`_
     - uncommitted, on eb9e081 (flow files of 3c53cf0)
     - routed, GDS, whole sign-off: FAIL (``rebuilt``, views of 1.1)
     - +226.1
     - 0
     - +13.4 (FF)
     - 0
     - 0 beyond stock
     - 15,327 (53.02%), die 30,488
   * - `11 <11_release.rst>`_
     - b9152d4
     - routed, GDS, whole sign-off: SIGNOFF PASS (release 1.2)
     - +226.1
     - 0
     - +13.4 (FF)
     - 0
     - 0 beyond stock
     - 15,327 (53.02%), die 30,488
   * - `12 <12_release.rst>`_
     - 89431c1
     - routed, GDS, whole sign-off: SIGNOFF PASS (release 1.3)
     - +226.1
     - 0
     - +13.4 (FF)
     - 0
     - 0 beyond stock
     - 15,327 (53.02%), die 30,488
   * - `13 <13_release.rst>`_
     - a21ea7e
     - functional ECO on release 1.3, GDS, whole sign-off of
       ``psel_eco``: SIGNOFF PASS (release 1.4)
     - +225.9
     - 0
     - +13.4 (FF)
     - 0
     - 0 beyond stock
     - 15,330 (53.02%), die 30,488
   * - `13, from the RTL <13_release.rst>`_
     - 1fb2798
     - the new RTL from scratch: routed, GDS, whole sign-off of ``psel``:
       SIGNOFF FAIL (``rebuilt`` and ``record``, which compare it with
       release 1.4's views and run 12's figures)
     - +169.0
     - 0
     - +15.2 (FF)
     - 0
     - 0 beyond stock
     - 15,305 (52.94%), die 30,488
   * - `14 <14_release.rst>`_
     - 9956446
     - the CONTROL change as patches on the frozen design, from a
       ``git clone --depth 1``: functional ECO on release 1.3 built from
       the checkout, GDS, whole sign-off of ``psel_eco``: SIGNOFF PASS
       (release 1.4.1), release 1.4's routed DEF byte for byte
     - +225.9
     - 0
     - +13.4 (FF)
     - 0
     - 0 beyond stock
     - 15,330 (53.02%), die 30,488
   * - `14, from the RTL <14_release.rst>`_
     - 9956446
     - the changed RTL from scratch in a copy of the same clone: routed,
       GDS, whole sign-off of ``psel_control``: SIGNOFF FAIL (``rebuilt``,
       against release 1.4.1's views, and ``record``, which has no row for
       ``psel_control``)
     - +169.0
     - 0
     - +15.2 (FF)
     - 0
     - 0 beyond stock
     - 15,305 (52.94%), die 30,488
   * - `15, first build <15_psel_937.rst>`_
     - 75d0ed3
     - the speed grade psel_937 from the changed RTL in release 1.4.1's
       core: routed, GDS, sign-off timing and drop only (``--only
       ir,timing``): drop 2.14% over the 2% limit
     - +113.3
     - 0
     - +14.9 (FF)
     - 0
     - not run
     - 53.0% (flow)
   * - `15 <15_psel_937.rst>`_
     - 25985b8
     - psel_937 with its memories' M6 straps between the M8 lines: routed,
       GDS, whole sign-off of ``psel_937``: SIGNOFF PASS, drop 1.27%
     - +124.1
     - 0
     - +13.6 (FF)
     - 0
     - 0 beyond stock
     - 15,326 (53.01%), die 30,488
   * - `16 <16_release.rst>`_
     - 1923991
     - release 1.5 from a ``git clone --depth 1``: ``make signoff`` of
       psel (SIGNOFF PASS, release 1.4.1's routed DEF byte for byte) and of
       psel_937 (SIGNOFF PASS, views equal to run 15's), then
       ``--release`` of both: SIGNOFF PASS, 31 and 30 checks
     - +225.9 and +124.1
     - 0
     - +13.4 and +13.6 (FF)
     - 0
     - 0 beyond stock
     - 15,330 (53.02%) and 15,326 (53.01%), die 30,488
   * - `17, first build <17_psel_lp.rst>`_
     - 88a0098
     - the low-power revision psel_lp from its RTL in release 1.4.1's
       core: routed, GDS, whole sign-off of ``psel_lp`` (every check
       passed but ``record``, which takes ``--record``): 37.24 mW
     - +239.6
     - 0
     - +15.6 (FF)
     - 0
     - 0 beyond stock
     - 15,157 (52.43%), die 30,488
   * - `17 <17_psel_lp.rst>`_
     - 9a4eb91
     - psel_lp's signing run on the first build's layout, with the views
       carrying its power: whole sign-off SIGNOFF PASS, 29 checks, and
       its row of ``runs/signoff.csv``
     - +239.6
     - 0
     - +15.6 (FF)
     - 0
     - 0 beyond stock
     - 15,157 (52.43%), die 30,488
   * - `18 <18_release.rst>`_
     - 1884b5e
     - release 1.6 from a ``git clone --depth 1``: ``make signoff`` of
       psel, psel_937 and psel_lp side by side (SIGNOFF PASS each; psel's
       and psel_937's routed DEFs as released, psel_lp's as run 17's),
       then ``--release`` of all three: SIGNOFF PASS, 31, 30 and 30 checks
     - +225.9, +124.1 and +239.6
     - 0
     - +13.4, +13.6 and +15.6 (FF)
     - 0
     - 0 beyond stock
     - 53.02%, 53.01% and 52.43%, die 30,488
   * - `19 <19_psel_a0.rst>`_
     - dc2eac3
     - psel_a0's signing run on the first build's layout (ad61c7a), with
       47 spare clusters and the REVISION tie bits: whole sign-off SIGNOFF
       PASS, 29 checks, and its row of ``runs/signoff.csv``
     - +156.4
     - 0
     - +12.4 (FF)
     - 0
     - 0 beyond stock
     - 15,173 (52.48%), die 30,488
   * - `20 <20_psel_a1.rst>`_
     - 3102317
     - psel_a1's signing run: psel_a0's layout rebuilt, the metal-only ECO
       on six spares, whole sign-off with the frozen table SIGNOFF PASS,
       30 checks, and its row of ``runs/signoff.csv``
     - +156.4
     - 0
     - +12.4 (FF)
     - 0
     - 0 beyond stock
     - 15,173 (52.48%), die 30,488
   * - `21 <21_release.rst>`_
     - 3ad86da
     - release 1.7 from a ``git clone --depth 1``: ``make signoff`` of
       psel, psel_937, psel_lp, psel_a0 and psel_a1 side by side (SIGNOFF
       PASS each; every routed DEF as its release's or signing run's),
       then ``--release`` of all five: SIGNOFF PASS, 31, 30, 30, 30 and 31
       checks
     - +225.9, +124.1, +239.6, +156.4 and +156.4
     - 0
     - +13.4, +13.6, +15.6, +12.4 and +12.4 (FF)
     - 0
     - 0 beyond stock
     - 53.02%, 53.01%, 52.43%, 52.48% and 52.48%, die 30,488
   * - `22 <22_psel_b0_start.rst>`_
     - 0669d10 to 48e4f04
     - psel_b0 not laid out: its REVISION bench runs, psel_a0 rebuilt to
       run 19's routed DEF and its channels read for the floorplan
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `23 <23_psel_b0.rst>`_
     - bc3e9b5 to 0986012
     - psel_b0's layout in the 215.0 um tile (the third floorplan tried)
       and its signing run: whole sign-off SIGNOFF PASS, 29 checks, and its
       rows of ``runs/signoff.csv``
     - +139.7
     - 0
     - +14.2 (FF)
     - 0
     - 0 beyond stock
     - 15,169 (59.93%), die 26,758
   * - `24 <24_release.rst>`_
     - 3450651
     - release 1.8 from a ``git clone --depth 1``: ``make signoff`` of
       psel, psel_937, psel_lp, psel_a0, psel_a1 and psel_b0 side by side
       (SIGNOFF PASS each; every routed DEF as its release's or signing
       run's), then ``--release`` of all six: SIGNOFF PASS, 31, 30, 30, 30,
       31 and 30 checks
     - +225.9, +124.1, +239.6, +156.4, +156.4 and +139.7
     - 0
     - +13.4, +13.6, +15.6, +12.4, +12.4 and +14.2 (FF)
     - 0
     - 0 beyond stock
     - 53.02%, 53.01%, 52.43%, 52.48%, 52.48% and 59.93%; die 30,488 and,
       for psel_b0, 26,758

Releases
========

A release is named here with the commit that holds it and the run that
gave its figures. The repository keeps no tags, and a tag can be made
from this table.

======= ======= ================ ============= ===================================
release commit  figures from     flow library  open at release
======= ======= ================ ============= ===================================
1.0     2f92a7f run 09 (6a566c6) 1.0 (2f92a7f) layer RC: M2, M3 and M7 miss 5%
1.1     b79005b run 10 (b79005b) 1.1 (b79005b) layer C: M2, M3 and M7 miss 5%
1.2     b9152d4 run 11 (b9152d4) 1.2 (b9152d4) layer C: M3 and M7 miss 5%; the
                                               library's hold margin at global
                                               route is 0.6 ps short of one
                                               endpoint's loss
1.3     89431c1 run 12 (89431c1) 1.3 (89431c1) as release 1.2; the sixth attempt
                                               at the layer C was judged and
                                               not taken
1.4     a21ea7e run 13 (a21ea7e) 1.4 (a21ea7e) as release 1.3; the CONTROL
                                               register added as a functional
                                               ECO on release 1.3's layout
1.4.1   9956446 run 14 (9956446) 1.4.1         as release 1.4, whose layout it
                                 (9956446)     is; the change kept as patches
                                               on the frozen design, and five
                                               mutant survivors' proofs
                                               undecided
1.5     1923991 runs 14 (psel),  1.5 (1923991) as release 1.4.1; psel_937 added,
                15 (psel_937),                 with the same layer C misses on
                16 (1923991)                   M3 and M7 and the hold trace's
                                               sessions off its steps by 0.25
                                               and 0.17 ps
1.6     1884b5e runs 14 (psel),  1.6 (1884b5e) as release 1.5; psel_lp added,
                15 (psel_937),                 with M3 -5.2% and M7 -18.2%, a
                17 (psel_lp),                  port path's hold loss of 10.2 ps
                18 (1884b5e)                   at global route against the
                                               library's 9 ps, and the hold
                                               trace's sessions off its steps
1.7     3ad86da runs 14 (psel),  1.7 (3ad86da) as release 1.6; psel_a0 and
                15 (psel_937),                 psel_a1 added, with M7 -16.2%
                17 (psel_lp),                  (M3 within the bar), a port
                19 (psel_a0),                  path's hold loss of 16.3 ps at
                20 (psel_a1),                  global route against the
                21 (3ad86da)                   library's 9 ps, and the hold
                                               trace's sessions off its steps
1.8     3450651 runs 14 (psel),  1.8 (3450651) as release 1.7; psel_b0 added,
                15 (psel_937),                 with M7 -17.0% (M3 within the
                17 (psel_lp),                  bar), a port path's hold loss
                19 (psel_a0),                  of 12.4 ps at global route
                20 (psel_a1),                  against the library's 10 ps,
                23 (psel_b0),                  and the hold trace's sessions
                24 (3450651)                   off its steps
======= ======= ================ ============= ===================================

The commits between a release's run and the release itself change only
records and documents. Release 1.1 is named by the commit of its run,
b79005b, whose design, flow library and views it holds. The later commits
add its records, documents, the diagnostic target ``rc-causes`` and a fix
to a bad-input generator that the release run did not need
(``runs/10_release.rst``). Release 1.2 is named in the same way by
b9152d4. The commits after it add its records and documents, the
per-endpoint margin lines of ``make hold-trace`` and the pending list's
rows for what run 11 left open (``runs/11_release.rst``).

Release 1.3 is named by 89431c1, the commit of run 12. Its flow steps
are those of release 1.2, and run 12 rebuilt run 11's routed DEF byte for
byte. The commits after it add run 12's records and documents, and a
guard in ``scripts/rc_estimates.py`` that stops the record on a missing
signing arrival. Run again on run 12's files, it prints the same record
line for line.

Release 1.4 is named by a21ea7e, the commit of run 13. The commits
after it add run 13's records and documents, and a Makefile fix by which
CI's scan check on the placed block reads the stitch step's chains again
(the ECO build reads the functional ECO's, as before). The build from the
RTL beside run 13 ran on that later commit.

Release 1.4.1 is named by 9956446, the commit of run 14. The commits
after it add run 14's records and documents, the formal proofs of mutant
survivors with their make targets and CI steps;
none changes the design, the flow or the layout.

Release 1.5 is named by 1923991, the commit of run 16, the release run of
both grades. It holds psel as release 1.4.1, whose layout run 16 rebuilt
byte for byte, and the speed grade psel_937 (``runs/15_psel_937.rst``),
whose committed views run 16 rebuilt equal. psel_937's signing run, run 15,
ran on 25985b8. The commits from there to 1923991 add the fixes of two
project checks that failed in run 15 and passed in run 16 (the hand-off
check's level timed with the grade's own models and SDC, and the strip
census reading settings that a block sources), the hold trace's parse of
the timer's common-period note, and run 15's records and documents; none
changes either layout. The commits after 1923991 add run
16's records and documents and the found part of the hold trace's cause
(``signoff/pending``, ``hold_trace_sessions``).

Release 1.6 is named by 1884b5e, the commit of run 18, the release run of
all three builds. It holds psel as release 1.4.1 and psel_937 as release
1.5, whose layouts run 18 rebuilt byte for byte, and the low-power
revision psel_lp (``runs/17_psel_lp.rst``), whose committed views run 18
rebuilt equal. psel_lp's signing run, run 17, ran on 9a4eb91. The commits
from there to 1884b5e add run 17's records and documents, the CI steps of
psel_lp and the bad input of the hold trace's bank judgement
(``hold-trace-banks-bad``); none changes a layout. The commits after
1884b5e add run 18's records and documents.

Release 1.7 is named by 3ad86da, the commit of run 21, the release run of
all five builds. It holds psel, psel_937 and psel_lp as releases 1.4.1,
1.5 and 1.6, whose layouts run 21 rebuilt byte for byte, the tape-out base
psel_a0 (``runs/19_psel_a0.rst``) and its metal-only revision psel_a1
(``runs/20_psel_a1.rst``), whose layouts and committed views run 21
rebuilt equal. psel_a0's signing run ran on dc2eac3 and psel_a1's on
3102317. The commits from there to 3ad86da add their records and
documents, the fix of ``gds-layers``' make rule and the README's CI
figures; none changes a layout. The commits after 3ad86da add run 21's
records and documents.

Release 1.8 is named by 3450651, the commit of run 24. It holds the five
builds of release 1.7, whose layouts run 24 rebuilt byte for byte, and the
second die's base psel_b0 (``runs/23_psel_b0.rst``), whose layout and
committed views run 24 rebuilt equal. psel_b0's signing run ran on
0986012; the commits from there to 3450651 add its records and documents
and the chain-cut bad input's walk; none changes a layout. The commits
after 3450651 add run 24's records and documents.

Every release still builds from its commit, and ``runs/14_release.rst``
(Earlier releases) gives the routed DEF's SHA-256 of each, from rebuilds
beside run 14. Release 1.4 needs the repository's history for that,
because its start is a ``git archive`` of 89431c1; releases 1.0 to 1.3
and 1.4.1 build from a checkout alone. Run 13 rebuilt
release 1.3 from 89431c1 as its start, with run 12's routed DEF to the
byte (SHA-256 in ``flow/psel/eco_start.txt``, now
``eco/control/start.txt``). Alongside run 13, ``make
gds THREADS=4`` from an empty build on b9152d4, b79005b and 2f92a7f wrote
the same routed DEFs as the rebuilds alongside run 12, byte for byte (6.2,
5.3 and 5.5 min). Alongside run 12,
``make gds THREADS=4`` from an empty build wrote, byte for byte, run 11's
routed DEF on b9152d4 (release 1.2), run 10's on b79005b (release 1.1),
and on 2f92a7f (release 1.0) the same DEF as the earlier rebuild of 1.0
described next. That earlier rebuild, on b79005b (334 s), also wrote run
10's routed DEF byte for byte. On 2f92a7f (331 s) it wrote the same databases as the
build kept from release 1.0's time up to detailed routing, and its ECO
step made run 09's one change, a ``BUFx2`` on ``hist_valid``, with 14.3 ps
of hold at FF. The kept build's ECO step comes from other inputs (its stamp
differs) and holds no such buffer, and run 09's own routed DEF was not
kept, so the 1.0 rebuild could not be compared with it byte for byte.
