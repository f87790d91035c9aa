=========
Floorplan
=========

The floorplan follows the data. Pages enter at the west part of the south
edge, the window and the search sit in the west, the candidate buffers and
the cost pass in the centre, and the trace, the histograms and the output
streams in the east, next to the token and histogram pins. The script
``flow/psel/floorplan.tcl`` finds every macro and pin group by query and
derives the outline from the synthesized netlist, so the numbers below
move with the RTL. The channel figures come from the routed layout of run
03 (``runs/03_signoff_pass.rst``) and the outline from run 04
(``runs/04_floorplan_east.rst``).

Macros
======

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - area (um2)
   * - 4 window macros
     - fakeram7_64x256
     - 33.25 x 46.8
     - 6,224.4
   * - ``u_head``
     - fakeram_256x64
     - 16.72 x 42.0
     - 702.2
   * - ``u_cand0``, ``u_cand1``
     - fakeram_256x128
     - 16.72 x 84.0
     - 2,809.0
   * - ``u_choice``
     - fakeram7_128x64
     - 16.72 x 21.6
     - 361.2
   * - ``u_seg_hist``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 234.1
   * - ``u_page_hist``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 280.9
   * - total
     -
     -
     - 10,611.7

Every fakeram has its pins on its west edge on M4. A macro whose pins must
face east is mirrored (MY). Each macro has a 2 um halo, and every macro is
flush with the core's north edge or with the halo of the macro above it.

The macros stand in six columns, from west to east:

.. list-table::
   :header-rows: 1

   * - column
     - macros, north to south
     - pins face
     - channel
   * - 1
     - ``u_win0_even``, ``u_win1_even`` (MY)
     - east
     - search
   * - 2
     - ``u_win0_odd``, ``u_win1_odd``
     - west
     - search
   * - 3
     - ``u_head``
     - west
     - head, against the back of column 2
   * - 4
     - ``u_cand0`` (MY)
     - east
     - parse
   * - 5
     - ``u_cand1``
     - west
     - parse
   * - 6
     - ``u_choice``, ``u_seg_hist``, ``u_page_hist``
     - west
     - trace, against the back of column 5

The window column is 97.6 um high (two 46.8 um macros and the halos
between them) and the east column 91.2 um, so the east column stays
within the height that the windows set. Columns 3 and 4 stand back to
back, 4 um apart. The script also knows the arrangement of run 03
(``block(arrangement)`` set to ``columns``), in which ``u_choice`` had a
column of its own facing east into a channel shared with the two register
files. That seventh column costs its macro width,
a back gap and a deeper shared channel, 14.8 um in all, and run 04 found
it worse at global route (``runs/04_floorplan_columns.rst``). Standing the
four window macros in a row of facing pairs, the other arrangement that
keeps the data flow's order, needs 291 um of width with the channel
depths below, far more than the outline has, so it was not run.

Channels
========

Each channel's depth, clear of the halos, is derived from what run 03
placed and routed in its 20 um channel. ``scripts/channel_usage.tcl``
reads a routed (or placed) DEF and reports, for each channel, the cells
inside it by kind, the cells on the memories' nets and their buffer
chains, the wires that cross its mouth (the south end of the channel) on
the vertical layers, and how far the M4 wires from the memory pins reach
into it. It is run as follows.

.. code-block:: text

   TECH_DIR=build/psel/tech/asap7 BLOCK_DIR=flow/psel FLOW_DIR=flow \
       CHANNEL_DEF=build/psel/11_route/psel.def \
       openroad -no_splash -exit scripts/channel_usage.tcl

For run 03 it reported these figures.

.. list-table::
   :header-rows: 1

   * - channel
     - height (um)
     - cells inside (um2)
     - density
     - cells at the memory pins (um2)
     - wires across the mouth
     - M4 stubs, 90% within
   * - search
     - 99.7
     - 966.7
     - 48.5%
     - 250.1
     - 555 of 1,542 tracks
     - 4.37 um
   * - head
     - 44.0
     - 117.2
     - 13.3%
     - 12.8
     - 136 of 1,538
     - 2.13 um
   * - parse
     - 86.0
     - 548.2
     - 31.9%
     - 51.0
     - 116 of 1,539
     - 6.48 um
   * - trace
     - 67.7
     - 350.8
     - 25.9%
     - 139.2
     - 184 of 1,539
     - 4.12 um

