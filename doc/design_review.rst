=============
Design review
=============

The plan was reviewed twice before design work, by readers who had only
the requirements and the plan and who worked concrete cases through it by
hand. Each accepted fault changed the plan and is covered by the test or
run named here. Rows R1 to R10 come from the first review and S1 to S6
from the second. Rows P1 to P19 are faults that were found later, in the
runs and the integration work, with no review behind them. Rows E1 to E17
come from the review of the ``CONTROL`` register and its ECO (section
Review of the CONTROL register and its ECO), F1 to F4 from the review
of release 1.4 (section Review of release 1.4), G1 to G4 from the
review of the speed grade psel_937 (section Review of the speed grade
psel_937), L1 to L4 from the review of the low-power revision psel_lp
(section Review of the low-power revision psel_lp), and M1 to M5 from the
review of the tape-out base psel_a0 and its metal-only revision psel_a1
(section Review of psel_a0 and psel_a1).

The covers are these:

- bench runs of ``tb/psel_tb.sv`` (``+test=workload``, ``+test=backpressure``
  with seeds 1 and 2, ``+test=resets``, ``+test=framing`` and
  ``+test=ring``, described in ``tb/README.rst``). Each run compares every
  finished page with the model and checks the handshake outputs at every
  ``clk`` edge. The RTL's assertions are on in these builds. CI runs them
  through the sign-off bench check. In run 09 the bench check ran them on
  the RTL and the gatesim check on the synthesized and final netlists
- the project's checks of ``tools/checks.rst`` (``make xcheck``,
  ``make xcheck-netlist``, ``make scan-sim``, ``make equivalence``) and
  the floorplan check (``make check-floorplan`` on the placed layout in CI,
  ``make check-final`` on the final layout)
- the hand-off check (``make handoff-check``, ``doc/integration.rst``,
  section Hand-off check)
- the sign-off command's checks, named by check (crossings, slack, ir and
  so on)
- run records under ``runs/``

