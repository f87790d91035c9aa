================================================
Run 04, east: one east column, derived channels
================================================

The floorplan of ``doc/floorplan.rst``: ``u_choice``, ``u_seg_hist`` and
``u_page_hist`` in one column at the east edge facing the back of
``u_cand1``, every channel sized from what run 03 placed and routed in
it, the outline sized from the netlist for 53% at the routed layout, and
the columns kept off the top straps. ``make gds THREADS=4`` from commit
ea4cfbb with the changes of this run. A run from synthesis with the final
files took 4 minutes 23 seconds and gave the same placed and routed DEF
byte for byte. We kept this floorplan.

Run 03's outline was set by seven macro columns and four 20 um channels
(255.7 x 119.6 um), and the routed layout read 50.1%. Measured in run 03,
the channels held their cells at 13 to 49% of their area and their mouths
used 8 to 36% of the vertical tracks. The cells, the pin access and the
mouths need 15.0 um in the search channel, 4.5 um in the head channel
and 13.0 um in the parse channel, against 20 um in each, and the trace
channel needs 6.0 um once it has the east column to itself. These depths
and the merged column bring the columns' need to 201.9 um, below the
240.6 um that 53% and 2:1 ask for, so the outline now comes from the area
and the spare width widens the channels.

The east column was first judged against run 03's seven columns at
global route (``runs/04_floorplan_columns.rst``). It started with 23%
fewer tracks over capacity, ended with 0.2% of the die above what
detailed routing can fill against 0.8%, and had 7% less wire and 21 ps
more setup slack. That first run counted the taps too low (4,562 against
5,050 placed), so the tap count in ``flow/psel/floorplan.tcl`` was
rewritten to follow the tap step's pattern.

The first routed layout (core 240.624 x 120.150 um) read 53.13% and
passed slack, electrical, routing, clocks, macros, grid, power, ir, lvs,
bench, goals and placement in sign-off, but drc failed on a rule that
stock blocks do not break:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2083 s
           fail rule/M5.W.3: 71 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (212.31, 103.71) in psel, (212.31, 103.65) in psel, (212.31, 101.55) in psel and 68 more; stock blocks have none

Every marker lay at x = 212.07 to 212.55 um, beside ``u_cand1``. Its halo
ended at 212.02 um, under the M9 strap from 211.76 to 212.56 um, so the
rows' rails began under the strap and the grid cut their via stacks to
0.48 um, 20 times the minimum width of M5. Run 03 had no rail end under a
strap. The floorplan now moves each group of back-to-back columns by up to
2 um until its halo edges stand 0.3 um clear of the straps. The second
layout still had 156 rails ending under a strap, at the west halo of
``u_cand0`` below ``u_head``, because the script took the whole back gap
for free of rows although ``u_head`` is the shorter column. We found this
by reading the rails' ends against the M9 straps in the routed DEF, and
stopped its sign-off run. In the third layout, kept here, no rail ends
within 0.1 um of a strap anywhere on the die.