The cells at the memory pins are few. The four window macros have 2,080
data pins, 1,056 of them inputs, and 2,435 cells on their nets and the
buffer chains behind them (250.1 um2), of which 1,341 are buffers. Run
03's placed layout already had 1,400 there, so they come from the repair
at placement rather than from hold repair. That is far from the five
hold buffers an input that the 20 um channels were meant to hold. What
fills the channels is the logic that the placer draws to the memory
faces, and the mouths are far from full. We therefore size each channel
from three needs and take the largest:

* room for the cells run 03 placed in it, at the placement density
  (``block(place_density)``, 0.65): ``A / (0.65 h)``, with A the cell area
  and h the height in the table,
* the pin access of every face that looks into it: ``n a``, with n faces
  and a the depth within which 90% of the M4 stubs end,
* the mouth at no more than half of its vertical tracks: ``N / (0.5 t) -
  4 um``, with N the wires across it and t = 64.2 tracks per um (M3 at 36
  nm, M5 at 48 nm and M7 at 64 nm). The mouth spans both halos, hence the
  4 um.

Each result is rounded up to half a micron.

.. list-table::
   :header-rows: 1

   * - channel
     - cells (um)
     - pin access (um)
     - mouth (um)
     - depth (um)
   * - search
     - 14.9
     - 8.7
     - 13.3
     - 15.0
   * - head
     - 4.1
     - 2.1
     - 0.2
     - 4.5
   * - parse
     - 9.8
     - 13.0
     - -0.4
     - 13.0
   * - trace, east column
     - 5.8
     - 4.1
     - 1.7
     - 6.0

In the east column the trace channel has one face and a height of 93.2
um, which is why its cells need less depth than in run 03, where
``u_choice`` and the register files faced each other over 67.7 um (8.0,
8.2 and 1.7 um, so 8.5 um). The depths stand in ``block(channels)``, and
the floorplan check holds every pin face to its channel's depth.

With these depths the columns need 201.9 um of width, while the outline at
53% and 2:1 is 240.6 um wide. The script spreads the difference over the
channels in proportion to their depth, which doubles each of them in run
04 (search 30.1 um, head 9.0, parse 26.1, trace 12.0). The logic gathers
at the memory faces, so the spare width is of more use there than as a
field beside the last column.

The rows end at the halos, and the grid drops a via stack from each M9
strap to the rails under it. Where a rail ends under a strap, the stack is
cut short, and in the first routed layout of run 04 the cut M5 pads beside
``u_cand1`` broke M5.W.3 (an M5 width that is an even multiple of the
minimum). The script therefore moves each group of columns that stand
back to back by up to 2 um, on the 48 nm track pitch, until every halo
edge with rows beside it lies at least 0.3 um clear of the M9 straps of
both nets. The east column moves west only, so it may stand up to 2 um
inside the east edge. In run 04 the head and ``u_cand0`` moved 1.104 um
east, ``u_cand1`` 0.528 um west and the east column 0.912 um west, which
left the channels 30.1, 10.1, 24.5 and 11.6 um deep. Measured on the
routed layout, they held their cells at 31 to 45% of their clear area,
the search mouth carried 823 wires on 38% of its tracks, and 90% of the
M4 stubs ended within 5.3 um of their face.

Outline
=======

The core is sized for the routed layout. The synthesized cells with
their scan twins are grown by the area that placement, the clock tree and
repair add (``block(growth)``), and the core holds them with the taps and
macros at 53% and an aspect of 2:1. Run 03 went from 4,206.5 um2 of cells
after the scan swap to 4,589.0 um2 routed, taps left out, which is a
growth of 9.1%. The script counts the tap and end cells row by row as the
tap step places them, between the macros' halos.