The release run (run 09) is ``make signoff SIGNOFF_FLAGS=--record`` from
an empty build on commit 6a566c6. It runs the flow, the whole sign-off
command and every project check above on the final layout. A row whose
cover names run 09 was covered there, and the section Covers in run 09 at
the end gives what each cover gave. Run 07, the integration trial before
it (``runs/07_integration_trial.rst``), is named where it found a fault
that was fixed before the release. Run 08, the release candidate on
commit e8b23a8 (``runs/08_release_candidate.rst``), failed only the
electrical check on ``hist_valid`` (row R9), which the ECO stage fixed for
run 09.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A match needs a literal/length count and a distance count, which lie
       in different words of the one-port-a-side histogram (length 4 and
       distance 100 fall in ``u_seg_hist`` words 51 and 60), but the trace
       was planned at one token a cycle.
     - medium
     - A match takes two trace cycles, one for each count. Since
       ``L + 3M <= 512``, a trace still takes at most 512 cycles plus waits.
     - Bench ``+test=workload`` (ten pages, exact token and histogram
       compare, ``FIGURE page_cycles``) and ``+test=backpressure`` seeds
       1 and 2 (page ``short`` under stalls), in run 09's sign-off bench
       and gatesim. The goal ``bench_page_cycles`` of at most 17,500 in
       run 09 (14,979).
   * - R2
     - Cost pass A of ``s+1`` writes ``u_choice`` (one port, no mask)
       while trace B of ``s`` reads it, and an all-zeros page needs four
       choice words a token.
     - medium
     - The cost pass writes eight choices a word with priority. The trace
       waits a cycle and reads ahead into a five-word prefetch buffer.
     - Bench ``+test=workload`` and ``+test=backpressure`` seeds 1 and 2
       (pages ``zeros`` and ``mixed`` with exact token compare), in run
       08's sign-off bench and gatesim. The port-ownership assertions in
       ``rtl/psel.v`` that no choice word is written and read in one
       cycle, on in every bench run on the RTL.
   * - R3
     - One domain's reset alone puts the bridge toggles out of step, so an
       access repeats or one appears that nobody sent.
     - high
     - Either reset resets both halves of the bridge, each brought across
       by its own reset synchronizer. The node answers with an error until
       both halves are idle.
     - Bench ``+test=ring`` (each reset alone after odd and even numbers
       of accesses, a request pending when either reset falls) and
       ``+test=resets`` (``ring_rst_n`` during ring traffic), in run 09's
       sign-off bench and gatesim. Sign-off crossings in run 09.
   * - R4
     - Both histogram memories were cleared only by their readers, so after
       power-up or a mid-page reset the first page's counts are wrong.
     - high
     - Both are cleared while every page loads.
     - Bench ``+test=resets`` (``rst_n`` in the page load, the parse,
       trace A of segment 1 and trace B, each followed by an exact
       page). ``make xcheck`` on the RTL from an unknown start. ``make
       xcheck-netlist`` on the final netlist from power-up and across a
       ``rst_n`` pulse in trace B of segment 0. Sign-off bench and
       gatesim (random and all-ones starts) in run 09. Run 07's gatesim
       failed from random start 1 because the bench sent a page before
       the engine's reset was in effect. The bench's page source now
       waits for it (``runs/07_integration_trial.rst``).
   * - R5
     - A reset during trace B leaves the entropy coder with part of a page
       and no ``tok_last``.
     - medium
     - Bit 31 of ``tok_data`` marks a page's first token, and the coder
       drops a page without ``tok_last`` before the next first token.
     - Bench ``+test=resets`` (``rst_n`` in trace B, with the
       first-token flag and the next page checked), in run 09's sign-off
       bench and gatesim.
   * - R6
     - A register bank behind a clock gate whose enable resets to 0 never
       sees its synchronous reset.
     - medium
     - Every clock gate's enable is forced on while its domain is in
       reset.
     - ``make xcheck`` and ``make xcheck-netlist`` (no control output
       unknown after reset), which ``make checks-bad`` shows failing on a
       removed reset, both in run 09. Sign-off mutants (a lost reset is
       one of their kinds) and gatesim in run 09. Run 07's ``make
       checks-bad`` failed because the equivalence bad input could not
       swap the ``INVx2`` that drove ``hist_valid``. An inverter now
       becomes a buffer.
   * - R7
     - A reset just before an edge leaves a registered ``page_ready`` high
       for that edge, so a beat goes into logic in reset. After a ring
       reset a request in the first cycles is dropped silently.
     - medium
     - The handshake outputs are gated by the synchronized reset, and the
       interface gives each port's first accepting edge.
     - Bench phase checks at every ``clk`` edge in every run (no
       handshake output high in reset). ``+test=resets`` (a beat at
       ``clk`` edge 4 and a register read at ``ring_clk`` edge 3 after
       each release) and ``+test=ring`` (requests and words at release
       edges 1 and 2). All in run 09's sign-off bench and gatesim.
   * - R8
     - A 25 um port strip and two stacked window macros with halos need
       about 127.6 of a 130 um core, so 53% at 2:1 fails for a smaller cell
       area.
     - medium
     - The strip is about 10 um deep, halos 2 um, the windows may stand
       as facing pairs, and the floorplan derives the core height.
     - ``make check-floorplan`` in CI and ``make check-final`` in run 09
       (utilization, aspect, halos, channels). Sign-off goals
       (``die_area_um2`` at most 30,500) in run 09. Re-run on the outline
       of run 09 below.
   * - R9
     - A strip that excludes every other cell keeps out the port, clock and
       hold buffers and taps that the ports need.
     - medium
     - The strip admits port, clock and hold buffers and taps, and no
       other logic.
     - The floorplan check's port strip item (port registers inside, no
       cell from outside the strip's group but buffers), in CI and in
       run 09. Sign-off electrical (a buffer on every port) and slack
       (port budgets) in run 09. In run 08 electrical failed, because
       repair at the clock tree step had put a ``NOR2`` straight on
       ``hist_valid``; the ECO stage now gives every bare port a buffer
       (one ``BUFx2`` in run 09). Re-run on run 09 below, which lists the
       logic that the strip holds beyond the fix.
   * - R10
     - The block takes the whole 2% drop while the chip grid adds its own.
     - not accepted
     - The requirements give 2% per rail to this block, which has one
       level. The integration notes say that the 2% is measured from the
       block's M9 pins and that the chip grid's drop comes on top.
     - Sign-off ir in run 09 (1.82% on VDD and 1.56% on VSS).
       ``doc/integration.rst``, section Power.
   * - S1
     - An asynchronously asserted reset gate pulls ``page_ready``,
       ``tok_valid`` and ``hist_valid`` low at an untimed moment before the
       neighbours' edge, so their state can be corrupted.
     - high
     - Both resets are synchronized in assertion and release, and port
       gates use only the synchronized reset, so the ports change only at
       clock edges.
     - Bench phase checks at every ``clk`` edge around each reset in
       ``+test=resets``, in run 09's sign-off bench and gatesim. Sign-off
       crossings (both resets synchronized) and slack (port paths) in
       run 09.
   * - S2
     - A reset between ``tok_last`` and ``hist_last`` leaves the coder
       waiting for a histogram that never comes, or pairing the wrong one.
     - medium
     - A page's first token is offered only after the previous
       ``hist_last`` transfer. A first token before a held page's
       ``hist_last`` makes the coder drop that page and its partial
       histogram.
     - Bench ``+test=resets`` (``rst_n`` in the histogram read-out, with
       the next page exact), in run 09's sign-off bench and gatesim.
   * - S3
     - A register access caught by ``rst_n`` got no response, so the ring
       master waited forever.
     - medium
     - The ring node keeps the pending request in state that only
       ``ring_rst_n`` clears and answers it exactly once, with an error.
     - Bench ``+test=ring`` (a request pending when ``rst_n`` falls gets
       exactly one response, with the error bit), in run 09's sign-off
       bench and gatesim.
   * - S4
     - A second request can arrive while one is pending, with no stated
       outcome.
     - medium
     - The ring master keeps one request outstanding on the whole ring.
       A second request for this engine is answered at once with an error.
     - Bench ``+test=ring`` (a second request while one is pending is
       refused in its own slot), in run 09's sign-off bench and gatesim.
   * - S5
     - A reset pulse shorter than a ``ring_clk`` period replays an old
       register write.
     - medium
     - Each reset stays low for at least 20 ns with both clocks running.
     - The bench's check of its own reset widths (at least 20 ns with
       both clocks running), in every run, so in run 09's sign-off bench
       and gatesim.
   * - S6
     - The rest of a page that arrives after a mid-page reset has no
       defined treatment.
     - medium
     - The first beat after reset starts a page. A page without
       ``page_last`` on exactly beat 255 is dropped through its
       ``page_last``, with no tokens or histogram.
     - Bench ``+test=framing`` (``page_last`` on beats 0, 100 and 254,
       and missing on beat 255) and ``+test=resets`` (the rest of a page
       cut in its load is dropped), in run 09's sign-off bench and
       gatesim. Run 07's gatesim counted 4 dropped pages in
       ``+test=framing`` where 5 were expected, from the same bench fault
       as in R4, which the page source's wait for reset fixed.
   * - P1
     - The grid step built the rails, the M9 straps and the rails' via
       stacks first and added the M8 straps in a second pass, in which
       the stacks blocked their vias to M9. Run 03's grid kept 8.6 um of
       M8 on VDD and 41.9 um on VSS of 2,860.7 um planned for each net.
       Sign-off's grid and ir checks passed on it, because each net is
       fed over its whole M9 straps.
     - medium
     - The M8 straps lie midway between two rails, 0.15 um wide, in one
       grid with the rails and M9. The grid step measures each net's
       straps on M8 and M9, fails below 90% of the plan, and fails an M8
       strap wider than the room between two rails' landings
       (``runs/06_supply_mesh.rst``).
     - The grid step's strap check in every build (run 09:
       ``4_pdn/reports/straps.txt``, 100% on both layers and nets, with
       2,693.8 um of M8 and 3,734.1 um of M9 for each net). It failed on
       the earlier settings and on 0.17 um straps in run 06. Sign-off grid
       and ir in run 09. In run 07 the check also failed the hand-off
       level at 24 to 30%, because the level's straps stop at its
       hardened block. The planned length now leaves out a hardened block
       that owns the layer.
   * - P2
     - The block bounds each reset from its pin with the clock latency
       ignored, while the timing models carry the bound as a setup arc
       against the synchronizer's clock. A chip that applies the block's
       bound as it stands reads each reset loose by the synchronizer's
       clock latency (168.5 ps for ``rst_n`` into ``clk`` at SS in run
       03, 173.1 ps in run 09).
     - medium
     - The integration notes give each bound lowered by that latency
       (``doc/integration.rst``, section Reset pins). The hand-off check
       compares each synchronizer's slack in the block's own terms, and
       it gives the model's input pins the slews that the block saw at
       its ports.
     - ``make handoff-check`` in run 09, on its own views (every group,
       pin and synchronizer within 25 ps). The reset arcs agreed within 3 ps
       (2.9 ps at most, on ``ring_rst_n`` into ``ring_clk`` at SS). ``make
       handoff-check-bad`` fails on a model without the ``rst_n`` to
       ``clk`` arc. In run 07 both targets failed before the comparison,
       on the level's strap check (P1). ``doc/integration.rst``, section
       Hand-off check.
   * - P3
     - The core is sized from the synthesized netlist and snaps down to
       sites and rows, so the die's margin to its goal of 30,500 um2 is
       small. In run 09 the die was 30,481.5 um2, 18.5 um2 inside the
       goal, and about 15 um2 more synthesized cells with their scan twins
       (0.35%) would have broken it. Flow library 1.1 synthesized 3.5 um2
       more on the same RTL and took one site more.
     - low
     - The floorplan gives up sites of width when the snapped die would
       pass the goal, so that a larger synthesis raises the utilization
       instead. The cells may then grow by about 115 um2 (2.7%) before the
       floorplan check's 53.5% breaks (``doc/plan.rst``, section Outline).
     - Sign-off goals (``die_area_um2`` at most 30,500) in run 10
       (30,488.2 um2, no site given up), and the floorplan on run 10's
       netlist with the goal at 30,400 um2 in a scratch copy of the
       settings, which gave up 14 sites (30,394.1 um2).
   * - P4
     - The hold margins that the technology set-up derived from the kit
       (5 ps at the clock tree step and 4 ps at global route) were below
       what the routed layouts lost against those steps (8.7 and 9.7 ps on
       the rc build, 4.0 and 6.3 ps in run 09). Only the block's own 20 ps
       covered them, and the next block would have inherited the kit's
       values.
     - medium
     - A trace of run 09's twenty worst hold endpoints found each loss in
       one net or branch whose extracted C lay far below its estimate. The
       set-up now adds a lone net's error for one data and one clock stage
       (12 and 10 ps), and the steps take the library's margin unless the
       block sets one. psel keeps 20 ps for its top
       (``flow/psel/clock.tcl``). ``make margin-record`` judges the
       library's margin as well as the block's (``runs/margins.rst``).
     - ``make margin-record`` in run 10: every line passes, block and
       library. ``margin-record-bad`` fails on placement and on the
       library's hold margin.
   * - P5
     - The pre-route layer C came from one neighbour configuration for every
       layer, and M2, M3 and M7 missed 5% of extraction in run 09 (-7.4%,
       +6.1%, -21.1%). The cause had been put down to the metal above and
       below, untested.
     - medium
     - ``make rc-causes`` tested the candidates on run 09: the extraction
       reads no cell or memory metal and no via capacitance, the rails
       carry a fifth of M2's C, the straps under 2% anywhere, and the
       layers differ in the density of their routed neighbours (M7's
       coupling 0.132 fF/um against 0.048 assumed). Layer C now follows each
       layer's surroundings as the extraction sees them. What the kit
       cannot give, the routed neighbour density, stays open in
       ``signoff/pending`` (``runs/correlation.rst``).
     - ``make rc-correlation`` and ``make rc-causes`` in run 10. Still
       fails on M2 and M7, as predicted.
   * - P6
     - M2's pre-route R read 5.5% below extraction in run 09 because the
       correlation took each via off at its cut resistance, while the
       extraction adds the wire end beyond the via's centre on both layers.
     - low
     - Each via's resistance in ``rc.tcl`` is the cut resistance plus half
       a wire width of both layers, which is also what the global route's
       estimate now uses.
     - ``make rc-correlation`` in run 10: every layer's R within 1.1%.
   * - P7
     - The floorplan check stopped at the hold buffers between a port gate
       and its register and found 317 of 360 port registers in run 09. The
       flow's own strip group had the same gap behind the gate, so
       ``u_ingress/dropping_q`` was placed two rows above the strip.
     - medium
     - The check traces through buffers, delay cells and inverters on both
       sides of the gate and names every register and gate it does not
       count. ``port_cells`` in ``flow/common/ports.tcl`` follows a gate's
       single load through repeaters, so such registers join the strip.
     - ``make check-final`` in run 10 (360 port registers inside the
       strip) and ``check-final-strip-bad``, which moves a port register
       reached through a gate and a hold buffer out of the strip and fails.
   * - P8
     - The hand-off check timed the SS and FF models only, and its widest
       difference (``scan_in`` setup, 21.9 ps in run 09) was mostly the
       comparison's own: the block's input arrival was read without the
       budget's driving-cell delay, and the level took credit for the clock
       path it shares with the model.
     - low
     - The check times TT as well, reads each input arrival behind its
       driving cell, and turns off the level's clock credit. What is left
       on ``scan_in`` belongs to the model (``doc/integration.rst``,
       section Hand-off check).
     - ``make handoff-check`` in run 10 at SS, TT and FF, and
       ``handoff-check-bad``.
   * - P9
     - The README and the flow library's README named ``v1.0`` and
       ``flow-1.0`` as tags, which the repository does not hold.
     - low
     - Releases and library versions are named with their commits in
       ``runs/README.rst`` (Releases) and ``flow/README.rst`` (Version).
     - The two tables. No run is needed.
   * - P10
     - Every layer C so far was read at a neighbour density fixed in
       advance for every block, while the misses came from the density of
       the block's own routed wiring. M2, M3 and M7 missed 5% in run 10.
     - medium
     - Version 1.2 reads each layer's neighbour share and the nearest
       metal below and above from a trial global route of the clock
       tree's database (``make density``), and the set-up runs again at
       that density for the global route and later steps. How far the
       extraction reads a crossing wire was measured with probe wires
       (``make rc-probe``). The method and its prediction were written
       into ``runs/correlation.rst`` before the rebuild. M3 and M7 still
       miss and stay in ``signoff/pending`` with all five attempts.
     - ``make rc-correlation`` in run 11: M2 -1.5%, M4 -4.3%, M5 +1.3%,
       M6 +1.6%, all nets -3.7%, M3 -5.2% and M7 -20.9% (failed, as
       predicted). ``rc-correlation-bad`` fails on M4.
   * - P11
     - The stage margins depended on the layer C, so taking the block's
       density at global route without deriving them again would have
       left that step's margins resting on other values.
     - low
     - The set-up at the block's density writes the margins again, the
       global route takes its hold margin from there (9 ps on psel,
       6 ps on the hand-off level), and ``margin-record`` judges that
       line against it.
     - ``make margin-record`` in run 11: every line passes (hold gaps
       6.1 and 6.5 ps against 12 and 9 ps). ``margin-record-bad`` fails
       on placement and on the library's hold margin.
   * - P12
     - The hold-path trace and the neighbour census behind figures in
       ``runs/margins.rst`` and ``runs/correlation.rst`` were scratch
       scripts outside the repository, and other figures there came from
       scratch sessions too.
     - low
     - ``make hold-trace`` and ``make neighbour-census`` with their bad
       inputs. Each record names the script and the build of every
       figure, and says where a figure cannot be repeated.
     - Both targets on run 11's build, and ``hold-trace-bad`` and
       ``neighbour-census-bad``, which fail as they must. The trace
       repeats run 09's tables. The census rewrite does not repeat the
       lost script's table on M2, M4 and M6, which the record says.
   * - P13
     - The README, ``doc/integration.rst`` and run 02's record said that
       47.2 mW of the block's 56 mW was the 2 mW taken for each macro.
       Ten macros at 2 mW make 20 mW.
     - low
     - The power report's own figures give the split: 27.2 mW of the
       macros' own Liberty power on the workload and the 20.0 mW added
       for them, and 8.7 mW in the standard cells.
     - The power check and ``power/instances.tsv`` of run 11 (55.99 mW,
       the macros' own 27.24 mW).
   * - P14
     - The views held functional models only, so the chip had no model
       to time its scan shift mode against.
     - medium
     - Scan shift models at SS and FF, written like the functional ones,
       compared by the rebuilt check and timed by ``handoff-check``
       against the block (``doc/integration.rst``). TT and ``scan_en``
       switching stay untimed.
     - The rebuilt check and ``make handoff-check`` in run 11 (shift
       within 7.5 ps at SS and 3.5 ps at FF), and ``handoff-check-bad``,
       whose shift model without the ``scan_in[0]`` setup arc fails.
   * - P15
     - The library's derived hold margin at global route falls short of
       the worst single endpoint's loss from that step to the signing
       run (10 ps against 11.5 ps in run 10), although it covers the gap
       between worst slacks.
     - medium
     - Not fixed. ``make hold-trace`` prints each step's worst traced
       loss against the margins, and the shortfall stands in
       ``signoff/pending`` (``hold_margin_endpoints``). psel builds with
       its own 20 ps, which covers every traced endpoint at global route.
     - ``make hold-trace`` on run 11: 9.6 ps against the library's 9 ps
       at global route, still 0.6 ps short.
   * - P16
     - The library's estimates never read the kit's extraction rules,
       although the router can foretell extraction from them and the
       routes, with no value fixed in advance.
     - medium
     - Judged on run 11's global route as the sixth attempt
       (``runs/correlation.rst``). The rules missed 5% on M2 (+7.8%), M4
       (-9.2%) and M7 (-21.9%), and at placement on M4, M5 and M7, where
       the library's values miss on M3 and M7 only, so the library keeps
       them at every step.
     - ``make rc-estimates`` and ``rc-estimates-bad`` in run 12.
   * - P17
     - The layer values price the clock's non-default wires at the
       signal density, so the estimate gives the clock nets 15% more C
       than extraction and each register its clock 10 to 26 ps late at
       SS. This is where the per-endpoint hold loss of P15 comes from.
     - medium
     - Not fixed. The rules put every register's clock within 4.2 ps of
       extraction, but the router can't take them for the clock nets
       alone. psel's own 20 ps of hold margin covers the loss.
     - The clock lines of ``make rc-estimates`` and ``make hold-trace``
       in run 12.
   * - P18
     - The verdict's split puts the capacitance that goes with each
       net's via count on its wire layers: with a column per cut layer,
       the vias take 21% of M6's split and 26% of M7's, at up to 0.22 fF
       per via, more than a via can hold. The measure therefore misstates
       wire C per layer on the upper layers.
     - medium
     - Recorded with the figures. The verdict keeps its measure in this
       release, and the split with via columns is no better, since it
       moves M5 and M6 by 16 and 29% the other way.
     - The via columns of ``make rc-estimates`` in run 12.
   * - P19
     - R9's strip census came from a script that was not kept, and its
       run 09 column matches a kept 1.0-era build whose ECO step added
       no buffer, not run 09's layout.
     - low
     - ``make strip-census`` counts the strip of a routed DEF and fails
       on a cell from outside the strip's group. The run 09 and run 07
       columns are marked as not repeatable (section R8 and R9 on the
       outline of run 09).
     - ``make strip-census`` and ``strip-census-bad`` in run 12.

Review of the CONTROL register and its ECO
==========================================

Release 1.4 adds the ``CONTROL`` register as a functional ECO on release
1.3's layout. Before the RTL changed, the specification of the register
(``doc/interface.rst``, Registers, Resets and Contention), the planned RTL
change and the ECO plan (``doc/eco.rst``) went to a reviewer who had no part
in them and was asked for failing cases only. The reviewer worked the
planned RTL through cycle by cycle and ran the existing bench on it. Rows E1
to E17 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A write executed in the sampling cycle ``C`` gives ``fixed_load`` in
       ``C+1`` and the fixed code in the table from ``C+2``, the first cycle
       in which pass A can start. There is no spare cycle, and no check
       would see a later change that lets pass A start in ``C+1``.
     - low
     - ``psel_seq`` asserts that ``fixed_load`` and ``cost_start`` are never
       high together.
     - Every bench run with the bit set (the assertion), and
       ``make control-sampling``.
   * - E2
     - The contention row put the reload of the fixed code at a page's
       start, where the RTL reloads it in reset and in the cycle after the
       previous page's ``hist_last`` transfer, and its outcome can't be
       seen at the ports.
     - low
     - The row names the right cycles, and its outcome rests on RTL
       assertions (a reload never meets the estimate's writes or a cost
       pass start).
     - The assertions in every bench run.
   * - E3
     - A write of 1 to ``CONTROL`` caught by ``ring_rst_n`` may or may not
       be done, but the text also said that the page goes on with the value
       it had.
     - low
     - The reset section says that a caught write, if it was done, applies
       from the next sampling cycle.
     - Bench ``+test=control_resets`` (``ring_rst_n`` across two samples with the bit kept). A caught write is not produced.
   * - E4
     - The ECO chose the new flop's clock as the nearest register's "on the
       same clock", which the library traces through clock gates, so it
       could take a leaf of the length table's gated clock and lose writes
       while the gate is shut.
     - high
     - The new register takes the clock net of the nearest scan register
       whose clock comes from the same port through buffers and inverters
       alone. A by-hand trial had picked a length-table register before
       the fix.
     - The functional ECO's report in run 13: the new register follows ``u_seq/clear_start``, on the ungated ``clk`` tree; ``make scan-sim`` and the sign-off's equivalence and slack.
   * - E5
     - The plan said the grown chain stays within one flop of the others,
       but the ``ring_clk`` chain is 118 flops against 866.
     - low
     - The claim was dropped, and the ECO reports every chain's length.
     - The chain lengths in the functional ECO's report of run 13.
   * - E6
     - The scan shift check reads the chain lengths of the stitch step's
       report, which the ECO doesn't write, so on the ECO layout it would
       count 6,183 scan flops against 6,182 in the chains.
     - medium
     - The ECO traces the chains again from the scan ports and writes them
       in the stitch step's format, and the scan check reads that report in
       an ECO build.
     - ``make scan-sim`` and ``scan-sim-bad`` on the ECO layout in run 13.
   * - E7
     - After a scan shift, ``CONTROL`` holds shifted data, so without a
       reset pass A may price with the fixed code with no write.
     - low
     - The interface says that both resets must be applied after scan.
     - ``make xcheck-netlist`` (added after run 13): on the netlist, a scan
       shift that leaves the bit at 1 and the ``rst_n`` synchronizer
       released, then both resets, a read of ``CONTROL`` (0) and a page
       with the model's tokens. ``xcheck-netlist-scan-bad`` applies
       ``ring_rst_n`` alone and fails on the read (``tools/checks.rst``,
       Four-state reset of the netlist).
   * - E8
     - The ECO repair stage after the edits may resize or move start cells,
       which ``[frozen]`` placement then fails.
     - medium
     - Not changed. The repair stage locks every unchanged cell while it
       legalizes, and the frozen check fails on any start cell that it
       resizes, moves or removes, so such a change can't pass unseen.
     - The sign-off's frozen check in run 13; the repair stage changed no cell.
   * - E9
     - The configuration has one ``except`` list and one reason, and the
       swept gates' names are known only after the ECO has run.
     - low
     - One reason covers both kinds. ``make frozen-except-write`` writes the
       list from the ECO's report, and ``make frozen-except`` checks that it
       holds exactly the removed cells and the new register.
     - ``make frozen-except`` and ``frozen-except-bad`` in run 13
   * - E10
     - ``[frozen]`` in ``signoff/psel.toml`` would fail the build from the RTL
       on nearly every cell, and the ECO had no configuration of its own.
     - medium
     - The ECO has ``signoff/psel_eco.toml``, which ``make signoff`` runs in
       an ECO build. The build from the RTL has its own configuration
       (``signoff/psel.toml`` in release 1.4, ``signoff/psel_control.toml``
       from release 1.4.1 on, where ``signoff/psel.toml`` is the frozen
       design's), and all share ``signoff/psel_common.toml``.
     - Run 13 (``psel_eco.toml``) and the build from the RTL beside it (``psel.toml``).
   * - E11
     - The change is made in ``rtl/`` rather than as a patch in ``eco/``, so
       the start can't be rebuilt from the checkout.
     - low
     - Fixed in release 1.4.1. ``rtl/`` and every other file that the
       frozen build or its bench reads are release 1.3's again, the change
       is two patches in ``eco/control`` that make applies to a copy in the
       build folder, and the start is the frozen design built by make from
       the checkout (``doc/eco.rst``). Release 1.4 itself made the change
       in ``rtl/`` and rebuilt the start from a ``git archive`` of its
       release commit.
     - ``git diff 89431c1 -- rtl model design.json`` empty, and ``tb/``
       changed only by the new sampling bench;
       ``make eco-copy-bad`` in CI; run 14 from a ``git clone --depth 1``,
       with the start's checksum and the final DEF's
       (``runs/14_release.rst``).
   * - E12
     - The bench expected an error at 0x07 and wrote 0x1111 there, which now
       sets the bit and breaks the later pages of the ring test.
     - high
     - The bench uses an unmapped address for its refused accesses, and has
       runs for the register.
     - Bench ``+test=ring`` (unmapped 0x08 and 0x0F) and ``+test=control``.
   * - E13
     - The sampling rule named only internal events, so a bench at the ports
       can't place a write at ``C-1``, ``C`` or ``C+1``.
     - medium
     - The interface gives port rules with a window in which either outcome
       is correct. The exact cycle is checked by a bench that reads
       internal signals.
     - ``make control-sampling`` (writes executed at -1, 0 and +1 cycles from the sampling cycle of segment 3) and ``control-sampling-bad``; bench ``+test=control`` for the port rule (a write while trace B of segment 2 is held applies from segment 4).
   * - E14
     - "The histograms are the same with either value" reads as if
       ``hist_data`` did not change.
     - low
     - Reworded: the layout and the ports work the same, the counts can
       differ.
     - The interface text.
   * - E15
     - A bench needs a page on which the bit changes the tokens, and the
       mid-page and reset cases.
     - medium
     - New cases from the model (``tests/cases/README.rst``).
     - ``python3 tests/cases/gen_cases.py --check`` (``text_fixed1``, ``text_fixed3``, ``text_fixed4``, ``random_fixed1``, and ``short_fixed1`` added after run 13), ``tests/model_selftest.py``.
   * - E16
     - The RTL also reloads after cost pass B of segment 7, an eighth time
       that the specification didn't mention.
     - low
     - The interface says that this sample serves no segment.
     - The interface text.
   * - E17
     - The term ``cost_step[0]`` in the reload is not needed for function,
       because the estimate replaces every length after a pass A, so a
       mutant that sticks it at 1 changes no output.
     - low
     - Kept, so that the table is reloaded once a segment as the
       interface says. Such a mutant, if drawn, is a survivor that no test
       can catch.
     - The sign-off's mutant draws (none of seed 1's mutants lies in the new logic), and ``make control-mutants`` for the hand-made mutants of the new logic.

Review of release 1.4
=====================

Release 1.4 (run 13) was reviewed as built, from its repository and
records. Row E11 above holds the finding on the ECO's form, fixed in
release 1.4.1. These are the others.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - Mutant survivors are taken as equivalent at the ports by reasoning
       that no proof has checked: three of the draw with seed 2, and four
       of the default draw whose argument is about values that never
       occur.
     - medium
     - A miter of the module and its mutant from reset for each of the
       seven, run by ``sby`` with every input assumption written as an
       ``assume`` and justified from the RTL that drives it
       (``eco/control/README.rst``, Mutant survivors). Two are proved:
       ``arrival_valid``'s reset (given the interface's minimum reset
       width) and pass A's counts in pass B (given that ``hist_done``
       rises only during the read-out, read from the RTL and not proved).
       Five stay open, undecided after 600 s each, and none was shown to
       change an output.
     - ``make mutant-proofs``, which fails while any proof is undecided,
       and ``make mutant-proofs-bad``; CI runs the two proved ones and the
       bad input.
   * - F2
     - The functional ECO's report counts 278 rerouted nets, and the
       sign-off's frozen check 376, with no account of the difference.
     - low
     - Traced net by net: 161 start nets on changed cells and 117 new
       nets (the stage's 278), 8 nets that detailed routing moved around
       the new wires without a pin change, and 90 nets deleted with the
       swept gates. The ECO repair stage changed none. The report now
       counts and names all four kinds, and their sum is the sign-off's
       figure (``doc/eco.rst``, Edits).
     - ``make feco-nets`` and ``feco-nets-bad`` in run 14
       (``runs/14_release.rst``).
   * - F3
     - The sampling bench places its writes only around segment 3's
       sampling cycle, so the first sample of a page and the sample that
       serves no segment are not tried.
     - medium
     - Writes one cycle before, in and one cycle after the sampling cycle
       of segment 1 and the end of cost pass B of segment 7, with the next
       page checked in full, and a write with no page in the engine
       (``eco/control/README.rst``, The sampling bench). A case with the
       bit from segment 2, ``text_fixed2``, was added for them.
     - ``make control-sampling`` and ``control-sampling-bad`` in CI;
       three hand-made mutants of the first sample and the page's end,
       which the port-level runs of two of them pass, fail it
       (``make control-mutants``).
   * - F4
     - No test produces a write of ``CONTROL`` caught by ``ring_rst_n``.
     - medium
     - The sampling bench asserts ``ring_rst_n`` alone at three placements
       of a pending write: taken and not executed (A, B) and executed
       with the response held (C). The write was not done at A and done
       at B and C, with no response and no word forwarded, and each
       outcome applied from the next sampling cycle. The same placements
       for a write of ``PAGES`` showed that a bridge half left out of the
       ring reset executes a caught write twice, which the specification
       does not allow; the trial now catches that.
     - ``make control-sampling`` in CI; ``control_ring_reset_clears_control``,
       ``control_caught_answered`` and ``control_bridge_not_reset`` in
       ``make control-mutants``.

Review of the speed grade psel_937
==================================

psel_937 is the changed design of release 1.4.1 built for a ``clk`` of
1.0666 ns (937.5 MHz) in release 1.4.1's outline and pins
(``doc/plan.rst``, section Speed grade psel_937). Its plan was reviewed
before the work with these findings. Run 15 (``runs/15_psel_937.rst``)
is the grade's signing run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The floorplan derives the outline from the synthesized area, and
       about 7 um2 more of cells takes a site of width off the core while
       every such outline still meets the die goal, so pins and macros
       would move unnoticed. The grade's netlist has 11.9 um2 more cells
       than psel's, and its own floorplan gave up one site.
     - high
     - The grade's settings give release 1.4.1's core (240.624 x 120.150
       um, ``block(core_size)``), and the die, rows, macros and pins
       follow from it by psel's own queries. Timing closed without
       growth beyond repair's own: the routed layout stays at 53.01%.
     - ``make check-outline``, which compares the outline, every signal
       pin's layer and shape, the pin order on each edge and the M9
       supply rectangles with ``views/psel.lef``, and fails on a pin moved
       by 0.48 um (``check-outline-bad``); the grade's abstract is release
       1.4.1's byte for byte; the floorplan check's utilization band in
       run 15 (53.01% routed).
   * - G2
     - Power scaled to 937.5 MHz gives a drop of 1.83% x 1.172 = 2.14%
       (15.0 mV against 14.0 mV), and new M9 straps would change the
       supply pins that the chip's grid continues.
     - medium
     - M9 stays as released. The memories' M6 straps lie 2.7 um apart, a
       quarter of the M8 pitch, so that each of the mesh's M8 lines falls
       midway between two of them, each memory in a grid of its own, and
       no stack to M9 is left out next to an M8
       strap. ``u_seg_hist`` went from 5 of 6 stacks on VDD and 5 of 7 on
       VSS to 10 of 10 and 11 of 11.
     - The sign-off ir check with 2.35 mW a macro: 2.14% on the first
       build, 1.27% (VDD) and 0.97% (VSS) in run 15; the abstract check
       covers the M9 pins.
   * - G3
     - psel_937 is built with the same layer capacitance model as psel,
       whose M7 misses by 21 to 25% and M3 by 5.0 to 5.2% whatever the
       clock, so it cannot sign off with both flow figures.
     - medium
     - Its rows in ``signoff/pending`` carry its own figures, and the
       README says that it is not signed off in the project's sense while
       they stand.
     - ``make rc-correlation`` and ``make margin-record`` on run 15.
   * - G4
     - The CONTROL sampling bench fixed its clock at 1.25 ns and placed
       its three ``ring_rst_n`` cases by the 4:1 ratio of the clocks; at
       1.0666 ns the ratio is 4.6875, and the old bench at that period
       missed every planned execute edge (11 errors).
     - low
     - The bench takes ``+period_ns`` and plans its ring slots and resets
       from the measured edges. At 1.25 ns its trial lines are those of
       before, line for line. The outcome of each caught write is now
       derived from the edges and checked.
     - ``make control-sampling`` at 1.25 ns and with
       ``SAMPLING_PERIOD=1.0666`` (both in CI), and
       ``control-sampling-bad``, whose two bad inputs fail at both
       periods.

Review of the low-power revision psel_lp
========================================

psel_lp is release 1.4's function at 800 MHz with the memory clocks and
the idle register banks gated, in release 1.4.1's outline and pins
(``doc/plan.rst``, section Power recovery psel_lp). Its plan was reviewed
before the work with these findings. Run 17 (``runs/17_psel_lp.rst``) is
its first build and signing run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - The clock step gives each ungated memory a buffer of its own on the
       net above the nearest leaf and leaves a gated memory clock on its
       net, so with a gate at the leaf every memory clock arrives one gate
       delay late (about 31 to 35 ps at FF, 59 to 66 ps at SS), and the
       memories' 50 ps input hold would need buffers on some 1,640 inputs
       in a fixed die.
     - high
     - A gate that drives only memory clock pins stands for the memory's
       own buffer: its clock pin comes off before the tree build and goes
       on the net above the nearest leaf, beside the memory's pin, and it
       takes the clock flavour's drive that brings the memory nearest the
       leaf's registers. The arrival report names each such gate. A block
       without such gates builds as before.
     - ``make memory-clocks`` in run 17: memory minus its 20 nearest
       registers +1.6 to +26.4 ps at SS and -1.0 to +15.1 ps at FF (psel
       +4.8 and +2.2 ps on average); ``make hold-buffers``: 2,505 hold
       buffers (198.2 um2), which drive 383 memory inputs, against psel's
       1,531 (122.8 um2) and 189, with the routed layout at 52.43%, 0.57
       point below psel_lp's ceiling of 53.0% and 1.07 below psel's
       53.5%; the floorplan check on the routed DEF; psel's and psel_937's
       DEFs rebuilt byte for byte after the change.
   * - L2
     - A count of the gated clock's pulses against accesses matches by
       construction where the enable is the net that drives ``ce``, and
       the workload alone never exercises the states where a request moved
       a cycle ahead could be wrong.
     - medium
     - The count is taken at each macro's own pins (``clk``, ``rclk``,
       ``wclk`` against ``ce_in``, ``ren_in``, ``wen_in``) in every bench
       run, on the RTL and the final netlist; the enable's timing is the
       clock gating check.
     - ``make gate-count`` (nine runs on the RTL, the sampling bench
       among them) and ``gate-count-netlist`` (eight runs on the final
       netlist, counts equal to the RTL's); ``gate-count-bad`` (``u_head``'s
       enable a cycle late) fails; ``gate-count-mutants`` catches 40 of 40
       mutants of the new enables. The sign-off's own draw of run 17 set
       aside a memory gate's test enable stuck at 0, since no run held
       ``scan_en`` high; the count's scan-shift run, added since, requires
       every gated memory clock pin to pulse at each of its 630 shift
       edges, catches all twelve test-enable mutants that survive without
       it, and fails on its bad input (``gate-count-scan-bad``).
   * - L3
     - The one request built from logic is the trace's read of the
       candidate buffers (``issue``, through ``stage1_free`` and
       ``tok_ready``), and registering it a cycle ahead would need the
       port's ready beyond the port registers or move the access.
     - medium
     - The trace side of the candidate gates is enabled from the trace's
       running state (``active`` and its buffer bit), with one extra pulse
       at most in each stalled trace cycle.
     - The count's allowance, checked cycle by cycle on the RTL (workload
       1,518 and 1,428 extra pulses, backpressure seed 2 74,540 and 8,470,
       each equal to the stalled cycles); the gates' group of
       ``make path-groups`` (worst enable +422.7 ps at SS); the port strip
       census and the floorplan check (``tok_ready`` reaches the same
       cells as in psel).
   * - L4
     - A gated bank stitched into the scan chains adds scan-input hold
       endpoints of the kind that already lose most between global route
       and sign-off, and the plan admitted a bank on power alone.
     - medium
     - A bank is kept only if the hold trace keeps its endpoints within
       the library's margin at global route.
     - ``make hold-trace BLOCK=psel_lp`` with the three worst scan inputs
       of each of the six bank groups in both modes: the largest loss is
       4.6 ps (``u_cost/length_price[56]``) against the library's 9.0 ps,
       so every bank is kept.

