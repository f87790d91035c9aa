==========================================
Layer RC correlation on the routed block
==========================================

The flow estimates wire parasitics before routing with one R and one C per
um for each routing layer, written as ``set_layer_rc`` lines. The
specification asks that these values lie within 5% of extraction on this
block's routed nets, for every signal layer (M2 to M7). Both R and C are
read from the kit's extraction rules. Flow library 1.2 reads C at the
density that the block's own global route predicts, which is the fifth
attempt and the first section below. The sections after it keep the
fourth attempt (library 1.1, judged on run 10), the earlier attempts
(library 1.0, judged on the rc build and run 09) and the first records.

The block's routed density (flow library 1.2)
=============================================

Every attempt so far read the rules at a neighbour density fixed in
advance, the same for every block, and section "Each layer's surroundings"
below traced the remaining misses to the density of the block's own routed
signal wiring. The global route predicts that density for every block
before any detailed routing, so version 1.2 reads it there.

The method
----------

After the clock tree, ``make density`` routes the clock tree's database
globally, with the same settings as the global-route step, and
``flow/common/route_density.tcl`` reads the result. For each signal layer
it takes, in every GCell, the layer's wire from the route guides (a guide
over several GCells carries a wire from the middle of its first GCell to
the middle of its last) and the layer's tracks from the GCell grid's
capacity, and forms these averages, each GCell weighted by the layer's own
wire in it:

- The neighbour share *p*: in a GCell with *u* wires on *T* tracks, a track
  beside one of them holds another at chance (*u* - 1)/(*T* - 1). An
  average over the area would hide M7's bundles.
- The cover below and above: the chance that the nearest metal under the
  wire is on each lower layer, or the substrate, and the same above. Each
  layer's share of a GCell counts its routed wires and its supply shapes.