.. list-table::
   :header-rows: 1

   * - item
     - run 04
   * - standard cells after synthesis
     - 3,755.8 um2
   * - scan swap
     - +450.7 um2
   * - growth up to the routed layout, 9.1%
     - +382.8 um2
   * - taps, 4,879 counted (4,890 placed)
     - 142.3 um2
   * - macros
     - 10,611.7 um2
   * - expected at the routed layout
     - 15,343.3 um2
   * - core at 53%, 2:1
     - 240.62 x 120.31 um
   * - core snapped down to sites and rows
     - 240.570 x 120.150 um (28,904 um2)
   * - die, with 2.16 um on each side
     - 244.890 x 124.470 um (30,481 um2)
   * - height needed (window column, ingress, strip)
     - 117.6 um
   * - width needed (columns and derived channels)
     - 201.9 um

The height needed is the window column's 97.6 um, the 10 um ingress band
below it and the 10 um port strip. Snapping down rather than up keeps the
die within its goal of 30,500 um2, which it meets by 19 um2. A core that
snapped up would have missed it.

Run 04 read 52.45% after placement, 52.87% after the clock tree and
52.93% after global and detailed routing. The floorplan check holds the
routed layout to 53% within half a point. A placed layout may read from
1.5 points below the target to half a point above it, because the clock
tree, the hold buffers and repair on the routes still have to come. They
added 0.57 points in run 03 and 0.45 to 0.70 points in the three routed
layouts of run 04, and the hold buffers follow the hold margins, which
can change. The check knows a routed DEF
by its signal wires.

Port strip
==========

A strip 10 um deep along the south edge holds the port registers of the
three streams with their port, clock and hold buffers and taps, and no
other logic. The 233 south pins (page stream, then tokens, then the
histogram, bit 0 westmost in each bus) spread over the whole edge. The
ring input pins are on the west edge and the ring output pins on the east
edge, next to the ring node's input and output registers. The clock,
reset and scan pins are on the north edge above the parse channel.

The floorplan check (``scripts/check_floorplan.tcl``) finds the port
registers by tracing each stream port through buffers, delay cells
(``HB*``) and inverters, any number of them, since hold and port repair
add such cells on either side of the gates. From an input it goes to a
register's data pin, or to one gate whose output reaches the data pin of
exactly one register and nothing else (an enable mux). From an output it
goes back to a register, or to one gate and from its inputs back to the
registers that drive it (a valid gated by reset). The synchronized reset
that such a gate also reads is not counted. Every port register must lie
in the strip. A port whose trace finds no port register is printed with
the gates it reaches, and one that reaches neither a register nor a gate
fails the check. The check of run 09 itself accepted only a register
straight behind the gate, so it stopped at the hold buffers and
inverters in front of 43 of the registers and found 317.

The run 09 layout, re-checked with the new script, gives 360 port
registers from 232 of the 233 stream ports, 359 of them inside the strip,
on the placed DEF and on the routed DEF alike. The table breaks down the
routed one.

.. list-table::
   :header-rows: 1

   * - ports
     - port registers
     - inside the strip
   * - ``page_data`` (128)
     - 256 (``even_beat_q``, ``odd_beat_q``)
     - 256
   * - ``page_valid``, ``page_last``
     - 2 (``frame_error_q``, ``dropping_q``)
     - 1
   * - ``hist_ready``
     - 1 (``hist_done``)
     - 1
   * - ``tok_ready``
     - none
     -
   * - ``page_ready``, token and histogram outputs (101)
     - 101
     - 101
   * - total, 233 ports
     - 360 from 232 ports
     - 359

In run 09 ``u_ingress/dropping_q`` stood two rows above the strip, its top
at 12.690 um against the strip's 12.150 um. The register takes
``page_valid`` and ``page_last`` through an ``AO331`` and an inverter, and
the flow of release 1.0 added a register behind a gate to the strip's
group only when it stood straight behind the gate. Since flow library 1.1
``port_cells`` in ``flow/common/ports.tcl`` follows the gate's single load
through buffers and inverters, and in run 10 all 360 port registers lie
inside the strip, on the placed and on the routed layout. ``tok_ready`` reaches three gates that feed 3, 38
and 11 pins, and ``hist_ready``, ``page_valid`` and ``page_last`` reach
such gates besides their registers. The check prints these gates and the
one register behind them (``u_ingress/load_done_q``), which it does not
count. ``make check-final-strip-bad`` moves a register that its port
reaches through a gate and a hold buffer (``u_histout/hist_done``) 40 rows
north, and the check must fail on it.