.. code-block:: text

   core 240.570 x 120.150 um (aspect 2.00), die 30481.5 um2, arrangement east, need 201.9 x 117.6 um
   channels clear of the halos, derived and spread: search 15.0 30.1 um, head 4.5 9.0 um, parse 13.0 26.1 um, trace 6.0 12.0 um (spread 2.00)
   column groups moved off the top straps: win0_even +0.000 um, win0_odd +0.000 um, head +1.104 um, cand1 -0.528 um, choice -0.912 um
   router violations 0, antenna violations 0

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04, first routed
     - run 04, kept
   * - core (um)
     - 255.744 x 119.610
     - 240.624 x 120.150
     - 240.570 x 120.150
   * - die (um2)
     - 32,230
     - 30,488
     - 30,481
   * - utilization: placement, clock tree, routed
     - 49.54%, 50.00%, 50.11%
     - 52.43%, 52.96%, 53.13%
     - 52.45%, 52.87%, 52.93%
   * - cells, taps and macros, routed (um2)
     - 15,329.1
     - 15,360.7
     - 15,297.9
   * - cells without taps and macros, routed
     - 30,288
     - 30,546
     - 29,881
   * - taps
     - 4,402
     - 5,050
     - 4,890
   * - first routes over capacity (tracks, gcell edges)
     - 22,423 on 6,028
     - 20,607 on 5,401
     - 18,099 on 5,889
   * - overflow after global route
     - 0
     - 0
     - 0
   * - die above what detailed routing can fill
     - 1.2%
     - 0.2%
     - 0.2%
   * - global route wirelength (um)
     - 389,156
     - 362,355
     - 368,062
   * - setup at SS: placement, global route, extracted (ps)
     - +145.6, +189.1, +194.0
     - +159.4, +190.9, +192.7
     - +160.3, +197.7, +197.5
   * - hold at SS and FF, extracted (ps)
     - +43.6, +14.8
     - +32.9, +13.9
     - +40.1, +13.2
   * - detailed route violations
     - 0
     - 0
     - 0
   * - sign-off drc
     - 0 beyond stock (71 of 351 windows)
     - M5.W.3, 71 markers (65 of 325 windows)
     - 0 beyond stock (65 of 325 windows)

Run 03's placement, clock-tree and global-route figures come from its
settings rerun on commit ea4cfbb, which repeated run 03's layout. Slack is
the flow's own, at SS with 40 ps of uncertainty, and TNS was 0 in every
scene. In the kept layout the worst setup path at the routed step runs
inside the cost pass's minimum tree (``u_cost/level[1].node[12]`` to
``u_cost/level[3].node[3]``, +197.5 ps), and the worst hold path from
``scan_in[7]`` to ``u_ring/in_data_q[2]`` (+13.2 ps at FF). The picture of
the routed layout is ``build/psel/11_route/psel.png``.

The floorplan check passed on the placed DEF (52.45% in the band of 51.5
to 53.5%) and on the routed one (52.93% within 52.5 to 53.5%), with every
pin face clear of its derived channel. ``make check-floorplan-bad``
failed on the ring pins as it must, and the check failed on the routed
DEF with ``tests/cases/floorplan_final_bad``, whose target of 54.5% it
missed. It also failed on run 03's routed DEF, at 50.11%.

``signoff run --only slack,electrical,routing,clocks,bench,goals,placement,macros``
passed all eight checks on the kept layout. Sign-off read the worst setup
slack as +208.4 ps at SS (run 03: +198.7 ps), inside the cost pass
(``u_cost/cost_latest[0]`` to ``u_cost/level[1].node[0]``), and the worst
hold slack as +38.6 ps at SS, +24.5 ps at TT and +14.8 ps at FF (run 03:
+14.6 ps at FF), from ``ring_in_data[30]`` to ``u_ring/in_data_q[30]``.
The clock slew at the registers was 35.6 ps at TT and the port registers
of ``clk`` lay within 11.0 ps of their mean arrival. ``die_area_um2`` read
30,481 (at most 30,500) and ``bench_page_cycles`` 14,979. The router left
no violation, no open and no short, and no pin was over its slew or load
limit. The memory paths rest on typical-only views, so the slack is an
estimate.

``signoff run --only drc,lvs,grid,ir`` passed all four on the kept
layout. drc ran on 65 of the die's 325 windows, the same count as the
failing run, and found no rule broken beyond those that stock blocks
break. The static drop was 1.57% on VDD and 1.17% on VSS (run 03: 1.52%
on VDD), against 2%.

Not run on the kept layout: the rest of the sign-off (lock, design,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
frozen, power, corners, parasitics, sdc, constrained, exceptions, rebuilt,
levels, faults and record), the hand-off views, and the project's checks
on the routed netlist (equivalence, scan shift, four-state, SLVT share).
The drc deck ran on a sample of the die's windows, as in run 03, so the
rest of the die is known clear of cut rail stacks only from the reading
of the DEF. The die meets its goal by 19 um2, and that margin rests on
the synthesized netlist, since the core is sized from it.
