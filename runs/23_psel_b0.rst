========================================
Run 23: psel_b0, the second die's base
========================================

psel_b0 is psel_a1's function with the saturation in the RTL, ``REVISION``
0x00B0 and spare cells, laid out in the second die's tile at most 215.0 um
wide (``doc/plan.rst``, section Derivative psel_b0). Run 23 is its first
layout and its signing run.

What was run
============

On the files of bc3e9b5 (87d7bbc with the spare leaf setting and the
CI steps, committed as the build ran), ``make BLOCK=psel_b0 gds
THREADS=4`` from RTL to GDS (after
the floorplan trials below, judged at the floorplan, grid and global-route
steps), then ``make BLOCK=psel_b0 signoff THREADS=4 SIGNOFF_JOBS=8``: the
sign-off's checks all passed but ``rebuilt`` (no committed views yet) and
``record``. The views were committed from that build with its power in
``flow/psel_b0/power.tcl`` (``make views-commit``), and on 0986012
``make BLOCK=psel_b0 signoff SIGNOFF_FLAGS=--record`` gave **SIGNOFF PASS psel_b0: 29 passed; not
applicable: frozen, antenna, levels, faults, record**, and wrote psel_b0's
rows of ``runs/signoff.csv``. The final DEF's SHA-256 is c6e14ab0c87446dd...
in both runs. The lines below are from ``runs/excerpts/23_signoff.txt``.

Floorplan and the tile
======================

Die 214.974 by 124.47 um, 26,757.8 um2 against the limit of 26,762; core
210.654 by 120.15 um, 3,901 sites and psel_a0's rows. The floorplan check
passed on the placed layout (59.19%, band 58.5 to 60.5%, aspect 1.75:1)
and on the routed layout (59.93%, band 59.5 to 60.5%), with a clear
channel at all 10 pin faces, 320 of 320 pins on their edges and in order,
and the port strip holding only its group.

The derivation and the three floorplans tried are in
``doc/floorplan.rst``, section psel_b0: the plan's six columns with moves
alone stop at the parse channel, 12.40 um against 13.00 (``make
floorplan-moves-bad``); with rows cut back from the straps the head
channel's rows had no VDD strap and the grid step stopped (``Unable to
repair all channels``); the layout has ``u_head`` facing the odd window
column across the halos. Its moves: the odd window group -1.248 um,
``u_cand1`` -1.152 um; channels 24.05, 15.09 and 8.07 um against 22.0,
13.0 and 6.0 um; 207 row pieces cut back by 414 sites.

``make check-outline BLOCK=psel_b0``: PASS against psel_a0's abstract as a
narrower tile (height 124.470 um, width 214.974 um, 320 signal pins,
each edge in order, west and east pins at psel_a0's heights, layers and
shapes); ``check-outline-bad`` moved ``ring_out_valid`` by 0.48 um and
failed on that pin.

Channels and congestion
=======================

``scripts/channel_usage.tcl`` on the final DEF (``runs/excerpts/23_channels.txt``)
against psel_a0's (run 22):