Review of psel_a0 and psel_a1
=============================

psel_a0 is psel_lp's function with the ``REVISION`` register and spare
cells, and psel_a1 its first change in metal alone (``doc/plan.rst``,
section Metal-only ECO readiness psel_a0 and psel_a1). The plan was
reviewed before the work with these findings. Run 19
(``runs/19_psel_a0.rst``) is psel_a0's signing run and run 20
(``runs/20_psel_a1.rst``) psel_a1's.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - psel_a1 moves bit 0 of ``REVISION`` from its tie-low to its
       tie-high cell and the register still reads 0x00A0, because
       synthesis passes a constant through any module that it can see
       into, kept modules too, and the read logic takes the value while
       the tie nets go unread. The bench passes on psel_a0 either way.
     - high
     - ``psel_tiebit`` is a black box to synthesis with a tie-high and a
       tie-low output, linked as two cells after synthesis; the linked
       netlist is the synthesized netlist of the layout and of both
       equivalence checks. Placement holds each pair side by side and
       keeps repair from merging them.
     - ``make revision-netlist`` on psel_a0's final netlist in run 19:
       0x00A0 as built, 0x00A1 with bit 0's net moved to its tie-high
       cell; ``revision-netlist-bad`` (the read logic's input tied to a
       constant) reads 0x00A0 with the move and fails. psel_a1's final
       netlist equal to its resynthesized RTL in the sign-off's equiv
       check and in ``make equivalence`` (run 20).
   * - M2
     - 3,620 of psel_lp's 6,183 registers sit behind bank gates, so over
       the search, cost and code-length areas the nearest clock leaf is a
       gated one, and a spare flop hung there clocks only when that bank
       loads. Moving its clock pin later would change the clock tree,
       which psel_a1's frozen check keeps.
     - high
     - A spare flop's clock pin goes to the clock net of the nearest
       register that a port drives through buffers alone, so that the
       tree builder hangs it on an ungated leaf, and the clock tree step
       lists that leaf.
     - ``9_cts/reports/spare_clocks.txt`` of run 19: 47 spare flops, each
       with its leaf and no clock gate above it (41 on ``clk``, 6 on
       ``ring_clk``); the spare check of every later stage; the frozen
       check's ``clock_tree`` on psel_a1 (run 20).
   * - M3
     - Spare flops left out of the chains fail the project's scan check,
       which counts every cell with scan pins on the placed design.
     - medium
     - The spare flops are stitched by location like any register, with
       their data input tied, a ``ring_clk`` spare on that clock's chain.
     - The floorplan and scan check on psel_a0's placed and final layout;
       ``make scan-sim`` through all 8 chains and 6,230 flops (run 19).
   * - M4
     - A grid over every standard-cell row puts clusters in the port
       strip, which the floorplan check and the strip census keep for
       port registers alone.
     - medium
     - The spare step finds the strip by query, as the check does, and a
       grid point inside it puts its cluster in the first rows north of
       it.
     - ``make check-final`` and ``make strip-census`` on psel_a0 (run 19).
       No grid point fell into the strip on psel_a0, so the move was seen
       only in a trial at a share of 8% (24 points moved, checks passed).
   * - M5
     - The plan listed the spares under the structure check's
       constant-output and unread-input findings, but those findings are
       top-level ports, and a listed name that matches nothing fails.
     - low
     - The spares get no sign-off list; every spare input stays tied, so
       no net is undriven.
     - psel_a0's sign-off structure check with no spare entries (run 19).