- On the lowest signal layer, the rail share of the set-up (two of six
  tracks, from the rows and the kit's track script) stays as it was.

The technology set-up then runs again with that density
(``build/psel/9_density/tech``). For each pair of nearest metal below and
above, it reads the rules' table for that pair and takes each side's
capacitance with the nearest wire of the same layer *k* tracks away at
chance *p* (1 - *p*)\ :sup:`k-1`, and it mixes the pairs by their share.
The inputs are the kit's rules, the probes below and the block's global
route. No figure of the block's extraction goes in, and nothing in the
library names psel.

How far a wire covers
---------------------

A first cut of the method counted only the metal's own width as cover.
On run 10's global route it gave M2 to M7 0.1369, 0.1256, 0.1506, 0.1430,
0.1506 and 0.1466 fF/um, 2% to 27% below run 10's split on every layer.
Probe wires (``make rc-probe``, ``scripts/rc_probe.py``) then showed how
the extraction reads a crossing wire. An M3 wire of 20 um reads 1.282 fF
alone and 2.263 fF under an M4 wire on every track, the table's full
cover. It reads the same 2.263 fF under an M4 wire on every other track,
and one M4 wire across adds 0.004 fF, the cover of 0.095 um of its length.
A minimum-width wire across therefore covers two of its pitches (1.97 for
M2 and 1.98 for M4), and a 0.24 um supply shape covers its width and
0.97 minimum widths on each side. These figures belong to the extraction
with the kit's rules and hold for every block, so they stand in
``flow/kits/asap7.tcl`` (``rc_cover_pitches`` 2, ``rc_cover_widths`` 1).

Which values each step uses
---------------------------

================================ =====================================================
step                             layer RC and margins
================================ =====================================================
placement, clock tree            the kit's surroundings (``build/tech/asap7``)
global route, route, ECO         the block's density (``build/psel/9_density/tech``)
route and ECO timing             extraction with the kit's rules
================================ =====================================================

The set-up at the block's density derives the margins again. On run 10's
density the lone-net errors fall from 35.4% to 27.9% on M2 and M3 and from
25.2% to 24.6% on M4 and M5, so the library's hold margins become 11 ps
at the clock tree and 9 ps at global route (from 12 and 10). The setup
margins do not depend on the layer C. ``make margin-record`` judges the
global route's library line against the margin at the block's density.
psel keeps its own hold margin of 20 ps in every step.

Judged on run 10
----------------

Run on run 10's own databases, the density step gave the same values
from the clock tree's database (a fresh global route) and from the saved
global-route database, within 0.3% on every layer. From the clock tree's
database:

===== ========= ========= ========= ======= ======= ======= ======== =======
layer wire um   *p*       below     above   C 1.1   C 1.2   split    error
===== ========= ========= ========= ======= ======= ======= ======== =======
M2    34,711    14.5%     18%       94%     0.1768  0.1591  0.1615   -1.5%
M3    62,561    24.6%     51%       88%     0.1605  0.1429  0.1508   -5.3%
M4    68,359    30.4%     71%       80%     0.1699  0.1690  0.1747   -3.3%
M5    41,332    25.4%     82%       78%     0.1658  0.1640  0.1602   +2.3%
M6    53,690    25.4%     69%       47%     0.1525  0.1590  0.1540   +3.2%
M7    30,599    24.9%     91%       14%     0.1568  0.1568  0.2019   -22.3%
===== ========= ========= ========= ======= ======= ======= ======== =======

"below" and "above" are the shares of the layer's wire with any metal
under and over it. C is in fF/um. The M7 value of library 1.1 was
0.1517. ``scripts/rc_correlation.py`` with these values on run 10's
routed DEF and extraction gave all nets -3.2% and R as before (within
1.1% on every layer).

The method brings M2 from +9.4% to -1.5%, and holds M4, M5 and M6. M3
turns from +6.4% to -5.3%, and M7 stays far off. Both misses were looked
at before the rebuild:

- M3. Its neighbour share from the global route is 24.6%. The census of
  the rc build's routed DEF found the nearest wire on the next track along
  27.2% of M3's wire, so the router packs M3's wires a little closer than
  tracks taken at random. The model assumes random tracks, and the route
  packing is not something the global route gives.
- M7. Run 10's split puts 0.2019 fF/um on M7, while its 14 nets with 90%
  of their wire on M7 read 0.1312. On the rc build the split over the
  nets shorter than 10 um alone gave 0.329 on M7 (section "Capacitance
  from the extraction rules", Verdict). Much of what the split gives M7
  goes with the nets that climb to it, which a per-layer wire C cannot
  hold. The rc build's census also found M7's next track used along 34%
  of its wire, against the 24.9% predicted here.

Prediction for run 11
---------------------

Written before release 1.2 was built. Run 11 routes the block again with
these values at global route, so its layout and split will move. Between
two routings of the same block the split moved by up to 5.5% on a layer,
so:

- R within 5% on every layer, as in run 10.
- C within 5% on M2 (about -1.5%), M5 (+2%) and M6 (+3%), and over all
  nets (about -3%). M4 (about -3.3%) passes unless the split moves by two
  points against it.
- M3 at about -5%, on the limit: it may pass or fail by a point.
- M7 missing by about -22%.

Results of run 11
-----------------

``make rc-correlation`` in run 11 (``make signoff`` on commit b9152d4,
release 1.2) read:

.. code-block:: text

   layer    nets  length um   C est   C ext    +-   error   R est   R ext    +-   error  C single  verdict
   M2      31117      37937  0.1591  0.1616  0.6%   -1.5%   29.71   29.38  0.0%   +1.1% 0.1372/1752  PASS
   M3      30864      63192  0.1429  0.1507  0.4%   -5.2%   31.29   31.10  0.0%   +0.6% 0.1468/2731  FAIL C error -5.2%, over 5%
   M4      13796      79193  0.1690  0.1765  0.3%   -4.3%   18.04   18.04  0.0%   -0.0% 0.1724/770  PASS
   M5       6100      49117  0.1640  0.1619  0.4%   +1.3%   18.99   19.01  0.0%   -0.1% 0.1310/228  PASS
   M6       2635      38969  0.1590  0.1564  0.5%   +1.6%   11.88   11.89  0.0%   -0.1% 0.1477/52  PASS
   M7       1165      18060  0.1568  0.1982  0.6%  -20.9%   12.51   12.54  0.1%   -0.2%  0.1151/9  FAIL C error -20.9%, over 5%
   all nets: C estimate 45.53 pF against 47.26 pF extracted (-3.7%), R +0.4% without vias

The prediction held on every layer. M2 passes with -1.5%, M5 and M6 with
+1.3% and +1.6%, and M4 with -4.3%, which moved by a point towards the
limit as the prediction allowed. M3 reads -5.2% and misses by 0.2 of a
point, and M7 misses by -20.9%. R lies within 1.1% on every layer and C
over all nets within 3.7%. The split moved by up to 5.5% on a layer
between two earlier routings of the same block, so M4 at -4.3% and M3 at
-5.2% both lie within that movement of the limit, on either side of it.
The trial build before run 11 read the same figures from the same routed
DEF.

``make neighbour-census`` on run 11's routed DEF found the next track used
beside M3's wires along 29.5% of their length on each side, and beside
M7's along 33.6%, where the global route's density gave 24.6% and 24.9%.
On M2, M4, M5 and M6 the census reads 34.5%, 41.4%, 32.9% and 30.9%
against 14.5%, 30.4%, 25.4% and 25.4%. The census counts rails, supply
stripes and via pads as neighbours as well, and the model's rail share
covers them on M2 alone. On every layer the router puts wires on the next
track more often than tracks taken at random would, and the model, which
reads nothing finer than the GCell, does not see that. The per-layer C
still came within 5% on four layers, because the cover above and below
weighs more than the neighbours on M2 and M4 to M6.

Verdict
-------

Release 1.2 goes out with M3 and M7 open in ``signoff/pending``, with run
11's figures, their best figures and all five attempts. The fifth attempt
is the first that follows each block's own wiring, and it closes M2. What
is left is the packing of wires onto neighbouring tracks, which the global
route does not predict, and on M7 the capacitance that the split gives to
the nets that climb there.

Each layer's surroundings (flow library 1.1)
=============================================

The three earlier attempts each applied one neighbour configuration to
every layer. Before any value was changed, the candidate causes were
tested on run 09's layout and extraction with ``make rc-causes
BUILD=<run 09 build>``, which runs ``scripts/rc_causes.py`` (the split
with a column per cut layer, and the split of ground and coupling
capacitance), extracts the layout again with part of its supply wiring
taken out (``scripts/rc_supply_variants.tcl``), and extracts single
probe wires (``scripts/rc_probe.py``). All three use the kit's rules and
the same extractor as the sign-off command. The measure itself is
unchanged.

Candidates on run 09
--------------------

C in fF/um against the flow's run 09 values (M2 0.1482, M7 0.1639).

=============================== ====== ====== ====== ====== ====== ======
split on run 09                 M2     M3     M4     M5     M6     M7
=============================== ====== ====== ====== ====== ====== ======
as routed                       0.1600 0.1512 0.1748 0.1606 0.1519 0.2076
with a column per cut layer     0.1454 0.1439 0.1654 0.1396 0.1159 0.1549
supply only as M1 and M2 rails  0.1583 0.1513 0.1747 0.1601 0.1489 0.2067
no supply wiring at all         0.1323 0.1474 0.1740 0.1597 0.1489 0.2067
ground part (as routed)         0.1076 0.0717 0.0593 0.0632 0.0779 0.0759
coupling part (as routed)       0.0524 0.0796 0.1155 0.0974 0.0740 0.1318
=============================== ====== ====== ====== ====== ====== ======

- Vias. The via columns take 0.005, 0.003 and 0.001 fF per V1, V2 and
  V3, but 0.049, 0.184 and 0.195 fF per V4, V5 and V6. The extraction
  rules hold no via capacitance, and the probes agree: an M7 wire of
  20 um reads 1.669 fF alone and the same 1.669 fF with a stack from M1
  at each end (1.679 fF with six V6 vias along it). The large upper
  columns are therefore not via capacitance. They stand for the nets
  that climb to M6 and M7, whose wire there has more capacitance per um
  than the rest (see coupling below), and they move every layer, M6 by
  a third. The flow's estimate needs no via capacitance.
- M2's resistance. With a column per cut layer on the whole extracted
  R, the vias read 17.55, 17.59 and 17.78 ohm for V1 to V3 (the flow
  takes 17.2) and 12.29, 12.19 and 8.62 ohm for V4 to V6 (11.8, 11.8
  and 8.2), and every layer's R lies within 1.0% (M2 -1.0%). The -5.5%
  on M2 came from taking the vias off at the cut resistance alone, while
  the extraction adds to each via the wire end beyond its centre on both
  of its layers (half a wire width each, 0.4 to 0.55 ohm).
- The supply grid. Without the straps, stacks and memory straps, M7
  loses 0.4% and M6 2%, so the M8 straps and the stacks' landing pads do
  not explain M7. The M1 and M2 rails alone carry 0.028 fF/um of M2's
  C (21%): two of the six M2 signal tracks in a row lie next to a rail.
- The cells' own metal. An M2 probe wire reads 1.191 fF alone and the
  same over a row of placed inverters. The extraction reads routed
  shapes only, so M2 lies over the substrate wherever there is no rail,
  and the full M1 plate of the earlier configuration was wrong for M2.
- Macros. An M5 probe wire of 20 um reads 1.337 fF alone and the same
  over a placed ``fakeram7_64x256``, so a memory's pins and obstructions
  are not read either. Wires over a memory lie over nothing but the
  block's own routing there, and the memories' supply straps on M5 and M6
  are part of the supply wiring above.
- Neighbours. 82 to 96% of each layer's coupling goes to nets with wire
  on the same layer. On M7, coupling is 0.132 fF/um against 0.048 at one
  free track each side: M7 wires run next to other M7 wires over about
  half their sides, the long nets that the router lifts to M7 travel in
  bundles. M4 (0.116) is also denser than one free track, and M2 (0.052)
  and M3 (0.080) are sparser, with less metal above and below.

``scripts/rc_causes.py`` on the rc build's routed DEF and extraction
gave the same picture: via R of 17.56 to 8.63 ohm against the cut's 17.2 to
8.2, every layer's R within 0.8% with the via columns, 0.004 to 0.006 fF
per V1 to V3 and 0.07 to 0.21 fF per V4 to V6, and M7's coupling at
0.127 fF/um, 92% of it to other M7 nets. The supply variants and probes
ran on run 09 only, although the rc build's signing database is still
kept on the build machine.

The cause of the remaining misses is therefore the density of the
routed signal wiring around each layer's wires, which differs from layer
to layer, and not the metal that the kit and the grid put there.

The values
----------

The set-up now reads each layer's table for the surroundings that the
extraction sees in every block built with the library, keeping the
neighbour at one free track each side:

- The lowest signal layer (M2) lies over the substrate and under M3,
  and on the tracks next to a row edge a minimum-width rail lies beside
  it. The share of such tracks (2 of 6) and the rail's spacing
  (0.027 um) come from the kit's track script and the row height.
- The top signal layer (M7, the platform's ``MAX_ROUTING_LAYER``) has
  no routed metal above. The M8 straps cover 1.4% of the area and are
  left out.
- The layers between keep the routed layers above and below.
- Each via's resistance is the platform's cut resistance plus half a
  wire width of each of its two layers at that layer's R.

This gives M2 0.1768 and M7 0.1517 fF/um (from 0.1482 and 0.1639), M3
to M6 unchanged, and via R of 17.75, 17.75, 17.70, 12.24, 12.22, 8.59
and 8.57 ohm for V1 to V7. Placement's wire (the mean of M2 and M3)
rises from 0.1543 to 0.1686 fF/um.

Predictions for run 10
----------------------

Written before run 10 was built. Read against run 09's split, the new
values give M2 C +10.5%, M3 +6.1%, M4 -2.8%, M5 +3.2%, M6 +0.3%, M7
-27.0%, C over all nets +0.4%, and every layer's R within 1.1% (M2
+1.1%). Run 10's split will move by a few percent from run 09's, as it
moved between the two earlier layouts, so the prediction is:

- R within 5% on every layer, M2 included.
- C within 5% on M4, M5 and M6, and over all nets.
- C missing on M2 (about +10%), M3 (about +6%) and M7 (about -27%).
  These values follow the kit and the grid faithfully, and they are not
  expected to pass, because the cause found above is the routed
  neighbour density, which neither the kit nor the grid gives.

Results of run 10
-----------------

``make rc-correlation`` in run 10 (``make signoff`` on commit b79005b,
release 1.1) read:

.. code-block:: text

   layer    nets  length um   C est   C ext    +-   error   R est   R ext    +-   error  C single  verdict
   M2      31077      38157  0.1768  0.1615  0.6%   +9.4%   29.71   29.39  0.0%   +1.1% 0.1356/1746  FAIL C error +9.4%, over 5%
   M3      30812      62760  0.1605  0.1508  0.4%   +6.4%   31.29   31.10  0.0%   +0.6% 0.1466/2727  FAIL C error +6.4%, over 5%
   M4      13768      78925  0.1699  0.1747  0.3%   -2.8%   18.04   18.04  0.0%   -0.0% 0.1716/740  PASS
   M5       6152      49235  0.1658  0.1602  0.4%   +3.5%   18.99   19.01  0.0%   -0.1% 0.1281/222  PASS
   M6       2643      38876  0.1525  0.1540  0.5%   -1.0%   11.88   11.89  0.0%   -0.1% 0.1471/54  PASS
   M7       1151      18289  0.1517  0.2019  0.6%  -24.9%   12.51   12.54  0.1%   -0.2% 0.1312/14  FAIL C error -24.9%, over 5%
   all nets: C estimate 47.09 pF against 46.99 pF extracted (+0.2%), R +0.4% without vias

The prediction held. Every layer's R lies within 1.1%, M2 included, and C
lies within 5% on M4, M5 and M6 and over all nets (+0.2%, from -1.5% in
run 09). M2 (+9.4%), M3 (+6.4%) and M7 (-24.9%) miss as predicted, within
about a percent of the figures read on run 09. The trial build of commit
301ec94, with the same layer RC, had read M2 +10.4%, M3 +4.9%, M7 -28.9%
and all nets -0.1%, so M3 lies on the limit and crosses it between two
routings.

``make rc-causes BUILD=<run 10 build>`` repeated the candidates on the
new layout, with the same conclusions:

========================== ====== ====== ====== ====== ====== ======
split on run 10            M2     M3     M4     M5     M6     M7
========================== ====== ====== ====== ====== ====== ======
as routed                  0.1615 0.1508 0.1747 0.1602 0.1540 0.2019
with a column per cut      0.1464 0.1432 0.1626 0.1380 0.1191 0.1511
only the M1 and M2 rails   0.1600 0.1509 0.1746 0.1597 0.1508 0.2013
no supply wiring           0.1335 0.1471 0.1739 0.1593 0.1507 0.2013
coupling part              0.0547 0.0791 0.1151 0.0975 0.0766 0.1312
========================== ====== ====== ====== ====== ====== ======

The via R that the split gives (17.56, 17.59, 17.78, 12.28, 12.22 and
8.61 ohm for V1 to V6) now lies within 1.1% of the flow's, and the probe
wires read as on run 09. The rails carry 0.027 fF/um of M2's C (20%),
where the set-up's rail term gives 0.011 fF/um, and without any supply
wiring M2's split is 0.1335, against the 0.1654 that the set-up's table
gives without the rails. M2's wires therefore have less metal above them
than a full M3 plate, and more of them run beside a rail than the two
tracks in six that the set-up counts. M7's coupling (0.131 fF/um, 92% of
it to other M7 nets) is again well above the 0.048 fF/um of one free
track on each side.

Verdict
-------

Release 1.1 goes out with M2, M3 and M7 open in ``signoff/pending``,
with run 10's figures. The values now follow the surroundings that the
kit and the grid give every block, and the causes of the remaining misses
are known: M7's long nets run in bundles, and M2 and M3 have less routed
metal around them than a half-full layer. Both are the routed density of
the block's own signal wiring, which no rule read from the kit alone can
give. Fitting the values to this block's extraction would pass by
construction and is not done.

Capacitance from the extraction rules
=====================================

This section was written in two parts. The measure and the neighbour
configuration were fixed and written down before the script was run with
the new values on any layout. The figures came afterwards.

The measure
-----------

The flow never uses a layer's C on its own. At global route a net's
estimate is the sum over its layers of the routed length times that
layer's C (and R), so what timing sees is the error of each net's total.
The script therefore reads every routed signal net (its length on each
layer from the DEF, its total wire capacitance and resistance from the
SPEF, less the vias at the flow's via R) and judges two things:

- Per layer, the flow's value against the extraction split over the
  layers. The split is the weighted least-squares solution of
  ``C_ext(net) = sum over layers of length(net, layer) * c(layer)`` over
  all nets at once, with each net weighted by one over its total length,
  because a net's extracted C is a sum of segments whose neighbours vary
  independently, so its spread grows with its length. With this weight
  the split's estimate of the summed capacitance of all nets equals the
  summed extraction exactly, and on every layer the misfits of the nets,
  each counted by its share of wire on that layer, add up to zero. For
  nets on one layer only it reduces to their total C over their total
  length, as in the earlier measure. A layer passes when its C and R
  lie within 5% of the split and the split's standard error on that layer
  is 1% or less, with at least 30 nets on the layer.
- Over all nets, the summed estimate against the summed extraction,
  within 5% for C and for R.

M7 is judged like the other layers. It carries little wire of single-layer
nets, but about 1,500 nets have some wire on it, which the split uses.
The earlier measure (nets with 90% of their wire on one layer) is still
printed in the ``single`` column, but not judged, because it sees only
the short, lightly coupled nets that stay on one layer. The script also
prints the spread of the per-net ratio of estimate to extraction.

The neighbour configuration
---------------------------

The rules tabulate coupling and fringe capacitance per side against the
spacing to the next wire on the same layer, for each combination of
layers below and above. The set-up reads them for a minimum-width wire
with a neighbour one free track away on each side (a spacing of two
pitches less the width) over the routing layer below and under the one
above, and takes twice the sum of coupling and fringe. A layer that routes
without overflow holds about half its tracks, and the orthogonal layers
beside it are routed as well. The same configuration is used for every
layer and every block, and nothing of this block went into it.

Placement and the clock tree step estimate wires without a layer
(``set_wire_rc``). These now take the mean of the lowest two layers that
the platform allows for signals (M2 and M3) and for clocks (M4 and M5).
The clock tree's own wires stay on the block's clock layer.

What was run
------------

Two routed layouts were extracted by the sign-off command with the kit's
rules and read with the script:

- Run 03, the signing layout of commit c517d08, built with the platform's
  capacitance (routed DEF sha256 ``e43871711a22...``)::

     signoff run signoff/psel.toml --only parasitics,slack --out build/signoff/run03 -j 4

- The rc build, made with ``make gds THREADS=4`` from the rc worktree
  state, before merge (commit ea4cfbb with the new technology set-up).
  Every stage from synthesis reran, because the technology files are
  hashed into each of them (routed DEF sha256 ``7f82288844f1...``). Later
  edits to the set-up's comments and checks left every file that it
  writes unchanged, and make redid no stage after them::

     signoff run signoff/psel.toml --only parasitics,slack --out build/signoff/records -j 4
     make rc-correlation SIGNING=build/signoff/records

Results
-------

C is in fF/um. The error columns give the flow's value against the split
of the extraction, and the last row the summed estimate of all routed
signal nets against their summed extraction.

===== ======== ======== ======== ======== ======== ======== ======== ========
layer platform rules    split    split    platform rules    rules    R error
      C        C        run 03   rc build run 03   run 03   rc build rc build
===== ======== ======== ======== ======== ======== ======== ======== ========
M2    0.1845   0.1482   0.1668   0.1587   +10.6%   -11.2%   -6.6%    -4.8%
M3    0.1540   0.1605   0.1477   0.1490   +4.2%    +8.6%    +7.7%    -3.0%
M4    0.1894   0.1699   0.1732   0.1691   +9.4%    -1.9%    +0.5%    -1.2%
M5    0.1716   0.1658   0.1612   0.1545   +6.4%    +2.8%    +7.3%    -0.5%
M6    0.1761   0.1525   0.1707   0.1671   +3.2%    -10.7%   -8.8%    -0.6%
M7    0.1470   0.1639   0.1883   0.1986   -21.9%   -13.0%   -17.5%   -1.0%
all                                       +4.9%    -2.6%    -0.9%    -2.3%
===== ======== ======== ======== ======== ======== ======== ======== ========

The script's table on the rc build:

.. code-block:: text

   32256 routed signal nets, split over their layers; limit 5%
   layer    nets  length um   C est   C ext    +-   error   R est   R ext    +-   error  C single  verdict
   M2      31351      40394  0.1482  0.1587  0.6%   -6.6%   29.71   31.21  0.0%   -4.8% 0.1298/1820  FAIL C error -6.6%, over 5%
   M3      31132      61414  0.1605  0.1490  0.5%   +7.7%   31.29   32.24  0.0%   -3.0% 0.1442/2583  FAIL C error +7.7%, over 5%
   M4      13870      80744  0.1699  0.1691  0.3%   +0.5%   18.04   18.26  0.0%   -1.2% 0.1549/686  PASS
   M5       6116      52649  0.1658  0.1545  0.5%   +7.3%   18.99   19.09  0.0%   -0.5% 0.1304/253  FAIL C error +7.3%, over 5%
   M6       2882      44430  0.1525  0.1671  0.5%   -8.8%   11.88   11.96  0.1%   -0.6% 0.1453/45  FAIL C error -8.8%, over 5%
   M7       1397      21332  0.1639  0.1986  0.6%  -17.5%   12.51   12.63  0.1%   -1.0%  0.1479/8  FAIL C error -17.5%, over 5%
   all nets: C estimate 48.55 pF against 49.01 pF extracted (-0.9%), R -2.3% without vias
   per net, C estimate over extraction: median 0.987, 10% of nets below 0.766, 10% above 1.309 (not judged)
   FAIL

The platform's values, read against the rc build's extraction, give
+16.3%, +3.3%, +12.0%, +11.1%, +5.4% and -26.0% on M2 to M7 and +6.5%
over all nets. This was ``scripts/rc_correlation.py`` with run 03's
``rc.tcl`` (the platform's C with the rules' R) from a scratch copy of
run 03's technology files, which the repository does not hold, so it
can only be repeated where that build is kept.

Release run
-----------

``make rc-correlation`` in run 09 (``make signoff`` on commit 6a566c6,
the release layout) read:

.. code-block:: text

   layer    nets  length um   C est   C ext    +-   error   R est   R ext    +-   error  verdict
   M2      31050      37935  0.1482  0.1600  0.6%   -7.4%   29.71   31.43  0.0%   -5.5%  FAIL C -7.4%, R -5.5%
   M3      30831      64639  0.1605  0.1512  0.4%   +6.1%   31.29   32.12  0.0%   -2.6%  FAIL C +6.1%
   M4      13876      78308  0.1699  0.1748  0.3%   -2.8%   18.04   18.26  0.0%   -1.2%  PASS
   M5       6242      50684  0.1658  0.1606  0.4%   +3.2%   18.99   19.11  0.0%   -0.6%  PASS
   M6       2732      40300  0.1525  0.1519  0.5%   +0.3%   11.88   11.94  0.1%   -0.5%  PASS
   M7       1209      16757  0.1639  0.2076  0.6%  -21.1%   12.51   12.61  0.1%   -0.8%  FAIL C -21.1%
   all nets: C estimate 46.59 pF against 47.27 pF extracted (-1.5%), R -2.3% without vias

On the release layout M4, M5 and M6 lie within 5% on both R and C, and the
whole block's estimate within 1.5%. M2, M3 and M7 miss on C as on the rc
build, and M2's resistance now misses too (-5.5%, against -4.8% on the rc
build), because the M2 split moved with the layout. The item stays in
``signoff/pending`` with these figures.

Attempts
--------

Three neighbour configurations were tried. Only the first was built. The
other two were read after ``rc.tcl`` (``--rc`` twice, from files kept in
``build/attempts``) against both extractions, because their misses were
far larger than the few percent by which the split moved between the two
layouts. Neither those two files nor what wrote them from the rules are
in the repository, so the figures of attempts 2 and 3 below cannot be
repeated from it.

1. One free track on each side, over and under metal, as described above.
   This is what the set-up writes.
2. Each track taken at random with probability one half, so that the
   nearest neighbour on a side is one, two, three or more tracks away with
   probability 1/2, 1/4, 1/8 and so on, over and under metal. Alternating
   tracks are the arrangement with the least coupling at half occupancy,
   and routed wires are not that regular.
3. One free track on each side, with metal above and below over a quarter
   of the length each (the table without the missing layer elsewhere, and
   the layer two below where both are missing). Half the tracks of an
   orthogonal layer at a width of half the pitch cover a quarter of a
   crossing wire, where attempt 1 takes full plates.

============================= ====== ====== ====== ====== ====== ====== ========
attempt, layout               M2     M3     M4     M5     M6     M7     all nets
============================= ====== ====== ====== ====== ====== ====== ========
1, rc build                   -6.6%  +7.7%  +0.5%  +7.3%  -8.8%  -17.5% -0.9%
1, run 03                     -11.2% +8.6%  -1.9%  +2.8%  -10.7% -13.0% -2.6%
2, rc build                   +17.3% +31.1% +27.9% +36.9% +20.3% +7.4%  +25.7%
2, run 03                     +11.5% +32.2% +24.9% +31.2% +17.8% +13.2% +23.5%
3, rc build                   -21.5% -10.2% -17.9% -10.8% -16.3% -27.9% -16.4%
3, run 03                     -25.3% -9.4%  -19.9% -14.6% -18.0% -23.9% -17.9%
============================= ====== ====== ====== ====== ====== ====== ========

Attempt 1 stays. It is the only one within 5% over all nets and the best
of the three on every layer but M7, where attempt 2 reads +7.4%.

Verdict
-------

M4 passes. M2, M3, M5, M6 and M7 miss after three attempts and stay
pending, with attempt 1's figures on the rc build as their best (M7's best
is attempt 2's +7.4%). Over all routed signal nets the estimate lies
within 0.9% of extraction. Net by net, the median estimate is 1.3% below
its extraction, and 80% of the nets lie between 0.77 and 1.31 times it.
Every layer's R is within 5%, but M2's -4.8% is close to the limit. The
earlier measure read -2.4% there. We take it that the split also puts a
net's fixed parts, such as its pin access and wire ends, on its layers,
and those are mostly on M2, but this was not checked.

We see three causes:

- The layers need changes in opposite directions. M3 and M5 need less
  capacitance than attempt 1 gives, and M2, M6 and M7 more. Every uniform
  change of the configuration (attempts 2 and 3) moves all six layers the
  same way, so no configuration that is the same for every layer can
  bring M3 and M7 within 5% together.
- The difference lies less in the neighbours on the same layer than in
  the metal above and below. A one-off census of the rc build's DEF (a
  scratch script, since lost, and rewritten as ``make neighbour-census``,
  see below) found, for every signal wire, the nearest metal on the same
  layer on each side, counting signal wires, supply stripes and the pads
  of the supply vias. The nearest
  neighbour lay at minimum spacing along 27 to 39% of each layer's signal
  wire, and none lay within four tracks along 20 to 37%, with much the
  same spread on every layer:

  ===== ======= ======= ======= ======= =======
  layer 1 track 2       3       4       none
  ===== ======= ======= ======= ======= =======
  M2    0.391   0.107   0.075   0.052   0.375
  M3    0.272   0.264   0.127   0.078   0.259
  M4    0.359   0.251   0.116   0.073   0.201
  M5    0.307   0.252   0.095   0.061   0.286
  M6    0.306   0.231   0.080   0.069   0.314
  M7    0.341   0.182   0.070   0.065   0.343
  ===== ======= ======= ======= ======= =======

  Read through the rules with metal above and below, these spreads give
  +9.6%, +15.0%, +18.9%, +24.3%, +7.4% and -2.5% against the split on M2
  to M7, and with metal below only -7.7%, -1.2%, +5.4%, +7.8%, +11.1% and
  -9.4%. The real cover above and below, which the census did not count,
  therefore differs between the layers. M5 and M6 lie below both readings
  and M7 above both. This reading through the rules was done in a scratch
  script that is not kept, so these twelve figures cannot be repeated
  from the repository.
