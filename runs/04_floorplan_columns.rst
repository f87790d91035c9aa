=================================================
Run 04, columns: derived channels, seven columns
=================================================

The seven macro columns of run 03 with the channel depths derived in
``doc/floorplan.rst`` (search 15.0, head 4.5, parse 13.0 and trace 8.5 um)
and the outline from the netlist at 53%, ``make groute THREADS=4`` from
commit ea4cfbb with the floorplan changes of run 04 and
``block(arrangement)`` set to ``columns``. It ran to global route in 3
minutes 19 seconds and was dropped there, in favour of the east column
(``runs/04_floorplan_east.rst``).

The columns need 216.7 um of width, so the outline of 240.408 x 120.150
um widened every channel by 1.58 (search 23.7 um). The placement picture
(``build/psel/10_groute/psel.png`` of the candidate's build) shows the
cost pass and the trace split between the parse channel and the channel
that ``u_choice`` shares with the register files, and the search logic
packed into its narrower channel down to the ingress band.

Global route ended with no overflow, but it started with more tracks over
capacity than run 03 and the east column did, and its worst gcell, at
the foot of the search channel (73.0, 35.3 um), was 119% of what detailed
routing can fill.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03 (rerun to global route)
     - columns
     - east (first run)
   * - core (um)
     - 255.744 x 119.610
     - 240.408 x 120.150
     - 240.516 x 120.150
   * - utilization: placement, global route
     - 49.54%, 50.11%
     - 52.46%, 53.11%
     - 52.45%, 53.05%
   * - first routes over capacity (tracks, gcell edges)
     - 22,423 on 6,028
     - 22,668 on 6,378
     - 17,421 on 5,580
   * - die above 100% after repair
     - 1.2%
     - 0.8%
     - 0.2%
   * - wirelength (um)
     - 389,156
     - 383,884
     - 358,564
   * - setup at SS: placement, global route (ps)
     - +145.6, +189.1
     - +145.1, +149.5
     - +127.7, +170.3
   * - hold at global route, SS and FF (ps)
     - +51.1, +20.0
     - +51.3, +20.0
     - +42.9, +20.0

TNS was 0 in every scene. Run 03's figures come from its settings rerun
to global route on commit ea4cfbb, which gave run 03's placement and
routes again. The worst setup paths at global route ran from the cost
pass's price registers into its first minimum level
(``u_cost/offer_price[150]`` to ``u_cost/level[1].node[12]``, +149.5 ps).
The columns candidate was not routed in detail, so it has no DRC count.