Review of psel_b0
=================

psel_b0 is the second die's base: psel_a1's function with the saturation
in the RTL, ``REVISION`` 0x00B0, spare cells, and a floorplan in a tile
at most 215.0 um wide (the plan, section Derivative psel_b0). The plan
was reviewed before the work with these findings. Run 23
(``runs/23_psel_b0.rst``) is psel_b0's signing run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - B1
     - The core of 3,901 sites holds the six columns at their derived
       depths with the search channel at 22.0 um and 1.8 um to spare, but
       the strap moves, chosen one group at a time, leave the parse
       channel 12.4 um deep against 13.0, and the floorplan check fails
       on ``u_cand0``'s face.
     - high
     - The width budget in ``doc/floorplan.rst`` (section psel_b0) counts
       the moves; ``block(strap_moves) joint`` chooses all group moves
       together and stops with the channel and its figure if none holds
       every channel. No choice held the plan's six columns, and a second
       floorplan that cut rows back from the straps left the head
       channel's rows without a VDD strap, so the layout has ``u_head``
       facing the odd window column across the two halos, its logic below
       it.
     - ``make floorplan-moves-bad`` (the plan's columns with moves alone)
       stops on the parse channel at 12.40 um against 13.00; psel_b0's
       floorplan step lists its moves and the channels (search 24.05,
       parse 15.09, trace 8.07 um); the floorplan check on the placed and
       the routed layout passes with a clear channel at all 10 pin faces
       (run 23, and CI on the placed layout).
   * - B2
     - ``make check-outline`` compares each revision's abstract with
       release 1.4.1's exactly, so psel_b0 would fail on its outline, on
       every south, north and east pin and on its M9 straps.
     - high
     - ``CHECK_OUTLINE_MAX_WIDTH`` selects psel_b0's own comparison
       against psel_a0's abstract: the height exactly, the width at most
       215.0 um, the west pins' heights, layers and shapes, the east pins'
       the same at the new edge, each edge's pin order, no M9. The other
       builds keep release 1.4.1's comparison.
     - ``make check-outline BLOCK=psel_b0`` passes on the final DEF and on
       the placed DEF in CI; ``check-outline-bad`` moves ``ring_out_valid``
       by 0.48 um and fails on that pin (run 23 and CI).
   * - B3
     - The floorplan check held the core to an aspect of 2.0 and the
       routed utilization to 52.5%, which psel_b0 fails.
     - medium
     - psel_b0's own targets, 60% and 1.75:1, in its block settings; the
       check holds it to them with psel's bands.
     - The floorplan check: 59.19% placed (58.5 to 60.5%), 59.93% routed
       (59.5 to 60.5%), aspect 1.75:1 (run 23; the placed check in CI).
   * - B4
     - The plan said the ring pins line up between neighbouring tiles,
       but they don't (``ring_in_valid`` at 29.148 um, ``ring_out_valid``
       at 23.628 um).
     - medium
     - The claim is dropped: the ring pins keep psel_a0's heights, layers
       and shapes, and the chip routes the ring between tiles as for
       psel_a0 (``doc/integration.rst``, section psel_b0).
     - The outline comparison of B2 on the west and east pins; the pin
       table of ``doc/integration.rst``.
   * - B5
     - The plan said the narrower die has fewer M8 straps; M8 runs along
       the rows and keeps 11 a net, and M9 falls to 27 VSS and 26 VDD.
     - low
     - The plan names M9, and the M8 settings are kept.
     - ``4_pdn/reports/straps.txt`` of run 23: M8 11 and 11, M9 27 VSS and
       26 VDD, all built; sign-off's ir check within 2% per rail with
       2 mW a macro; ``handoff-check`` on the new LEF (run 23).