- The split is not stable to 5% between two routings of the same block
  with the same flow. From run 03 to the rc build it moved by -4.9% on
  M2, -4.2% on M5 and +5.5% on M7, while its standard error is below 1%.
  The standard error counts only the scatter between nets.

Part of what the split puts on M6 and M7 may also belong to the nets that
climb there rather than to the wire. The same split over the nets shorter
than 10 um alone gives 0.329 fF/um on M7 and 0.206 on M6, against 0.199
and 0.164 over the nets of 40 um and more. A term per via above V3 takes
up 0.12 fF per via, more than a via can hold, so the split cannot tell the
via stacks and wire ends from the layer. This was not settled. These
splits by net length and with a via term came from scratch runs of the
split that are not kept, and ``scripts/rc_causes.py`` gives only the
column per cut layer, so they cannot be repeated from the repository.

Neighbour census
----------------

``make neighbour-census`` runs ``scripts/neighbour_census.py`` on
``$(FINAL_DEF)`` and writes ``build/records/neighbour_census.txt``. For
each signal wire on M2 to M7 (nets that are neither supply, clock nor on
the non-default rule) it finds, along the wire and on each side, the
nearest metal of another net on the same layer: signal and clock wires
with their patches, supply stripes, rails and fill, and the metal of
the supply vias on that layer. A neighbour whose near edge lies *g* from
the wire's edge counts at *k* tracks, where *k* is the whole number of
pitches in *g* plus the wire's width (at least one), so a wire on the
next track counts at one. The pitch is the smallest step of the DEF's
tracks across the wire. The script prints each layer's share
of wire length per side, as quoted above, and also by the nearer of the
two sides. It fails on a missing file, any wiring it can't read, or a
layer without signal wire, and ``make neighbour-census-bad`` shows that
a wire bent off its line stops it with ``FAIL cannot count: ...:
diagonal wire``.

