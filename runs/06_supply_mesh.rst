=========================================
Run 06: the M8 straps of the supply mesh
=========================================

The routed block had almost no M8 straps. The grid step built the rails,
the M9 straps and the rails' via stacks to M9 in a first pass and added
the M8 straps in a second. The grid of run 03 kept 8.6 um of M8 on VDD and
41.9 um on VSS, against 2,860.7 um planned for each net, and the same
script on the floorplan of run 04 kept 62.8 and 75.2 um of 2,694.4. The
rest of the M8 on the supply nets was the 0.624 x 0.04 um landings of the
rail stacks.

Cause
=====

M8 runs parallel to the rails, and each rail reaches M9 only through its
stacks, which land on M8. The shapes and the grid builder's messages show
three ways to lose a strap:

* A strap added in a later pass finds its vias to M9 blocked by the
  stacks already in place. With 0.15 um straps between the rails in a
  second pass, the failed-via report (``pdngen -failed_via_report``) listed
  25,294 M8-to-M9 vias as obstructed, and only the straps over the
  memories, where no rails rise, were kept.
* A strap over a rail of the other net cuts that rail off. With the
  0.8 um straps in the same pass as the rails, the grid builder stopped
  with PDN-0178 ("Remaining channel ... on M2 for nets: VDD, VSS") in a
  band around every strap, and PDN-0179.
* A strap over a rail of its own net is refused too. With 0.4 um straps
  centred on their own rails in one pass, PDN-0178 named only that net's
  rail under each strap.

Earlier trials with 0.4 um straps (``-offset 2.5``) were meant to put
each strap on a rail of its own net, but the grid builder takes
``-offset`` as the strap's centre, so those straps lay across a rail of
each net.

Fix
===

The M8 straps now lie midway between two rails, in the same grid as the
rails and the M9 straps, and are 0.15 um wide: a row of 0.27 um less a
landing of 0.04 um and twice the M8 spacing of 0.04 um. Their pitch stays
10.8 um (40 rows), and ``flow/common/pdn.tcl`` derives the offset from the
row height (2.835 um for the first VSS strap). The memory grid follows in
a second pass on the finished mesh, so a memory stack that would come
within the spacing rule of an M8 strap is left out and the strap stays
whole. The derivation is in ``doc/floorplan.rst``, section Power grid.

The grid step now measures each net's straps on M8 and M9 against the
plan, writes ``4_pdn/reports/straps.txt`` and fails below 90%:

.. code-block:: text

   layer net straps planned_um built_um share
   M8 VSS 11 2694.4 2694.4 100.0%
   M8 VDD 11 2694.4 2694.4 100.0%
   M9 VSS 30 3734.1 3734.1 100.0%
   M9 VDD 30 3734.1 3734.1 100.0%

The same check, appended to the previous grid script and run on the
previous settings (M8 at 0.8 um, added in a second pass) and the same
tapped floorplan, failed as it must:

.. code-block:: text

   FLOW CHECK FAILED: M8 straps of VSS: 75.2 of 2694.4 um planned (2.8%)
   FLOW CHECK FAILED: M8 straps of VDD: 62.8 of 2694.4 um planned (2.3%)

The new script on those old settings (0.8 um straps, now midway between
rails) stops in the grid builder with PDN-0179 before the check is
reached.

Within one grid the grid builder does not keep the straps apart from the
landings: 0.17 um straps were built whole, 0.03 um from them. The grid
step now also fails a strap layer along the rows that is wider than a row
less a minimum-width landing and twice the layer's spacing (both from the
technology LEF). With the M8 width set to 0.17 um it failed as it must:

.. code-block:: text

   FLOW CHECK FAILED: M8 straps of 0.170 um are wider than the 0.150 um between two rails' landings

Run
===