Power grid
==========

Rails on M1 and M2 follow the row edges, and a mesh of straps on M8 and
M9 covers the whole die. Each rail rises to every M9 strap of its net
through a stack of vias from M2 to M9, six cuts wide, and the M8 straps
meet the M9 straps of their net at every crossing. Each memory has M5 and
M6 straps across its M4 supply pins, and its M6 straps are stacked up to
the M9 straps. The block's supply pins are its M9 straps. Signals use M2
to M7.

.. list-table::
   :header-rows: 1

   * - layer
     - runs
     - width (um)
     - pitch (um)
     - first strap, above or right of the core edge (um)
   * - M1, M2 rails
     - along the rows
     - 0.018
     - 0.27 (one row)
     - VSS at 0, VDD at 0.27
   * - M8
     - horizontal
     - 0.15
     - 10.8 (40 rows)
     - VSS at 2.835, VDD 5.4 higher
   * - M9
     - vertical
     - 0.8
     - 8.0
     - VSS at 2.0, VDD 4.0 to the east
   * - M5, M6 (memories)
     - vertical, horizontal
     - 0.12, 0.288
     - 2.0, 4.32
     - a quarter pitch into the memory

The settings are ``block(strap,*)`` and ``block(rail_width)`` in
``flow/psel/setup.tcl``, and ``flow/common/pdn.tcl`` places the straps.

M8 straps
---------

M8 runs parallel to the rails, and the mesh lies above every rail, so the
M8 straps decide whether the rails can reach M9 at all. A rail has no
other way up than its stacks, and each stack lands on M8 with a pad of
0.624 x 0.04 um centred on the rail. A strap over a rail of the other net
would block that rail's stacks along the whole row. A strap over a rail of
its own net is refused by the grid builder, which then reports the rail as
an unconnected channel (PDN-0178) and stops. Every M8 strap therefore lies
midway between two rails, with a landing pad of each net 0.135 um from
its centre. With the M8 spacing of 0.04 um (technology LEF, and rule
M8.S.1 of the deck), the widest strap is

   w = 0.27 - 0.04 - 2 x 0.04 = 0.15 um.

The wide-metal spacing of 0.5 um applies only to M8 of 0.5 um and wider,
so it does not bind here. The deck's rules M8.S.6 to M8.S.8 measure
spacing by edge length and ask up to 1 um beside any long M8 wire. They
mark the straps, and sign-off counts them among the rules that stock
blocks break and does not judge them. For example, the first VSS strap of run 06 runs
from y = 4.920 to 5.070 um, between the pad of the VSS rail at 4.860
(which ends at 4.880) and that of the VDD rail at 5.130 (which starts at
5.110).

The VDD straps lie half a pitch above the VSS straps, so half the pitch
must be a whole number of rows for both nets to fall between rails. The
pitch of 10.8 um is 40 rows. The script takes a quarter pitch (10 rows)
from the core's lower edge and adds half a row, which puts the first VSS
strap at 2.835 um. It works from the row height, so the straps land
between rails in any outline whose rows start at the core edge.

Rails and mesh are built as one grid. Up to run 04 the M8 straps were
added in a later pass, in which the stacks already in place blocked their
vias to M9, and the grid builder dropped them. Run 03's grid kept 8.6 um
of M8 on VDD and 41.9 um on VSS, against 2,860.7 um planned for each net.

Vias and memories
-----------------

Every via above M6 gets a cut pitch of at least 0.114 um, and the rail stacks are
held to six columns so that their M7 pads stay under the 0.64 um width
limit of M7. Each M8 crossing of its own M9 strap holds one row of seven
V8 cuts, 660 crossings in all.