The script was written after the census above, whose own script is
lost. On the rc build's routed DEF, which is still kept (sha256
``7f82288844f1...``), it read, per side:

===== ======= ======= ======= ======= =======
layer 1 track 2       3       4       none
===== ======= ======= ======= ======= =======
M2    0.343   0.245   0.177   0.092   0.143
M3    0.273   0.269   0.127   0.076   0.255
M4    0.377   0.260   0.112   0.066   0.185
M5    0.308   0.262   0.096   0.060   0.274
M6    0.322   0.251   0.085   0.068   0.273
M7    0.342   0.181   0.069   0.063   0.346
===== ======= ======= ======= ======= =======

This matches the quoted table within 0.005 on M3 and M7 and 0.012 on M5,
but not on M4 (up to 0.018), M6 (up to 0.041) or M2, where the rewrite
finds more neighbours at two and three tracks and far fewer sides with
none (0.143 against 0.375). Leaving the rails out, or measuring from the
neighbour's centre instead of its edge, did not bring M2, M4 and M6 to
the quoted figures either, so we do not know which rule the lost script
used there. The quoted table and the readings through the rules above
stand as the lost script's. With the rails counted, each of the six M2
tracks of a row has a rail within four tracks on at least one side,
which the rewrite's low share of M2 sides with none reflects.