``make gds BUILD=build THREADS=4`` rebuilt every stage from synthesis,
because the block settings changed, in 4 minutes 22 seconds. The width
check and some comments came after that run. The grid step was run again
with them and wrote the same database, so the later stages stood. Placement
came out the same as before the change. Then ``signoff run
signoff/psel.toml --only placement,macros,grid,routing,antenna,ir,drc,lvs
--out build/signoff/pdn -j 4`` took 29 minutes 22 seconds:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  lvs          7 of 7 items passed, 266 s
   PASS  routing      6 of 6 items passed, 443 s
   PASS  macros       27 of 27 items passed, 660 s
   PASS  ir           2 of 2 items passed, 1129 s
   PASS  drc          3 of 3 items passed, 1755 s
   SIGNOFF PARTIAL psel (not signed off): 7 passed; not applicable: antenna; ...

"Before" is the previous grid on the same netlist and floorplan, routed
in the same way. Its drop was read by the same sign-off command with
``--only ir``, on a copy of ``signoff/psel.toml`` whose files point at
that build (964 s).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - run 06
   * - M8 straps, VDD and VSS (um)
     - 62.8 and 75.2
     - 2,694.4 and 2,694.4
   * - M9 straps, VDD and VSS (um)
     - 3,734.1 and 3,767.7
     - 3,734.1 and 3,734.1
   * - M8-to-M9 vias at strap crossings
     - 19
     - 660
   * - rail stacks to M9 (all six cuts wide)
     - 7,551 (7,131)
     - 7,532 (7,532)
   * - memory stacks from M6 to M9
     - 639
     - 568
   * - IR drop, VDD and VSS
     - 1.44% and 1.24%
     - 1.68% and 1.65%
   * - setup at SS, routed (flow's report)
     - +192.7 ps
     - +178.5 ps
   * - hold at SS and FF, routed (flow's report)
     - +32.9 and +13.9 ps
     - +33.3 and +14.5 ps
   * - router violations
     - 0
     - 0

Open and unchecked
==================

* The drop rose from 1.44% to 1.68% on VDD and from 1.24% to 1.65% on
  VSS. It is within the 2% limit, but the mesh made it worse. The worst
  point on both nets is ``u_seg_hist`` (0.688 V on VDD), one of the
  memories that lost stacks: ``u_seg_hist`` kept 5 of 6 on VDD and 5 of 7
  on VSS, ``u_page_hist`` 6 of 8 on each net, ``u_cand0`` and ``u_cand1``
  32 of 38 (VDD) and 32 of 40 (VSS), and ``u_win1_even`` and
  ``u_win1_odd`` lost 8 to 10 on each net. Sign-off feeds each net over
  its whole M9 straps, so the M8 straps carry almost no current in its
  analysis, and the drop rests on the stacks.
* A trial that also joined the memories' M5 straps to the M8 straps
  (``add_pdn_connect`` from M5 to M8 in the memory grid, cut pitch
  0.078 um) added 652 stacks, but 331 more were blocked at the memories'
  M6 straps, and seven memories (``u_seg_hist`` among them) got the new
  stacks on one net only. It was not routed or signed off, and it is not
  in this change.
* The straps stand exactly 0.04 um from the rail landings, the spacing
  that the technology LEF and rule M8.S.1 allow, with no margin.
* The deck's rules M8.S.6 to M8.S.8 measure spacing by edge length and ask
  up to 1 um beside any long M8 wire. On the 65 of 325 windows that
  sign-off ran, they marked the straps 508 (S.8), 498 (S.7) and 3 (S.6)
  times, none in run 03. Sign-off counts these rules as stock and does not
  judge them. The three S.6 markers are memory landings 0.104 um from a
  strap, where the rule asks 0.12 um.
* The check measures M8 and M9 only. The memories' M5 and M6 straps are
  trimmed to their last via by the grid builder, so their length has no
  plan to hold them to.
* The checks' failing cases were run by hand, as above. The Makefile has
  no target that repeats them.
* The antenna check does not apply to this kit, and the DRC ran on a
  fifth of the die's windows, as sign-off chooses.
* Setup at SS moved by 14 ps between the clock tree and routing, although
  placement was the same. The cause was not traced.