R8 and R9 on the outline of run 09
==================================

Both rows were worked again with the figures of run 09
(``2_floorplan/reports/floorplan.txt`` and the routed DEF of the ECO
stage). The floorplan is derived in ``doc/floorplan.rst`` and confirmed in
``runs/04_floorplan_east.rst``.

R8 holds. The window column of 97.6 um, the ingress band of 10 um and the
strip of 37 rows (9.990 um) need 117.59 um of the core's 120.150 um
(``doc/plan.rst``, section Port strip, which also gives the room left for
the ingress rows). The routed layout read 53.02% at an aspect of 2.00, so
the strip no longer costs the target.

R9 holds for what the strip keeps out, but the strip holds more than the
fix names. ``make strip-census`` (``scripts/strip_census.py``) counts the
cells inside the strip of a routed DEF by kind and checks that each one
belongs to the strip's group or is a tap. ``make strip-census-bad`` moves
a ``NAND2`` from outside the group into the strip, and the census fails
on it. On run 11's routed DEF and on run 12's:

.. list-table::
   :header-rows: 1

   * - cells in the strip
     - runs 11 and 12
     - 1.0 rebuild
     - quoted for run 09
     - quoted for run 07
   * - registers (scan flops)
     - 360
     - 359
     - 359
     - 359
   * - buffers
     - 654
     - 660
     - 659
     - 515
   * - inverters (of them driving an output pin)
     - 173 (83)
     - 194 (83)
     - 194 (83)
     - 163 (85)
   * - other gates
     - 262
     - 262
     - 262
     - 261
   * - taps
     - 245
     - 245
     - 245
     - 245
   * - total
     - 1,694
     - 1,720
     - 1,719
     - 1,543
   * - cell area, share of the strip
     - 232.2 um2, 9.7%
     - 230.6 um2, 9.6%
     - 230.6 um2, 9.6%
     -