On run 10's routed DEF (``make neighbour-census`` on a copy of the run
10 build, release 1.1) it read, per side:

===== ======= ======= ======= ======= =======
layer 1 track 2       3       4       none
===== ======= ======= ======= ======= =======
M2    0.342   0.249   0.179   0.094   0.135
M3    0.289   0.266   0.123   0.073   0.249
M4    0.403   0.260   0.111   0.059   0.167
M5    0.321   0.268   0.093   0.056   0.262
M6    0.294   0.235   0.099   0.075   0.296
M7    0.348   0.187   0.080   0.065   0.321
===== ======= ======= ======= ======= =======

Against the rewrite's figures on the rc build, no share moved by more than
0.03, so the spread of neighbours is much the same on both layouts.

On run 11's routed DEF (``make neighbour-census BUILD=<run 11 build>``,
release 1.2) it read, per side:

===== ======= ======= ======= ======= =======
layer 1 track 2       3       4       none
===== ======= ======= ======= ======= =======
M2    0.345   0.248   0.177   0.097   0.132
M3    0.295   0.262   0.121   0.073   0.249
M4    0.414   0.252   0.104   0.061   0.169
M5    0.329   0.262   0.091   0.057   0.261
M6    0.309   0.226   0.091   0.069   0.305
M7    0.336   0.178   0.083   0.066   0.337
===== ======= ======= ======= ======= =======