The memories' straps are added in a second pass, on the finished mesh. A
memory stack that would pass an M8 strap closer than the spacing rule is
left out, rather than the strap being cut. In run 06 that left 568 of
639 stacks, and every memory keeps at least five for each net (the fewest
at ``u_seg_hist``).

Checks and drop
---------------

The grid builder does not hold the M8 straps apart from the landings
within one grid: a trial with 0.17 um straps built them whole, 0.03 um
from the landings. The grid step therefore fails a strap layer along the
rows that is wider than a row less a minimum-width landing and twice the
layer's spacing, as read from the technology LEF (0.15 um for M8).

It also measures the straps of each net on M8 and M9 and fails if
a net keeps less than 90% of its planned length, which is the number of
straps that fit the core at the set pitch, times the die's width (M8) or
height (M9). It writes ``reports/straps.txt``. The memories' M5 and M6
straps are not measured this way, because the grid builder trims them to
their last via. Their reach is checked by ``check_power_grid`` in the
same step and by sign-off's macros check.

.. list-table::
   :header-rows: 1

   * - layer
     - planned, each net (um)
     - built in run 06, VSS and VDD (um)
   * - M8
     - 2,694.4 (11 straps)
     - 2,694.4 and 2,694.4
   * - M9
     - 3,734.1 (30 straps)
     - 3,734.1 and 3,734.1

Sign-off's ir check on run 06 read a drop of 1.68% on VDD and 1.65% on
VSS, within the 2% that each rail may lose. The worst point on both nets
is ``u_seg_hist``. The previous grid on the same netlist and floorplan
read 1.44% and 1.24%. Sign-off feeds each net over its M9 straps along
their whole length, so in its analysis the M8 straps carry almost no
current, and the drop comes from the stacks and rails below M9. The rise
sits at the memories that lost stacks to the M8 straps: ``u_seg_hist``
went from 6 to 5 stacks on VDD and from 7 to 5 on VSS.

psel_b0: the narrower tile
==========================

psel_b0 is the second die's base in a tile at most 215.0 um wide and
exactly 124.47 um high (the plan, section Derivative psel_b0). Its core
keeps psel_a0's 120.15 um height and rows and is 3,901 sites wide
(210.654 um): die 214.974 by 124.47 um, 26,757.8 um2 against the limit
of 26,762. Its own outline targets are 60% utilization and a core aspect
of 1.75:1 (``flow/psel_b0/setup.tcl``), which the floorplan check holds
with psel's bands.

Channel depths
--------------

The depths were read again from psel_a0's routed layout (run 19's DEF,
rebuilt in run 22; ``runs/excerpts/22_channels.txt``) with the three
needs of section Channels:

.. list-table::
   :header-rows: 1

   * - channel
     - cells (um)
     - pin access (um)
     - mouth (um)
     - depth taken (um)
   * - search
     - 20.4
     - 10.8
     - 20.4 (784 wires); 21.6 on run 04's 823
     - 22.0
   * - head
     - 4.9
     - 3.1
     - -1.0
     - 4.5 in the first plan, 0 in the layout (below)
   * - parse
     - 17.3
     - 8.7
     - 2.6
     - 13.0
   * - trace
     - 7.5
     - 4.4
     - -1.7
     - 6.0

The mouth comes first: run 04's 823 wires at no more than half of the
tracks need 22.0 um. The cells term reads the room that psel_a0's
channels, spread to about twice their depth, gave the placer; it is not
a need of a narrower channel, whose logic sits beside and below it, so
parse and trace keep 13.0 and 6.0 um (their pin access is below both).

Width budget
------------

Six columns, their halos and the ring band take 163.38 um, which leaves
47.27 um for the channels. With the plan's depths (22.0, 4.5, 13.0 and
6.0 um) that is 1.77 um to spare before the strap moves. The moves cost
width: every halo edge with rows beside it must stand 0.3 um clear of
the M9 straps (section Channels), which are 0.8 um wide every 4.0 um
with both nets. An edge therefore lies in a clear span of 2.6 um in every
4.0 um, a back-to-back group in a narrower one, and every channel loses
the difference between the clear spans of its two faces.