.. list-table::
   :header-rows: 1

   * - channel
     - psel_a0: clear, cells, density
     - psel_b0: clear, cells, density
     - search mouth
   * - search
     - 30.09 um, 1,318.3 um2, 44.0%
     - 24.09 um, 1,227.2 um2, 51.1%
     - 784 wires on 36% of 2,189 tracks; 741 on 41% of 1,803
   * - head
     - 10.13 um, 141.2 um2, 31.7%
     - no channel (the halos' 4 um): 57 wires on 22% of 256 tracks
     -
   * - parse
     - 24.40 um, 969.9 um2, 46.2%
     - 15.09 um, 589.7 um2, 45.4%
     -
   * - trace
     - 11.58 um, 451.6 um2, 41.8%
     - 8.08 um, 432.2 um2, 57.4%
     -

Global route ended with no overflow (the first routes were short of 24,877
tracks on 6,833 gcell edges, cleared in the extra iterations); the tightest
area, 116% of what detailed routing can fill, is at (41.0, 34.2) um over
``u_win1_even``, and 1.7% of the die is above 100% (psel_a0: 109%, 0.0%).
Setup at global route was +139.3 ps and hold +20.0 ps at FF, so detailed
routing was started; it ended with no violation. Pictures:
``doc/images/psel_b0_congestion.png`` (``make congestion-picture``, the open
router's map of the global-route DEF) and ``doc/images/psel_b0_routed.png``
(the routed layout with the spare cells marked).

Timing
======

At SS the worst setup is +139.7 ps (``u_regs/ack_toggle`` to
``u_regs/pages[15]``), hold +14.2 ps at FF (``scan_in[6]`` to
``u_histout/out_data[54]/SI``) and +40.6 ps at SS. By path group at SS
(``make path-groups``, signing run): tree +143.9, loop +204.6, window
+156.9, ports +149.0, memories +160.2 and gate enables +309.6 ps; the
worst path of all, +139.7 ps, is a register path of ``u_regs`` outside
these groups. Scan shift and the port budgets are met, port-register skew
8.9 ps. SLVT 87 of 32,933 cells (0.3%). The chains are ordered by clock
gate (872 or 873 flops each, 123 on ``ring_clk``).

The worst port path, ``hist_ready`` to ``u_histout/out_data[0]`` at +149.0
ps (psel_a0's was ``hist_ready`` to ``out_data[60]`` at +156.4 ps), from
``runs/excerpts/23_port_path.txt``:

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - input delay (the budget, from the clock's mean arrival of 236.3 ps)
     - 625.0
   * - hold buffers at the pin (two, for hold at FF)
     - 69.2
   * - port buffer
     - 26.8
   * - fan-out: OR2, OA21 and INVx4 of the ready logic, then OR2x6 and
       INVx11 to the 64 data registers' multiplexers
     - 127.6
   * - register's multiplexer (AO332, INV, AO32)
     - 129.1
   * - wires
     - 7.9
   * - setup of the register
     - 31.6
   * - capture clock 195.6 ps, less 40 ps uncertainty
     - 1,405.6 required before setup

What limits it is the port budget (625 ps of the 1,250 ps period) and the
fan-out of ``hist_ready`` to all 64 data registers: the two hold buffers
that the FF corner needs at the pin and the 63-load inverter take 92 ps of
it, and the capture clock stands 40.8 ps earlier than the mean that the
input delay counts from.

Power, spares and hold buffers
==============================

.. list-table::
   :header-rows: 1

   * - figure (at TT on the workload unless named)
     - psel_a0 (run 19)
     - psel_b0 (run 23)
   * - power (``power_mw``, goal 38.5)
     - 37.25 mW
     - 37.41 mW
   * - internal, switching, leakage
     - 13.54, 2.42, 1.30 mW
     - 13.53, 2.58, 1.30 mW
   * - registers, clock tree, other logic
     - 3.90, 1.69, 1.45 mW
     - 3.92, 1.70, 1.54 mW
   * - energy of a page (the workload's 10 pages)
     - 593 nJ
     - 595 nJ
   * - static drop, VDD and VSS (2 mW a macro)
     - 0.50% and 0.44%
     - 0.89% and 0.41%
   * - routed utilization
     - 52.48% of 28,911 um2
     - 59.93% of 25,310 um2
   * - hold buffers
     - 1,759, 141.8 um2; 377 memory inputs, 526 scan inputs
     - 1,705, 141.1 um2; 261 memory inputs, 448 scan inputs
   * - spare clusters
     - 47 (658 cells)
     - 46 (644 cells)

The VDD drop rises to 0.89% at a clock buffer at (187.2, 54.3) um with
M9 down to 26 VDD straps; it is within the 2% per rail. The spare step
put 46 clusters; no grid point fell in the port strip (the report now
says so). After the clock tree 10 of the 46 spare flops moved to the
nearest ungated leaf of their clock (``9_cts/reports/spare_leaves.txt``):
the distance to the leaf was at most 50.5 um before the move and 37.1 um
after (median 4.4 um). The far ones have only gated leaves near them;
``spare_6_flop`` has a ``ring_clk`` leaf nearer (16.5 um), which would
take it off its clock and chain, so it stays on ``clk`` at 26.6 um.
``make spare-leaves-bad`` failed on a flop hung on a far leaf.

Function on the netlist
=======================

The sign-off's gatesim ran all ten bench runs (revision and saturation
included) on both netlists and passed. ``make revision-netlist`` read
0x00B0 as built and 0x00B1 with bit 0 moved to its tie-high cell, and its
bad input failed. ``make b0-revision-bad`` ran the ``REVISION`` case on
psel_a1's RTL and it failed with "response 000800a1 to address 08,
expected data 00b0". The pulse counts passed on the RTL and the final
netlist (23 of 23 runs, the scan-shift run with every gated memory clock
pin pulsed at each of the 630 shift edges).

Flow figures
============

- Layer RC (``make rc-correlation``): M2 to M6 within 5% (M3 -1.0%, M4
  -3.1%), M7 -17.0%: pending ``rc_correlation_M7``.
- Stage margins (``make margin-record``): covered at placement, clock tree
  and global route (gaps 21.0, 5.2 and 5.8 ps against 98, 12 and 10 ps).
- ``make hold-trace``: gated banks lose at most 4.5 ps from global route,
  the worst traced loss is 12.4 ps (``scan_in[6]`` to
  ``u_histout/out_data[54]/SI``), which the block's 20 ps covers and the
  library's 10 ps does not (pending ``hold_margin_endpoints``); the trace
  fails its own session check at global route and the clock tree (pending
  ``hold_trace_sessions``).

What failed or went unchecked
=============================

- ``make rc-correlation`` and ``make hold-trace`` fail as on psel_a0, with
  the pending rows above.
- ``scan-sim-bad`` (in ``make checks-bad``) failed in both signing runs:
  its bad input, the chain from ``scan_in[3]`` cut at flop 100, stopped
  at flop 46, where a repair inverter stands between a flop's output and
  the next scan input, and on 0986012, which followed inverters, at flop
  31 on an inverter of the logic. On 3450651 the walk searches the next
  scan input breadth first through buffers, inverters and delay cells,
  and ``make BLOCK=psel_b0 scan-sim-bad`` on run 23's netlist failed on
  chain 3 as it must (by hand; the release run runs it again).
- ``rc-estimates`` stopped in the first signing run on 474 nets whose
  probe reads a via count that is not whole (a route closing a loop, as
  on ``u_choice``'s outputs); from 0986012 those nets are listed and left
  out, and it ran in the second.
- The move of a grid point out of the port strip did not occur on psel_b0.
- The spare flops' leaves: two cases of the leaf step (no ungated leaf of
  the flop's clock, a flop alone on its leaf) did not occur.
- The congestion picture is the open router's global route of the same
  placement, not the layout router's own map, which it does not draw.