Run 11's global route repaired against the block's own layer C, and no
share moved by more than 0.02 from run 10's. ``make neighbour-census-bad``
failed on that build as it must.

Negative test
-------------

``tests/cases/rc_bad/rc.tcl`` is read after the real ``rc.tcl`` and
raises the M4 and M6 capacitance by a fifth (0.2039 and 0.1829 fF/um).
On the rc build M4, which passes on the good input, then fails with
``FAIL C error +20.6%, over 5%``, the sum over all nets fails with
``+7.4%``, and the script exits 1. ``make rc-correlation-bad`` looks for
the M4 line, because M6 could fail on the good input too. A DEF cut down to its first 400 nets
failed every layer as undetermined (standard errors of 1.9 to 15.5%) or
as having fewer than 30 nets, and a SPEF cut off in the middle of a net
with a stray line added stopped the script with ``FAIL cannot check``.

What is not checked
-------------------

- The split is a statistical measure. It was not compared with the
  extraction of each segment, which the SPEF does not give. The census
  of neighbours counts the same layer only and leaves out the pads of
  signal vias and the memories' pins and obstructions. The quoted census
  was run on the rc build alone, and its rewrite does not repeat it on
  M2, M4 and M6.
- Via capacitance, which the flow does not estimate, is left in the
  extracted totals and so in the split. M1 carries no routed length.