Neither run 09's nor run 07's own routed DEF was kept, so their columns,
which an earlier script counted, can't be repeated. The run 09 column
equals, figure for figure, the census of a build kept from release 1.0's
time whose ECO step changed nothing (its report reads ``no repair
needed``), and in whose layout a ``NOR2x2`` drives ``hist_valid`` with no
buffer. The rebuild of release 1.0 from commit 2f92a7f has the ECO
step's ``BUFx2`` on that pin (``port_buffer4999``), which is the one
buffer more. The column quoted for run 09 was therefore most likely
counted on the kept build and not on run 09's layout. The group held 719
cells at the floorplan of run 09 and holds 1,449 in run 11's routed
layout.

Every cell in the strip belongs to the strip's group or is a tap, so no
logic from elsewhere lies in it. The 262 other gates of runs 11 and 12
are 257 ``AO32``, two ``NOR2``, an ``AND3``, an ``AO331`` and an ``OR2``.
Their loads were not traced on these runs. On the kept 1.0-era build they
were traced as logic on the port registers' own paths:

- 256 ``AO32``, each feeding one of the 256 beat registers of
  ``u_ingress`` (``even_beat_q`` and ``odd_beat_q``), directly or through
  buffers
- three gates that drive a handshake output from its register and the
  synchronized reset of ``u_rst_sync`` (R7): a ``NOR2`` for
  ``page_ready``, an ``OR2`` for ``tok_valid`` and a ``NOR2`` for
  ``hist_valid``