``block(strap_moves) joint`` makes the floorplan script choose all group
moves together: each group moves by up to 2 um on the 48 nm pitch (the
east column west only, the first never into the ring band), and the
choice keeps the smallest slack of any channel against its depth as
large as it can. The script stops with the channel and its figure when
no choice holds every channel at its depth.

Three floorplans were tried, at the floorplan and grid steps:

1. The plan's six columns with their four channels and moves alone. No
   choice holds the channels: the best leaves the parse channel 12.40 um
   deep against 13.00 (``u_head`` and ``u_cand0`` +0.672 um, ``u_cand1``
   -0.432 um), the figure of the review's B1. This is the bad input of
   ``make floorplan-moves-bad``.
2. The same with ``block(row_trim)``: a row that would end under a strap
   is cut back, whole sites away from the macro, until its end is clear,
   so that an edge need not move. The choice held every channel (search
   22.14, head 4.66, parse 13.80, trace 6.67 um), but the grid step
   stopped (``Unable to repair all channels``): the head channel's rows,
   106.81 to 111.46 um, lay under a VSS strap and no VDD strap, so their
   VDD rails had no way to the mesh. A channel's rows must lie under a
   strap of each net, which a 4.5 um channel can do only by luck of its
   place. The script now keeps every channel's rows under two straps.
3. ``u_head`` faces the back of the odd window column across the two
   halos alone (a head channel of no depth, ``block(channels)`` head 0),
   and its column joins that group, with the rows cut back as in 2. This
   is the layout. The head's logic (141 um2 in psel_a0's channel) sits in
   the rows below ``u_head``. The 4 um between the two macros holds the
   head's mouth: psel_a0's 96 wires need 3.0 um of tracks by the mouth
   rule, and 90% of its M4 stubs end within 3.05 um of the face.

In the layout (run 23, ``2_floorplan/reports/floorplan.txt``) the moves
are ``u_win0_odd`` group (the odd window column, ``u_head`` and
``u_cand0``) -1.248 um and ``u_cand1`` -1.152 um, the others 0, and the
channels clear of the halos and of the cut rows are search 24.05, parse
15.09 and trace 8.07 um against 22.0, 13.0 and 6.0 um. 207 row pieces
lost 414 sites (22.4 um of row) to the straps.

On the routed layout
--------------------

``scripts/channel_usage.tcl`` on psel_b0's final DEF (run 23,
``runs/excerpts/23_channels.txt``) against psel_a0's (run 22):

.. list-table::
   :header-rows: 1

   * - channel
     - psel_a0 clear, density
     - psel_b0 clear, density
     - mouth, psel_a0 and psel_b0
     - M4 stubs, 90% within
   * - search
     - 30.09 um, 44.0%
     - 24.09 um, 51.1%
     - 784 wires on 36% of the tracks; 741 on 41%
     - 5.41 and 4.72 um
   * - head
     - 10.13 um, 31.7%
     - 0 (the halos alone)
     - 96 wires on 11%; 57 on 22% of the 4 um gap
     - 3.05 and 0.61 um
   * - parse
     - 24.40 um, 46.2%
     - 15.09 um, 45.4%
     - 211 wires; 190 on 16%
     - 4.36 and 7.52 um
   * - trace
     - 11.58 um, 41.8%
     - 8.08 um, 57.4%
     - 74 wires; 104 on 13%
     - 4.37 and 2.93 um

Global route (run 23) ended with no overflow; its tightest area, 116% of
what detailed routing can fill, is at (41.0, 34.2) um over the lower
even window macro, where the search mouth's wires climb over the
macro, with 1.7% of the die above 100% (psel_a0 0.0%). The congestion
map at global route (``make congestion-picture``, the open router's map
of the same placement) is ``doc/images/psel_b0_congestion.png``; the
routed layout with the spare cells marked is
``doc/images/psel_b0_routed.png``.

Supply grid
-----------

The same library step: M8 keeps 11 straps a net at 10.8 um, and M9
falls from 30 a net to 27 VSS and 26 VDD (``4_pdn/reports/straps.txt``,
run 23), all built in full.