- The clock nets on the non-default rule are left out, and the
  ``set_wire_rc`` values of placement and the clock tree step are not
  compared here. ``runs/margins.rst`` shows their effect on slack.
- Only ``SS.spef`` is read. ``TT.spef`` and ``FF.spef`` are the same,
  because ASAP7 ships one set of extraction rules.
- The rc build is the state before merge, and its figures hold for the
  routed DEF named above.

Earlier records
===============

The records below were made with the earlier script, which judged only nets with 90% of
their wire on one layer, on layouts built with the platform's capacitance. Their negative test
raised the platform's M6 value, not the bad input that ``tests/cases/rc_bad`` holds now.

First record: what was run
--------------------------

The routed DEF is ``build/psel/11_route/psel.def`` as built at 19:15 UTC on
2026-12-20 (sha256 ``75f0f0a8bbb5...``), from the working tree on commit
3e4cdb6 with the clock tree and routing steps still being finished. The
sign-off tool extracted it with the kit's rules::

   signoff run signoff/psel.toml --only parasitics,slack --out build/signoff/records -j 4
   python3 scripts/rc_correlation.py --rc build/tech/asap7/rc.tcl \
       --def build/psel/11_route/psel.def --spef build/signoff/records/parasitics/SS.spef

The extraction wrote ``SS.spef``, ``TT.spef`` and ``FF.spef``, which are
byte for byte the same because ASAP7 ships one set of extraction rules.
The SPEF header states ``PIN_CAP NONE``, so a net's total capacitance is
its wire and via capacitance (ground and coupling) and holds no pin
capacitance.

The earlier measure
-------------------

The script reads each net's wiring from the DEF (centreline length per
layer, vias counted by cut layer) and each net's total capacitance and sum
of resistors from the SPEF. A net counts for a layer when 90% or more of
its wire lies on that layer. Supply nets and the nine clock nets that are
routed with the clock tree's non-default rule are left out. The wire on the
other layers (at most 10%) and the vias are taken off at the flow's own
values, for example 17.2 ohm for each V1, V2 or V3 cut.

The extracted value per um is the selected nets' total over their total
length on the layer. A layer passes when both R and C are within 5%, and
needs at least 30 nets whose lengths span a factor of three. Any line of the
inputs that the script can't read, or a routed net with no parasitics, fails
the whole run. The script also prints two figures that it does not judge:
the least-squares slope over the same nets (``fit``) and a joint fit of
every routed signal net against its length on all six layers (``all``).

First record: results
---------------------

C is in fF/um and R in ohm/um. The estimate is ``rc.tcl``, the extraction
is ``ext``.

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - C est
     - C ext
     - C error
     - R est
     - R ext
     - R error
     - verdict
   * - M2
     - 1,775
     - 0.1845
     - 0.1345
     - +37.2%
     - 46.23
     - 30.26
     - +52.8%
     - FAIL
   * - M3
     - 2,617
     - 0.1540
     - 0.1406
     - +9.5%
     - 36.33
     - 31.20
     - +16.4%
     - FAIL
   * - M4
     - 701
     - 0.1894
     - 0.1634
     - +15.9%
     - 20.31
     - 17.70
     - +14.7%
     - FAIL
   * - M5
     - 192
     - 0.1716
     - 0.1207
     - +42.1%
     - 19.30
     - 18.91
     - +2.0%
     - FAIL
   * - M6
     - 48
     - 0.1761
     - 0.1695
     - +3.9%
     - 11.86
     - 11.75
     - +1.0%
     - PASS
   * - M7
     - 17
     - 0.1470
     - none
     - none
     - 12.53
     - none
     - none
     - FAIL, 17 nets