- a ``NOR2`` and an ``AND3`` before ``u_histout/hist_done``, and an
  ``AO33`` before ``u_ingress/frame_error_q``

In run 08 the ``NOR2`` for ``hist_valid`` drove the pin with no buffer
between, which the sign-off electrical check failed, and from run 09 on
the ECO stage puts a ``BUFx2`` between them. The fix admits no logic but
buffers, so these gates differ from it. The floorplan check passes every
member of the group, so it does not tell these gates from buffers, and
its line ``no other logic`` means no cell from outside the group. The
census is stricter, since a buffer from outside the group in the strip
fails it and passes ``check-final``. The strip of run 03 held 1,733 cells
at 9.2% of its area, and the routed build recorded in
``flow/README.rst`` (section Results) kept 262 gates in it from placement
on, so the gates were there before this outline. This difference is
listed here and was not changed.

Covers in run 13
================

Run 13 (``make signoff`` on commit a21ea7e, release 1.4) made the
``CONTROL`` register as a functional ECO on release 1.3's layout and ran
every cover above on it, with the ECO's own configuration. The covers of
run 12 below gave the same results within 0.5 ps of slack, since the ECO
changed 207 cells and 0.3% of the nets. What is new is this.

.. list-table::
   :header-rows: 1

   * - cover
     - result in run 13
     - rows
   * - sign-off command (``psel_eco.toml``)
     - SIGNOFF PASS, 30 checks passed, the frozen check among them (ports,
       pins, pin order, outline, placement and clock tree kept, 91 listed
       changes). With ``--release`` on the same build, SIGNOFF PASS with 31
       checks (``runs/13_release.rst``).
     - all that name sign-off, E8, E10
   * - bench ``+test=control``, ``+test=control_resets``, ``+test=ring``
     - Passed in the sign-off's bench, gate simulations and coverage
       (100% of lines and branches), with ``page_cycles_fixed`` at 14,979.
     - E1, E2, E3, E12, E13, E15
   * - ``make control-sampling``, ``control-sampling-bad``,
       ``control-mutants``
     - Passed in CI: all three trials at the planned cycles, the swapped
       expectations failed, and 4 of 4 hand-made mutants were caught.
     - E1, E13, E17
   * - the functional ECO's report, ``make scan-sim`` and ``scan-sim-bad``
     - The new register follows ``u_seq/clear_start`` on the ungated
       ``clk`` tree in chain 3 (868 flops). The scan shift passed through
       8 chains and 6,183 flops, and the cut chain 3 failed.
     - E4, E5, E6
   * - ``make frozen-except`` and ``frozen-except-bad``
     - Passed with 91 names, and the report with one more removed cell
       failed.
     - E9
   * - the start's checksum
     - Release 1.3 rebuilt from 89431c1 with run 12's routed DEF.
     - E11
   * - ``make drc-windows`` over the sign-off's DRC draws
     - The signing draw held 13 of the 117 added cells. Draws with seeds 2,
       3, 4, 5 and 11 on the same layout, rebuilt after the run, passed
       ``drc``, and with them all 117 lay whole in a checked window
       (``runs/13_release.rst``, DRC windows).
     - all that name sign-off
   * - ``make xcheck-netlist`` and ``xcheck-netlist-scan-bad``, added after
       run 13
     - Not part of run 13. ``make checks checks-bad CHECK_STAGE=12_eco``
       on commit 4f55dae, on run 13's layout rebuilt after the run:
       passed, with ``CONTROL`` read as 0 after the shift and both resets,
       and the bad input failed with 0x00070001. CI runs both on the
       placed netlist.
     - E7

Covers in run 12
================

Run 12 (``make signoff`` on commit 89431c1, release 1.3) ran every cover
above once more. Flow library 1.3 changed no step, and the run rebuilt
run 11's routed layout byte for byte, so every cover of run 11 below gave
the same result again. What is new is this.

.. list-table::
   :header-rows: 1

   * - cover
     - result in run 12
     - rows
   * - sign-off command
     - SIGNOFF PASS, 29 checks passed, every figure as in run 11. With
       ``--release`` on the same build, SIGNOFF PASS with 30 checks
       (``runs/12_release.rst``).
     - all that name sign-off
   * - ``make rc-correlation``, ``margin-record``, ``hold-trace``,
       ``neighbour-census``, ``rc-census-model`` and their bad inputs
     - As in run 11: M3 -5.2% and M7 -20.9% failed, every margin line
       passed, the worst traced loss at global route was 9.6 ps against
       the library's 9 ps, and the census equals run 11's. The last three
       ran on the build after the run.
     - P5, P6, P10, P12, P15
   * - ``make rc-estimates`` and ``rc-estimates-bad``
     - The rules' estimate missed on M2 (+7.8%), M4 (-9.2%) and M7
       (-21.9%) at global route, the library's values on M3 and M7. The
       clock came within 1 ps of extraction with the rules and 14 to
       17 ps late with the values. With via columns, the vias took 26%
       of M7's split. The bad input failed on M4.
     - P16, P17, P18
   * - ``make strip-census`` and ``strip-census-bad``
     - Passed: 1,694 cells in the strip, all in its group or taps. The
       gate moved into the strip failed the census.
     - R9, P19

Covers in run 11
================

Run 11 (``make signoff`` on commit b9152d4, release 1.2) ran every cover
above once more on the layout of flow library 1.2. This is what they
gave.