The cross-check figures, from the same run:

.. list-table::
   :header-rows: 1

   * - layer
     - C fit
     - C all
     - R fit
     - R all
     - R in the extraction rules
   * - M2
     - 0.1168
     - 0.1977
     - 29.65
     - 30.76
     - 29.71
   * - M3
     - 0.1294
     - 0.1406
     - 30.81
     - 32.15
     - 31.29
   * - M4
     - 0.1329
     - 0.1645
     - 17.67
     - 18.21
     - 18.04
   * - M5
     - 0.1510
     - 0.1662
     - 18.82
     - 19.10
     - 18.99
   * - M6
     - 0.0940
     - 0.1679
     - 11.63
     - 11.98
     - 11.88
   * - M7
     - none
     - 0.1874
     - none
     - 12.64
     - 12.51

The last column is the first resistance entry (minimum width, no
neighbours) of each layer in the kit's ``rcx_patterns.rules``, read by hand.

First record: verdict
---------------------

The target is not met. Only M6 passes, and M7 can't be judged.

Resistance is the clearer case. All three ways of measuring R agree within
about 4% with each other and with the rules file, so the method holds for
R. The flow's values are the platform's ``setRC.tcl`` figures, which lie
15% to 53% above the extracted R on M2 to M4. The technology set-up already
reads the rules' resistance for M8 and M9. The same reading for M2 to M6
would come within 2% of the extracted ratio.

Capacitance depends on the neighbours more than on the layer. Listed net
by net from the same DEF and SPEF (a scratch listing that is not kept,
so these figures cannot be repeated from the repository), the 48 M6
nets range from 0.09 to 0.26 fF/um, the highest on the bus
wires that run side by side. The three measures therefore disagree on C
(on M2 they lie between 0.117 and 0.198 fF/um). On M2, M3 and M4 all three
put the flow's C more than 5% away from extraction, so those layers fail
under any of them. M5 passes on the joint fit (+3.2%) and fails on the
other two, and M6 passes on the ratio and the joint fit but not on the
slope. The verdict uses the ratio over the selected nets, because a slope over
lengths that cluster (most M6 nets are 35 to 45 um long) follows the
scatter more than the layer. Over all routed signal nets together, the
flow's C gives 4.1% more capacitance than the extraction and its R 15.6%
more wire resistance (the script's last line before the verdict), so the
estimate is pessimistic overall.

The fix belongs in the technology set-up of the flow library, which this
record does not change: layer R from the rules file, and layer C from the
rules at a typical neighbour density, checked again by this script on the
next routed run.

First record: negative test
---------------------------

``tests/cases/rc_bad/rc.tcl`` is read after the real ``rc.tcl`` and raises
the M6 capacitance by a factor of 1.2 (0.2114 fF/um)::

   python3 scripts/rc_correlation.py --rc build/tech/asap7/rc.tcl --rc tests/cases/rc_bad/rc.tcl \
       --def build/psel/11_route/psel.def --spef build/signoff/records/parasitics/SS.spef

M6, the only passing layer, then fails with ``FAIL C error +24.7%, over 5%``
and the script exits 1. A SPEF cut off in the middle of a net, with a
stray line added, stopped the script with ``FAIL cannot check: ...
cannot read ...`` and exit 1.

First record: what is not checked
---------------------------------

- M7 has 17 nets with 90% of their wire on it, below the 30 that the
  script needs, so it fails without a figure. Most M7 wire belongs to nets
  that also run on M2 to M6.
- The selected nets hold a small part of each layer's wire (on M6, 2,082
  of 49,377 um), and short, local nets dominate M2 and M3.
- M1, via resistance and via capacitance are not correlated. The flow's M1
  capacitance is a placeholder (1e-10).
- The nine clock nets on the non-default rule, and the ``set_wire_rc``
  averages that placement uses before any layer is assigned, are not
  compared.
- The router's patches (``RECT`` in the DEF) add no length.
- There is one routed run. Its layout was still changing while the clock
  tree and routing steps were being finished, so the figures hold for the
  DEF named above only.

Run 03: resistance from the extraction rules
--------------------------------------------

After the first record, the technology set-up took every routing layer's
resistance from the kit's extraction rules instead of the platform's
set-up (commit 34bb0ab). ``make signoff`` on commit c517d08 (run 03)
repeated the comparison on the signing layout:

.. code-block:: text

   layer   nets   length um   C est   C ext   error   R est   R ext   error  verdict
   M2      1800    0.1-83.5  0.1845  0.1308  +41.1%   29.71   30.44   -2.4%  FAIL C error +41.1%, over 5%
   M3      2720    0.1-42.7  0.1540  0.1379  +11.6%   31.29   31.94   -2.1%  FAIL C error +11.6%, over 5%
   M4       778    1.0-70.2  0.1894  0.1642  +15.4%   18.04   18.28   -1.3%  FAIL C error +15.4%, over 5%
   M5       223    3.9-79.7  0.1716  0.1298  +32.2%   18.99   19.15   -0.8%  FAIL C error +32.2%, over 5%
   M6        39  22.5-102.1  0.1761  0.1543  +14.2%   11.88   12.01   -1.1%  FAIL C error +14.2%, over 5%
   M7        18              0.1470                   12.51                  FAIL 18 nets, fewer than 30

Every layer's resistance now lies within 2.4% of extraction. The
capacitance is still the platform's and lies 11.6 to 41.1% above
extraction on the single-layer nets, so the correlation target is not
met and stays in ``signoff/pending``. Note that the extracted
capacitance per um depends on the neighbours. The single-layer nets, most
of them short and lightly coupled, read lower than the joint fit over all
routed signal nets that the script also prints (0.145 to 0.193 fF/um on
M2 to M6). Taking C from the rules at
a stated neighbour density is the next step in the flow library, and it
must be judged on this record before it lands. M7 carries too few nets to
judge.