.. list-table::
   :header-rows: 1

   * - cover
     - result in run 11
     - rows
   * - sign-off command
     - SIGNOFF PASS, 29 checks passed. Frozen, antenna, levels, faults and
       record were not applicable, the record because ``--record`` wrote
       ``runs/signoff.csv``. The ``--release`` check on the same build is
       recorded in ``runs/11_release.rst``.
     - all that name sign-off
   * - sign-off bench, gatesim, crossings, slack, clocks, electrical,
       grid, ir, mutants, rebuilt, goals
     - Passed. ``bench_page_cycles`` 14,979, setup +226.1 ps at SS, hold
       +13.4 ps at FF, drop 1.83% on VDD and 1.56% on VSS, mutants 27 of 30
       and 17 of 20, die 30,488.2 um2. All six views equal the committed
       ones.
     - R1 to R10, S1 to S6, P1, P2, P3, P14
   * - ``make checks`` and ``checks-bad``
     - Passed; every bad input failed as it must.
     - R4, R6
   * - ``make check-final``, ``check-final-bad``,
       ``check-final-strip-bad``
     - Passed: 53.02% routed, aspect 2.00, 360 port registers from 232
       of 233 ports, all inside the strip, and no cell from outside its
       group. Both bad inputs failed as they must.
     - R8, R9, P7
   * - ``make margin-record`` and ``margin-record-bad``
     - Passed on every line: hold gaps of 6.1 and 6.5 ps against the
       block's 20 ps and the library's 12 and 9 ps.
     - P4, P11
   * - ``make rc-correlation`` and ``rc-correlation-bad``
     - Failed on M3 (-5.2%) and M7 (-20.9%), as predicted. M2, M4, M5
       and M6 within 5%, R within 1.1% on every layer, C over all nets
       -3.7%. The bad input failed on M4.
     - P5, P6, P10
   * - ``make hold-trace``, ``neighbour-census`` and their bad inputs
     - Ran on run 11's build after the run. The trace matched every
       session's reference, and its worst loss at global route (9.6 ps)
       exceeds the library's 9 ps. Both bad inputs failed as they must.
     - P12, P15
   * - ``make handoff-check``, ``handoff-check-bad`` and
       ``handoff-abstract-bad``
     - Passed at SS, TT and FF in the functional mode (widest group
       differences 7.5, 4.5 and 3.5 ps) and at SS and FF in scan shift
       (7.5 and 3.5 ps). The bad inputs failed as they must.
     - P2, P8, P14

Covers in run 10
================

Run 10 (``make signoff`` on commit b79005b, release 1.1) ran every cover
above once more on the layout of flow library 1.1. This is what they
gave.

.. list-table::
   :header-rows: 1

   * - cover
     - result in run 10
     - rows
   * - sign-off command
     - SIGNOFF PASS, 29 checks passed. Frozen, antenna, levels, faults and
       record were not applicable, the record because ``--record`` wrote
       ``runs/signoff.csv``. With ``--release`` on the same build, SIGNOFF
       PASS with 30 checks, the record 16 of 16.
     - all that name sign-off
   * - sign-off bench, gatesim, crossings, slack, clocks, electrical,
       grid, ir, mutants, rebuilt, goals
     - Passed. ``bench_page_cycles`` 14,979, setup +225.1 ps at SS, hold
       +12.9 ps at FF, drop 1.83% on VDD and 1.56% on VSS, mutants 27 of 30
       and 17 of 20, die 30,488.2 um2. The views equal the committed ones.
     - R1 to R10, S1 to S6, P1, P2, P3
   * - ``make checks`` and ``checks-bad``
     - Passed; every bad input failed as it must.
     - R4, R6
   * - ``make check-final``, ``check-final-bad``,
       ``check-final-strip-bad``
     - Passed: 52.98% routed, aspect 2.00, 360 port registers from 232
       of 233 ports, all inside the strip, and no cell from outside its
       group. Both bad inputs failed as they must.
     - R8, R9, P7
   * - ``make margin-record`` and ``margin-record-bad``
     - Passed on every line: hold gaps of 6.6 and 6.8 ps against the
       block's 20 ps and the library's 12 and 10 ps.
     - P4
   * - ``make rc-correlation`` and ``make rc-causes``
     - Failed on M2 (+9.4%), M3 (+6.4%) and M7 (-24.9%), as predicted. R
       within 1.1% on every layer, C over all nets +0.2%. The causes were
       confirmed on this layout.
     - P5, P6
   * - ``make handoff-check``, ``handoff-check-bad`` and
       ``handoff-abstract-bad``
     - Passed at SS, TT and FF, widest differences 7.6, 4.1 and 2.9 ps;
       the resets within 4.0 ps. The bad inputs failed as they must.
     - P2, P8

Covers in run 09
================

Run 09 ran ``make signoff`` on the final layout, so every cover above ran
once on it. This is what they gave. The sign-off run wrote its figures to
``runs/signoff.csv`` (``--record``) and compared none, which is why the
record check reads not applicable.

.. list-table::
   :header-rows: 1

   * - cover
     - result in run 09
     - rows
   * - sign-off command
     - SIGNOFF PASS, 29 checks passed. Frozen, antenna, levels, faults and
       record were not applicable.
     - all that name sign-off
   * - sign-off electrical
     - Passed, 13 of 13. In run 08 it failed on one item, ``1 ports meet
       logic with no buffer or pad between: hist_valid``: timing repair at
       the clock tree step had put a ``NOR2x2`` (``remap3428``) in place of
       the port's ``INVx2``, and it drove the pin itself. The ECO stage's
       port-buffer pass adds a ``BUFx2`` there in run 09. Slew and
       capacitance passed in both modes at every corner.
     - R9
   * - sign-off bench and gatesim
     - Passed. The six bench runs passed on the RTL, and on the
       synthesized and final netlists from random starts 1 to 3 and from
       all ones. ``bench_page_cycles`` read 14,979.
     - R1 to R7, S1 to S6
   * - sign-off crossings, slack, clocks, grid, ir, mutants, rebuilt,
       goals
     - Passed. Setup +212.2 ps at SS, hold +13.7 ps at FF, drop 1.82% on
       VDD and 1.56% on VSS, die 30,481.5 um2. The committed views equal
       the ones that run 09 wrote.
     - R1, R3, R6, R8, R9, R10, S1, P1, P2, P3
   * - ``make checks``
     - Passed: equivalence, ``xcheck``, ``xcheck-netlist`` (0 unknown
       samples of 37,406) and ``scan-sim`` (8 chains, 6,182 flops).
     - R4, R6
   * - ``make checks-bad``
     - Every bad input failed its check as it must. The equivalence bad
       input turned the ``NOR2x2`` that drives ``hist_valid`` into a
       ``NAND2x2`` and was found NOT-EQUIVALENT.
     - R4, R6
   * - ``make check-final``, ``check-final-bad`` and
       ``check-final-strip-bad``
     - Passed in run 09: 53.02% routed, aspect 2.00, 317 port registers
       inside the strip and no cell from outside its group. That check
       stopped at the hold buffers between a gate and its register. The
       run 09 layout, re-checked with the new script, which traces
       through buffers, delay cells and inverters, gives 360 port
       registers from 232 of the 233 stream ports and fails on one of
       them, ``u_ingress/dropping_q``, two rows above the strip
       (``doc/floorplan.rst``, section Port strip). Run 07's 347 was not
       re-checked. ``check-final-bad`` failed on the routed utilization
       in run 09 and in the re-check, and ``check-final-strip-bad``, new
       with the script, failed on ``u_histout/hist_done`` moved out of the
       strip.
     - R8, R9
   * - ``make margin-record``
     - Passed, with the gaps of ``doc/plan.rst``, section Stage margins.
     - P4
   * - ``make handoff-check``, ``handoff-check-bad`` and
       ``handoff-abstract-bad``
     - Passed. The widest port group was ``scan_in`` setup at SS, 19.5 ps
       apart (21.9 ps on ``scan_in[2]``) against the tolerance of 25 ps.
       Both bad-input targets failed as they must.
     - P2
   * - ``make rc-correlation``
     - Failed on M2, M3 and M7, as in run 07 (``doc/plan.rst``, section
       Layer RC). No row rests on it.
     -

Rows R4, R6, S6 and P2, which did not have every cover pass on run 07,
and row R9, which did not on run 08, had every cover pass on run 09,
including each sign-off check that they name.
