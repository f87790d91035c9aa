=====================
psel design plan
=====================

psel is one Deflate optimal-parse engine of the storage compression chip.
It takes a 4 KiB host page on a 128-bit stream, finds two match candidates
for every byte position, chooses the cheapest parse of each 512-position
segment in two passes, and sends 32-bit tokens and the page's symbol
histogram to the entropy coder. The chip carries sixteen engines on one
register ring. The block is built on ASAP7 with its core clock at 800 MHz
and is hardened flat as one level, so flat timing across a hierarchy does
not arise inside it.

This document is the specification of the function, the units, the
memories, the schedule and the floorplan. The ports, the streams, the
register ring and the behaviour at reset are specified in
``doc/interface.rst``. The reference model in ``model/`` computes exactly
what is written here.

Function
========

A page is 4,096 bytes, numbered 0 to 4095 in the order they arrive. It is
split into eight segments of 512 positions. Segment ``s`` covers positions
``512*s`` to ``512*s + 511``, and its end ``E = 512*s + 512``.

Search
------

Every position ``p`` of the page is visited once, in ascending order. For
each we form a 9-bit hash of the bytes ``p`` to ``p+3`` (a byte beyond 4095
reads as 0). With ``rol9(v, k)`` the rotation left by ``k`` of a byte
zero-extended to 9 bits:

.. code-block:: text

   h = b[p] ^ rol9(b[p+1], 3) ^ rol9(b[p+2], 6) ^ rol9(b[p+3], 1)

The head table holds, for each of the 512 buckets, the two latest
positions that hashed there (the newest and the older). Every entry of
the table is invalid at the start of a page. For position ``p`` we read
bucket ``h``, take its newest entry as candidate 0 and its older entry as
candidate 1, and then write the bucket back with ``p`` as the newest and
the old newest entry as the older. Position ``p+1`` sees the bucket as
``p`` left it. This is the hash-head search of "A High-Performance
FPGA-Based Implementation of the LZSS Compression Algorithm", section IV,
with two entries a bucket and no hash chain.

The match length of a valid candidate ``c`` at position ``p`` is the
number of leading bytes for which ``b[c+i] == b[p+i]``, for ``i`` from 0,
counted up to ``min(MAX_MATCH, E - p)``. A length below 3 counts as no
match. A candidate record is ``(len, dist, dcode)`` with ``dist = p - c``
and ``dcode`` the Deflate distance code of ``dist``; with no match all
three are 0. So a match never runs past the end of its segment, and each
segment's parse is closed.

``MAX_MATCH`` is the one sizing parameter of the RTL, 16 to 32, and is 32
in this design.

Prices
------

Prices are Deflate bit counts from a set of code lengths: ``ll_len[0..287]``
for the literal/length alphabet and ``d_len[0..31]`` for distances, 4 bits
each.

.. code-block:: text

   literal price     = ll_len[byte]
   length price (l)  = ll_len[lsym(l)] + lextra(l)
   distance price    = d_len[dcode] + dextra(dcode)

``lsym`` and ``lextra`` are Deflate's length symbols and extra bits
(3 to 10: symbols 257 to 264, no extra bits; 11 and 12: 265, one; 13 and
14: 266; 15 and 16: 267; 17 and 18: 268; 19 to 22: 269, two; 23 to 26:
270; 27 to 30: 271; 31 to 34: 272). ``dextra(c)`` is 0 for codes 0 to 3
and ``c/2 - 1`` above.

At a page's start the lengths are Deflate's fixed code: ``ll_len`` is 8
for 0 to 143, 9 for 144 to 255, 7 for 256 to 279 and 8 for 280 to 287,
and every ``d_len`` is 5.

Cost pass
---------

The cost pass runs backwards over one segment, one position a cycle.
With ``i`` the position within the segment, ``cost[512] = 0`` and for
``i`` from 511 down to 0:

.. code-block:: text

   lit[i]   = literal price of b[i] + cost[i+1]
   arr(k,l) = length price (l) + distance price of candidate k + cost[i+l]
              for each candidate k (0, 1) with a match, and 3 <= l <= len_k
   best[i]  = the least arr(k,l); on a tie the lower k, then the lower l
   cost[i]  = lit[i] if lit[i] <= best[i] (or there is no match), else best[i]

The choice of position ``i`` is one byte: 0 for a literal, and
``0x80 | k << 6 | l`` for candidate ``k`` with length ``l``. Costs are
14-bit unsigned and never overflow (512 positions at most 16 bits each).

The literal term is the one-cycle recurrence of the design: ``cost[i]``
needs ``cost[i+1]`` of the cycle before. The match arrivals need
``cost[i+3]`` at the latest, so they are computed two cycles ahead, and
only the literal add, the compare with the registered best arrival and
the select sit in the loop.

Trace
-----

The trace walks forward from the segment's first position: at ``i`` it
reads the choice, emits a literal token and moves to ``i+1``, or emits a
match token of length ``l`` with candidate ``k``'s distance and moves to
``i+l``. It ends at ``i = 512``. A literal counts its byte's symbol, and
a match counts its length symbol ``lsym(l)`` and its distance code.

The histograms use one index space: 0 to 287 for the literal/length
symbols and ``288 + dcode`` for the distance codes, 320 in all.

Two passes
----------

Each segment is parsed twice.

- Pass A prices with the current lengths (the fixed code in segment 0,
  else the lengths that pass B of the previous segment used, or the fixed
  code again when ``CONTROL.FIXED_PASS_A`` was 1 at the end of cost pass B
  of the previous segment; psel interface, "Registers"). Its trace
  counts into the segment histogram and counts the tokens ``T`` and the
  matches ``D`` of the segment. It emits no tokens.
- The length estimate then replaces the lengths from pass A's counts,
  and clears the segment histogram.
- Pass B prices with the new lengths. Its trace emits the segment's
  tokens and counts into the page histogram.

With ``fl(x)`` the floor of log2 of ``x`` (``x >= 1``), the estimate is:

.. code-block:: text

   ll_len[s] = min(15, fl(T) + 2)                        if count[s] == 0
             = max(1, min(15, fl(T) - fl(count[s]) + 1))  otherwise
   d_len[c]  = 5                                          for every c, if D == 0
             = the same rule with fl(D) and count[288+c]   otherwise

A segment always has 16 tokens or more, so ``T >= 16``.

Page histogram and tokens
-------------------------

The page histogram is the sum of the eight pass B traces. The end-of-block
symbol 256 is never counted by the trace and is reported as 1, since a
page is coded as one block. Tokens and the histogram's beat layout are
given in ``doc/interface.rst``.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``psel_ingress``
     - page stream, beat count and framing check, two beats to a 256-bit
       line, line writes into both window copies
   * - ``psel_search``
     - hash, head table read then update, two candidate reads, byte
       rotators and compare trees, lengths clipped to ``MAX_MATCH`` and
       the segment end, candidate records into ``u_cand0`` or ``u_cand1``,
       and the head table's clear
   * - ``psel_cost``
     - backward pass, arrival adders and minimum tree over the recent
       costs held in flops, the literal recurrence, choices into
       ``u_choice``
   * - ``psel_trace``
     - forward pass with a choice prefetch buffer, counts into
       ``u_seg_hist`` (pass A) or ``u_page_hist`` (pass B), tokens
       (pass B)
   * - ``psel_lengths``
     - code-length tables in flops, fixed code at page start, estimate
       from ``u_seg_hist``, which it reads and clears
   * - ``psel_tokout``, ``psel_histout``
     - output stream registers, histogram read-out and clear
   * - ``psel_seq``
     - page and segment sequencing, buffer ownership
   * - ``psel_ring``, ``psel_regs``
     - ring node on ``ring_clk``, register map on ``clk``, request and
       acknowledge toggles between them
   * - wrappers
     - ``psel_ram_64x256``, ``psel_ram_256x64``, ``psel_ram_256x128``,
       ``psel_ram_128x64``, ``psel_rf_64x64``, ``psel_rf_128x64``,
       ``psel_icg``, ``psel_sync``, ``psel_reset_sync``

Memories
========

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - word layout
   * - ``u_win0_even``, ``u_win0_odd``, ``u_win1_even``, ``u_win1_odd``
     - fakeram7_64x256
     - line ``j`` (bytes ``32*j`` to ``32*j+31``) at address ``j/2`` of
       the even or odd macro, byte ``n`` of the line in bits
       ``8n+7:8n``; copies 0 and 1 hold the same page
   * - ``u_head``
     - fakeram_256x64
     - bucket ``b`` in word ``b/2``, bits 31:0 for even ``b``; in a
       bucket the newest entry in bits 15:0 and the older in 31:16; an
       entry is ``{valid, 3'b0, position[11:0]}``
   * - ``u_cand0``, ``u_cand1``
     - fakeram_256x128
     - segment position ``i`` in word ``i/2``, bits 63:0 for even ``i``;
       a record is ``{10'b0, dcode1[4:0], dcode0[4:0], dist1[11:0],
       len1[5:0], dist0[11:0], len0[5:0], byte[7:0]}``
   * - ``u_choice``
     - fakeram7_128x64
     - segment ``s`` in half ``s % 2`` (address bit 6), position ``i`` in
       word ``i/8`` of the half, byte ``i % 8``
   * - ``u_seg_hist``
     - fakeregfile_64x64
     - index ``x`` in word ``x/5``, 12-bit count in bits
       ``12*(x%5)+11 : 12*(x%5)``
   * - ``u_page_hist``
     - fakeregfile_128x64
     - index ``x`` in word ``x/4``, 16-bit count in bits
       ``16*(x%4)+15 : 16*(x%4)``; words 0 to 79

A candidate starting at byte ``c`` spans lines ``c/32`` and ``c/32+1``,
which lie in the two macros of one copy, so each copy returns one 64-byte
span a cycle and the two copies give the 1,024 bits that two comparisons
need.

The register files have a read and a write port on one clock. A read of
the word being written in the same cycle returns the old word, so the
trace forwards its own last write when two counts in a row fall in one
word (for example length 4 and distance 100 fall in words 51 and 60 of
``u_seg_hist``, but two literals ``a`` in a row both fall in word 19).

Every macro sits behind a wrapper in ``rtl/`` with a model in ``models/``
that the testbench and gate simulation use. The fakeram Liberty views are
typical-only, so every timing or power figure that rests on them is an
estimate.

Memory ownership
----------------

.. list-table::
   :header-rows: 1

   * - memory
     - writers
     - readers
     - rule
   * - window copies
     - ingress
     - search
     - the page is loaded before its search starts, and the next page
       loads only after the histogram of this one has left
   * - ``u_head``
     - search
     - search
     - cleared while the page loads; read and written in alternate cycles
   * - ``u_cand`` of segment ``s``
     - search of ``s``
     - cost passes and traces of ``s``
     - buffer ``s % 2``; the search of ``s+2`` starts once trace B of
       ``s`` is done
   * - ``u_choice`` half ``s % 2``
     - cost passes of ``s``
     - traces of ``s``
     - cost pass A of ``s+1`` runs beside trace B of ``s``; the cost
       write has priority and the trace's read waits a cycle
   * - ``u_seg_hist``
     - trace A, length estimate (clear)
     - trace A, length estimate
     - never at once; cleared while the page loads
   * - ``u_page_hist``
     - trace B, histogram read-out (clear)
     - trace B, read-out
     - never at once; cleared while the page loads

Schedule
========

The engine takes one page at a time. While the page loads, the head table
and both histograms are cleared, and the code lengths are set to the fixed
code. Then the search of segment 0 runs, and the parse loop follows.

For each segment ``s``: cost pass A, trace A, length estimate, cost pass B,
trace B. Trace B of ``s`` runs beside cost pass A of ``s+1``. The search
of ``s+1`` runs beside the parse of ``s`` and must end before cost pass A
of ``s+1``. After trace B of segment 7 the page histogram is read out.

Worst-case page (all literals), in ``clk`` cycles:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - load 256 beats, clears alongside
     - 256
   * - search of segment 0 (two cycles a position)
     - 1,024
   * - 8 segments of cost A 512, trace A 512, estimate about 70, cost B
       512, pipeline about 30
     - 13,088
   * - trace B of the last segment
     - 512
   * - histogram read-out
     - 80
   * - total
     - about 14,960

The limit is 17,500 cycles a page (the specification's goal
``bench_page_cycles``), which is about 187 MB/s at 800 MHz.

A segment with ``L`` literals and ``M`` matches has ``L + 3M <= 512``
positions. The trace takes one cycle for a literal and two for a match
(one for each count, since the two counts lie in different histogram
words), so at most ``L + 2M <= 512`` cycles, plus a cycle for each cost
write that it waits for and any wait for choice words after long matches.
Its prefetch buffer holds five choice words (40 positions), enough for a
jump of 32 from any position of the first word.

Size
====

The plan assumed about 50,000 placed cells. The first synthesis of the
full RTL with ``MAX_MATCH`` at 32, the largest value the architects
accept, gave 26,150 cells and 3,756 um2, and placement gave about 29,900
cells besides 3,080 taps (``runs/01_trial_place.rst``). ``MAX_MATCH``
stays at 32, and the planned size is corrected to about 30,000 placed
cells before the clock tree and hold buffers. The cost pass is smaller
than estimated because it picks the cheaper candidate for each length
before the add, so it needs 30 arrival adders rather than 60, and lengths
that share a length symbol share one price register.

Sizes and margins
=================

The core clock ``clk`` runs at 800 MHz and the ring clock ``ring_clk`` at
200 MHz, asynchronous to it. Setup is closed at SS (0.63 V, 100 C) and hold
at SS and FF. The floorplan itself (macro columns, pins, supply grid) is
described in ``doc/floorplan.rst``. Here we derive the main sizes and
margins that the flow settings and the constraints carry, and give the
figures of a release run that confirm each. The outline, the stage
margins and the layer RC give run 10's figures (release 1.1, ``make
signoff`` from an empty build on commit b79005b with flow library 1.1),
beside run 09's where they changed. The other sections give run 09's
(release 1.0, commit 6a566c6), whose channels, port strip, grid and clock
settings run 10 kept. Run 11 (release 1.2, commit b9152d4, flow library
1.2) built the same layout up to the clock tree as run 10, so the outline
stands. Its stage margins and layer RC are given beside run 10's. Run 12
(release 1.3, commit 89431c1, flow library 1.3) rebuilt run 11's layout
byte for byte, so run 11's figures are also run 12's. A run's
figures come from the
flow's reports under ``build/psel/*/reports/`` and ``build/psel/tech/asap7/``,
from its sign-off run (``build/signoff/psel/report.json``) and from the
project's checks that ``make signoff`` ran after it. Run 08, on commit
e8b23a8, built the same layout but for one port buffer that the ECO stage
adds in run 09, and failed only the sign-off's port-buffer item
(``runs/08_release_candidate.rst``). Run 07
(``runs/07_integration_trial.rst``) is named where it explains a change.

Outline
-------

The outline is sized for the routed layout at 53% utilization (standard
cells, taps and macros over the core) and an aspect of 2:1. We start from
the synthesized cells, add the scan flops' extra area, and grow the sum by
9.1%. That growth is what placement, the clock tree and repair added in run
03, from 4,206.5 um2 after the scan swap to 4,589.0 um2 routed, taps left
out. The taps are counted row by row as the tap step will place them. The
figures are run 10's (flow library 1.1), whose synthesis came in 3.5 um2
above run 09's, because the estimates of the new layer RC reach synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - run 10
     - run 09
   * - standard cells after synthesis
     - 3,757.4 um2
     - 3,753.9 um2
   * - scan swap
     - +450.7 um2
     - +450.7 um2
   * - growth to the routed layout, 9.1%
     - +382.9 um2
     - +382.6 um2
   * - taps, 4,879 counted (4,890 placed)
     - 142.3 um2
     - 142.3 um2
   * - macros
     - 10,611.7 um2
     - 10,611.7 um2
   * - expected at the routed layout, *A*
     - 15,345.0 um2
     - 15,341.2 um2
   * - core at 53% and 2:1
     - 240.64 x 120.32 um
     - 240.61 x 120.30 um
   * - core snapped down to sites and rows
     - 4,456 x 445, 240.624 x 120.150 um
     - 4,455 x 445, 240.570 x 120.150 um
   * - die, 2.16 um (8 rows) on each side
     - 244.944 x 124.470 um (30,488.2 um2)
     - 244.890 x 124.470 um (30,481.5 um2)

The die margin of 2.16 um is the one that the die area goal of the locked
limits assumes (``signoff/psel.limits.toml``), and the goal is at most
30,500 um2. The core's width is the square root of 2\ *A* / 0.53, snapped
down to a whole site, and its height half that, snapped down to a whole
row. With 445 rows the die stays within the goal up to 4,457 sites
(240.678 um, a die of 30,494.9 um2), so the goal holds as long as the width
before snapping stays under 4,458 sites (240.732 um), that is for *A* below
0.53 x 240.732\ :sup:`2` / 2 = 15,357.3 um2. Run 10 meets the goal by
11.8 um2 of die, and *A* may grow by 12.3 um2 more, which is 11.3 um2 of
synthesized cells with their scan twins (0.27%).

Since flow library 1.1 the floorplan gives up sites of width when the
snapped die would exceed the goal (``block(die_goal)`` in
``flow/psel/setup.tcl``), so a larger synthesis no longer breaks the goal
but raises the utilization. The floorplan check holds the routed layout
to 53.5% at most, which the widest cores that keep the goal (4,457 sites
by 445 rows, or 4,447 by 446 rows from *A* = 15,371.0 um2) reach at *A* =
15,470.8 um2. The cells may therefore grow by about 115 um2 (2.7%) over
run 10's before a requirement breaks, and then it is the utilization, in
the floorplan check, not the die goal. On run 10's netlist with the goal
set to 30,400 um2 in a scratch copy of the settings, the floorplan gave up
14 sites and reported a die of 30,394.1 um2 and 53.2% expected.

Run 07 had one site more than run 09. Its synthesis gave the same cell area as
run 09, but with its columns as they stood before the last strap rule the
floorplan counted 5,039 taps (146.9 um2), which raised the expected area
by 4.6 um2. Run 04 synthesized 1.9 um2 more cell area than runs 07 and 08
on the same RTL, and the cause was not traced.

The macro columns with their channels and the window column with the
port strip need less width and height than this (sections Channels and
Port strip), so the area sets the outline and not the macros. Utilization
in run 10 read 52.88% after the clock tree and 52.98% routed (15,317.5
um2), against the 53.1% expected (run 09: 52.94% and 53.02%). The routed
cells came to 4,563.1 um2 with taps left out, a growth of 8.4% over the
4,208.1 um2 after the scan swap. Run 11's global route repaired against
the block's own layer C and added 55 more hold buffers, and its routed
layout read 53.02% (15,327.4 um2). The floorplan check holds a routed layout to 53%
within 0.5 points and a placed one to 51.5 to 53.5%.

Channels
--------

Each pin face looks into a channel, clear of the halos. Its depth is the
largest of three needs measured on the routed layout of run 03 with
``scripts/channel_usage.tcl``: room for the cells that run 03 placed there
at the placement density of 0.65, access for the M4 stubs of every face,
and the channel mouth at no more than half of its vertical tracks
(``doc/floorplan.rst``, section Channels). The columns with these depths
need 201.9 um, and the outline is 240.570 um wide, so the floorplan script
spreads the difference over the channels in proportion to their depth (a
factor of 2.00 in run 09). It then moves groups of columns by up to 2 um so
that no halo edge beside rows comes within 0.3 um of an M9 strap. In run
08 the head and ``u_cand0`` moved 1.104 um east, ``u_cand1`` 0.528 um west
and the east column 0.912 um west.

.. list-table::
   :header-rows: 1

   * - channel
     - need from run 03 (um)
     - spread, run 09 (um)
     - as placed, run 09 (um)
   * - search
     - 15.0
     - 30.1
     - 30.05
   * - head
     - 4.5
     - 9.0
     - 10.13
   * - parse
     - 13.0
     - 26.1
     - 24.45
   * - trace
     - 6.0
     - 12.0
     - 11.63

The placed depths are read from the macro positions in run 09's routed DEF
and match those of run 04 (``runs/04_floorplan_east.rst``). Run 07, whose
columns had not yet taken their final moves, placed the head channel at
8.7 um and the parse channel at 25.8 um. On run 04's routed layout the
channels held their cells at 30 to 45% of their clear area, the search
channel's mouth used 37% of its tracks, and 90% of the M4 stubs ended
within 5.3 um of their face. The channel measurement was not repeated on
run 09.

Port strip
----------

The port strip along the south edge is 37 rows deep. Its depth comes
from the height budget of the window column, which also sets the least
core height. The figures are from run 09's
``2_floorplan/reports/floorplan.txt`` and routed DEF.

.. list-table::
   :header-rows: 1

   * - item
     - height (um)
   * - two window macros of 46.8 um with their halos
     - 97.6
   * - ingress band
     - 10.0
   * - port strip, 37 rows
     - 9.990
   * - total, against a core of 120.150
     - 117.59

The lower window macros (``u_win1_even`` and ``u_win1_odd``) stand 22.51
um above the core's south edge, so their halo leaves 10.52 um between the
strip and the window column for the ingress rows.

The strip's group (``port_strip``) held 719 cells at the floorplan: the
registers of the three streams and the gates between them and their pins.
Routed, the strip of run 09 held 1,719 cells, which cover 230.6 um2 or
9.6% of its area. Run 07's held 1,543 cells at 9.1% and run 03's 1,733
at 9.2%. These counts were made with a short script on the routed DEFs,
which is not kept in the repository, and ``doc/design_review.rst`` (row
R9) breaks run 09's down by kind. The cells fill little of the strip, so
its depth is set by the budget above and not by its cells.

Supply grid
-----------

Rails on M1 and M2 follow the rows, and straps on M8 and M9 cover the die.
Their widths and pitches are set as follows.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - reason
   * - M9, vertical
     - 0.8
     - 8.0
     - VDD stands 4.0 um east of VSS, and the pitch is below the 8.36 um
       width of the narrowest memory (the register files), so a strap of
       each net crosses every memory
   * - M8, horizontal
     - 0.15
     - 10.8
     - Each strap lies midway between two rails, so its width is a row
       (0.27) less a rail landing (0.04) and twice the M8 spacing (0.04).
       The pitch is 40 rows, and half of it is a whole number of rows, so
       the straps of both nets fall between rails

Run 09 built every planned strap (``4_pdn/reports/straps.txt``): 11 M8
straps of each net with 2,693.8 um, and 30 M9 straps of each net with
3,734.1 um. The drop limit is 2% per rail with 2 mW taken for each macro,
measured from the block's M9 pins. The sign-off ir check of run 09 read
1.82% on VDD (12.8 mV) and 1.56% on VSS, both worst at ``u_seg_hist``,
which lost via stacks to the M8 straps (``runs/06_supply_mesh.rst``).
That leaves 0.18 points of the limit on VDD, and the memories' power rests
on their stated 2 mW, so the drop is an estimate.

Clock uncertainty
-----------------

The specification gives 40 ps of setup uncertainty and 8 ps of hold
uncertainty on every clock. The locked limits hold them for ``clk``,
``ring_clk`` and both clocks in ``scan_shift`` (``uncertainty_ns = [0.008,
0.040]``), and both SDCs set them. Sign-off times propagated clocks with
extracted parasitics and 5% derates, so the skew, the clock tree's latency
and on-chip variation are counted apart from the uncertainty (in run 09,
198.7 ps of ``clk`` latency at SS and 21.4 ps of skew). The specification
does not break the two figures down. We read them as the
clock source's jitter and what the timing models leave out. The 40 ps is
3.2% of the ``clk`` period.

psel's layout steps repair hold with a margin of 20 ps of their own
(``block(hold_margin)`` in ``flow/psel/clock.tcl``) on top of the 8 ps,
above the library's 12 ps at the clock tree and 9 ps at global route
(section Stage margins), because
detailed routing took 6 to 7 ps of hold at FF from the global route's
estimate in runs 09 and 10, and a block timed inside its top loses another
4 to 6 ps (``flow/README.rst``, section Clock tree and hold). On the extracted routes
the ECO stage keeps only the 4 to 6 ps and repairs hold below 6 ps
(``flow/psel/eco.tcl``). In run 09 the routed layout held 14.3 ps of hold
at FF by the flow's own timing, so the ECO stage repaired no hold and only
added the buffer of ``hist_valid`` (``12_eco/reports/eco.txt``). Sign-off
read 13.7 ps there. In run 10 the routed layout held 13.9 ps and every
port already had its buffer, so the ECO stage changed nothing, and
sign-off read 12.9 ps.

Stage margins
-------------

Placement, the clock tree step and global routing each repair setup
against their own parasitic estimate with a margin on top. The technology
set-up derives the margins from the kit's Liberty on a model path of ten
reference gates (``INVx1`` in RVT, each driving four copies of itself and
as much wire again). With *w* the delay that the wire adds to one gate,
*b* the delay of the middle clock buffer (``BUFx8`` in RVT) driving four of
itself, a layer RC error *e* of 5% and a detour *d* of 15%, the setup
margins are *e* · 10 *w* at global route, (*e* + *d*) · 10 *w* at the
clock tree step, and that plus *b* at placement. The set-up read *w* =
29.26 ps and *b* = 39.31 ps at SS.

Hold uses four gates and four clock stages at FF (*w* = 13.80 ps, 2.71 ps
of clock wire delay), of which the lowest on each side is a clock leaf of
64 registers, the most that the tree builder puts under one buffer when
the clock step sets no cluster size. Every wire of the path takes the
error *e*, and one data stage and one clock stage take on top the error of
a wire alone on its layer, which has 35.4% less C than the M2 and M3
values and 25.2% less than M4 and M5. The leaves' RC delay (0.53 ps each)
counts in full (``flow/README.rst``, section Layer RC and stage margins).
That gives 10 ps at global route and 12 ps at the clock tree step, where
flow library 1.0 gave 4 and 5 ps. Since flow library 1.2 the global route
takes the layer C at the block's own routed density (section Layer RC),
and the set-up derives its margins again from those values. On psel the
lone-net errors then fall to 27.9% and 24.6%, and the global route's hold
margin to 9 ps. The clock tree step keeps 12 ps, because it runs before
the global route.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - setup gap, run 09
     - setup gap, run 10
     - hold gap, run 09
     - hold gap, run 10
     - setup and hold gap, run 11
   * - placement
     - 98
     - 0
     - -2.3
     - -51.5
     - not timed
     - not timed
     - -52.5, not timed
   * - clock tree
     - 59
     - 12
     - -7.8
     - -45.8
     - +4.0
     - +6.6
     - -46.8, +6.1
   * - global route
     - 15
     - 10 (9 at psel's density since 1.2)
     - -17.0
     - -17.7
     - +6.3
     - +6.8
     - -12.2, +6.5

A gap is the stage's WNS less the routed, extracted WNS of the signing run
in ps, so a negative gap is a pessimistic stage. Run 10's come from ``make
margin-record`` against its sign-off run, which read +225.1 ps of setup at
SS and +12.9 ps of hold at FF. Every setup margin covers its gap, and the
library's hold margins cover the hold gaps of both runs and of the rc
build (8.7 and 9.7 ps). psel's own steps repair hold with 20 ps
(``flow/psel/clock.tcl``), because a block timed inside its top loses
another 4 to 6 ps, and ``make margin-record`` judges that margin and the
library's, both of which pass in runs 10 and 11 (``runs/margins.rst``).
The margins cover the gaps between worst slacks, but not every endpoint:
in run 11 one endpoint lost 9.6 ps from the global route to the signing
run, 0.6 ps more than the library's 9 ps, which stays open in
``signoff/pending``. psel's own 20 ps covers it.

Layer RC
--------

Each routing layer's R is the minimum-width entry of the kit's extraction
rules, and each via's is the platform's cut resistance plus half a wire
width of each of its two layers. Each layer's C is read from the same
rules for a minimum-width wire with a neighbour one free track away on
each side, in the surroundings that the extraction sees around that layer:
routed layers above and below for M3 to M6, the substrate below M2 (the
extraction reads no cell metal) with a follow-pin rail beside two of its
six tracks in a row, and nothing routed above M7. A layer that routes
without overflow holds about half of its tracks, which is why we take one
free track. Against the sign-off extraction (``make rc-correlation``,
``runs/correlation.rst``) the errors were as below. The limit is 5% on
every layer.

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - all nets
   * - C, run 09 (flow library 1.0)
     - -7.4%
     - +6.1%
     - -2.8%
     - +3.2%
     - +0.3%
     - -21.1%
     - -1.5%
   * - C, run 10 (flow library 1.1)
     - +9.4%
     - +6.4%
     - -2.8%
     - +3.5%
     - -1.0%
     - -24.9%
     - +0.2%
   * - C, run 11 (flow library 1.2)
     - -1.5%
     - -5.2%
     - -4.3%
     - +1.3%
     - +1.6%
     - -20.9%
     - -3.7%
   * - R, run 09
     - -5.5%
     - -2.6%
     - -1.2%
     - -0.6%
     - -0.5%
     - -0.8%
     - -2.3%
   * - R, run 10 and run 11
     - +1.1%
     - +0.6%
     - 0.0%
     - -0.1%
     - -0.1%
     - -0.2%
     - +0.4%

In run 10 every layer's R meets the limit, and C does on M4, M5 and M6
and over all routed signal nets. M2, M3 and M7 miss on C, as predicted
before the run was built, so ``make rc-correlation`` failed. The tests on
runs 09 and 10 put the misses down to the density of the block's own
routed signal wiring around each layer's wires, which differs from layer
to layer: M7's long nets run in bundles, with 0.131 fF/um of coupling
against 0.048 at one free track, while M2 and M3 have less routed metal
around them than a half-full layer.

Flow library 1.2 therefore reads, from the global route on, each layer's
C at the density that a trial global route of the block predicts: the
share of the tracks beside each wire that hold another, and the nearest
metal below and above, both weighted by the layer's own wire in each
GCell (``runs/correlation.rst``, section The block's routed density).
Placement and the clock tree keep the values above. In run 11 this brings
M2 within 1.5% and keeps M4 to M6 within 5%, while M3 (-5.2%) and M7
(-20.9%) still miss, as predicted before the run. The router packs wires
onto neighbouring tracks more often than the random tracks of the model,
and on M7 the split gives the layer the capacitance of the nets that climb
to it. The layers that miss stay open. Flow library 1.3 judged the
router's own forecast from the kit's extraction rules as a sixth attempt,
and did not take it, because it missed on M2, M4 and M7
(``runs/correlation.rst``, sixth attempt).

Speed grade psel_937
--------------------

The chip's next version pairs the engines with an LPDDR5X-7500
controller, whose own clock is 937.5 MHz, and pages still cross no clock
domain, so the engine's ``clk`` follows the controller's. psel_937 is the
same block, release 1.4.1's RTL with ``CONTROL``, built for that clock in
release 1.4.1's outline, pins and pin order, so that the chip's floorplan
takes either grade. Its limits are ``signoff/psel_937.limits.toml``, and
``make BLOCK=psel_937`` builds it from ``flow/psel_937``.

.. list-table::
   :header-rows: 1

   * - item
     - psel
     - psel_937
   * - ``clk`` in ``func``
     - 1.25 ns
     - 1.0666 ns, a little under 1/937.5 MHz
   * - ``ring_clk``, scan shift
     - 5 ns, 10 ns
     - the same
   * - uncertainty, derates, corners
     - 40 ps setup, 8 ps hold, 5%, SS/TT/FF
     - the same
   * - port budgets
     - 500, 500, 625 and 2,250 ps
     - the same, in absolute time
   * - budget of the idle scan ports in ``func``
     - 312.5 ps (a quarter of the period)
     - 266.65 ps
   * - bound of the ``clk``/``ring_clk`` crossings and of ``rst_n``
     - 1,250 ps
     - 1,066.6 ps
   * - macro power for the drop
     - 2 mW each
     - 2.35 mW each
   * - page time at the bound of 17,500 cycles
     - 21.9 us
     - 18.7 us

The grade's constraints are written from psel's by ``scripts/grade_sdc.py``,
which rewrites only the figures that follow the ``clk`` period (the clock,
the three bounds of one period and the two quarter-period budgets) and
stops on any other use of the period. The port budgets stay in absolute
time, because the page buffer's and the entropy coder's own delays do not
shrink with the period. At 1,066.6 ps the 625 ps budget of ``hist_ready``
leaves 441.6 ps for the block's side, less the 40 ps of uncertainty and
the clock's insertion, so the ports hold the grade's worst paths after the
clock tree (``runs/15_psel_937.rst``). The two-flop synchronizers of the
ring crossing still get a whole ``clk`` period, about 1 ns, to resolve.

Timing was planned from release 1.4's RTL built from scratch at 800 MHz,
which kept +169.0 ps at SS, so the grade was expected to start about
14 ps short. Synthesis for the faster clock closed that gap by itself: the
grade's netlist has 11.9 um2 more cells than psel's and its first
placement read +163.1 ps against 98 ps of stage margin. The cost pass's
minimum tree (22 to 24 stages of complex gates) and the ports hold the
worst paths, and the literal recurrence through ``cost_latest`` keeps
about 60 ps more than the tree. The flow library's fast flavour step runs
after each stage's setup repair, within the 28% share, and found no path
below its target. Run ahead of repair, so that swaps would come before
upsizing, it took 458 cells to SLVT at placement, the resizer's own
flavour swaps took most of them back, and global route read 98.1 ps
against 120.0, so it stays after repair (``runs/15_psel_937.rst``).

The drop scales with the clock: 1.83% x 937.5 / 800 = 2.14%, or 15.0 mV
against 14.0 mV, and the first build read exactly 2.14% at ``u_seg_hist``.
The M9 straps are the block's supply pins and stay as released. The
memories' M6 straps lie midway between the mesh's M8 lines, at 2.7 um, so
that no memory loses a stack to the top straps, and every memory keeps
all its stacks (``u_seg_hist`` 10 on VDD and 11 on VSS, against 5 and 5).
That brings the drop to 1.27% on VDD and 0.97% on VSS (run 15).

Power recovery psel_lp
----------------------

The chip carries sixteen engines, so every milliwatt of psel counts
sixteen times on the die. psel_lp is the next revision of psel at the
same 800 MHz, with release 1.4's function, ports, outline and pins, and
with the clocks of idle memories and idle register banks stopped. Its
limits are ``signoff/psel_lp.limits.toml`` (psel's, with a goal of at
most 46.0 mW on the workload), and ``make BLOCK=psel_lp`` builds it from
``flow/psel_lp``. The change is ``eco/lowpower/rtl.patch``, applied
after the ``CONTROL`` change's patches in a copy of its own
(``eco/lowpower/README.rst``), so psel and psel_937 build as released.

Where the power went in psel (run 14's layout, TT, the workload of ten
pages) is the starting point. The ten macros took 47.24 mW, of which
20.0 mW is the 2 mW that the limits add to each. Of the other 27.24 mW,
25.86 mW was internal power at the macros' clock pins: the kit's memory
views charge 1.345 pJ for each clock edge with no condition, 2.15 mW a
pin at 800 MHz, whether the memory is accessed or not. The registers took
4.94 mW, the clock tree 2.08 mW and the other logic 1.73 mW. Leakage of
the standard cells is under 0.01 mW, so the flow library's flavour step
has no low-leakage counterpart; there is nothing to recover.

Memory clocks
~~~~~~~~~~~~~

Every memory wrapper gates its macro's clock with a ``psel_icg``, a
register file one gate on each of its clocks, and each gate is enabled by
the request that already drives ``ce`` (``rd_en``, ``wr_en``), with
``scan_en`` on its test enable. The wrapper keeps ``ce`` on the macro, so
a wrong enable can drop an access but never add one. The trace's read of
the candidate buffers (``issue``) is the one request built from logic
late in the cycle, and it depends on ``tok_ready``. The trace side of the
two candidate gates is therefore enabled from the trace's running state,
``active`` with its buffer bit, which covers every read and adds one
pulse in each cycle where the trace is active and does not issue. The
count of clock pulses at the macros' own pins
(``tests/gate_count/README.rst``) gives the shares of the workload:

.. list-table::
   :header-rows: 1

   * - memory clock pin
     - pulses (of 127,347 cycles)
     - clock power predicted (mW)
   * - ``u_win0_even``, ``u_win0_odd``
     - 78,478 each
     - 1.33 each
   * - ``u_win1_even``, ``u_win1_odd``
     - 33,536 each
     - 0.57 each
   * - ``u_head``
     - 84,652
     - 1.43
   * - ``u_cand0``, ``u_cand1``
     - 51,168 and 51,285
     - 0.86 and 0.87
   * - ``u_choice``
     - 20,480
     - 0.35
   * - ``u_seg_hist``, read and write
     - 24,157 and 24,861
     - 0.41 and 0.42
   * - ``u_page_hist``, read and write
     - 19,830 and 20,710
     - 0.34 and 0.35
   * - all twelve pins
     -
     - 8.81

So the memories' clock pins fall from 25.82 to 8.81 mW, a saving of
17.0 mW (``make power-prediction``). The estimate of the first plan
(about 13 mW) assumed a window read in every search cycle; the search
reads each window copy in about 60% and 26% of the cycles.

Register banks
~~~~~~~~~~~~~~

A flop that holds still takes about 0.9 uW at its clock pin. Banks that
hold for most of a page get a gate of their own, enabled by the load
condition that their RTL already has and forced on while ``rst`` is high,
so that a synchronous reset still reaches them. They are the length
prices (80 flops), the cost history outside the cost passes (392), the
search's span and rotate registers (1,036), its candidate byte registers
(512) and the trace's five prefetch slots (64 each). The code lengths were
gated already. Together they were estimated to save about 1.1 mW, and
the sign-off's register power fell from 4.94 to 3.88 mW (run 17).

Clocking
~~~~~~~~

A gate's own delay would make every memory clock late against the
registers: about 31 to 35 ps at FF and 59 to 66 ps at SS with the kit's
smallest gate on the leaf net, which the memories' 50 ps input hold would
answer with hold buffers in a die that has little room for them. The
flow library's clock step therefore treats a gate that drives only memory
clock pins as that memory's own buffer: its clock pin comes off before
the tree is built and goes on the net above the nearest leaf, and the
gate takes the drive of the clock flavour that brings the memory's clock
nearest the registers of that leaf (``flow/README.rst``, Clock tree).
In the signing run the memory clocks stand +1.6 to +26.4 ps (mean
+12.6 ps) from their 20 nearest registers at SS and -1.0 to +15.1 ps
(mean +6.5 ps) at FF; psel's own memory buffers stand at +4.8 and
+2.2 ps on average. The banks' gates are clock cells of the tree like the
code lengths' gate.

The gates' enables are timed by the clock gating checks at SS and FF like
any path. Most requests come from flops, so the worst enable path keeps
+422.7 ps at SS. The ports, ``tok_ready`` among them, reach the same
registers as in psel.

Floorplan and grid
~~~~~~~~~~~~~~~~~~

psel_lp takes release 1.4.1's core as a fixed input, as psel_937 does, so
its die, rows, macros and pins are release 1.4.1's and its abstract is
release 1.4.1's byte for byte. Without the banks' hold muxes the cells
take about 250 um2 less, and the routed layout stands at 52.43%, so
psel_lp's settings centre the floorplan check's band on 52.5%. It takes
psel_937's memory grid, the memories' M6 straps midway between the mesh's
M8 lines, so every memory keeps all its stacks. The drop limit keeps 2 mW
for each macro, so the drop falls only with the standard cells' share and
the grid: 0.83% (run 17).

Metal-only ECO readiness psel_a0 and psel_a1
--------------------------------------------

A block that has taped out is changed afterwards in metal alone, because
the masks below the first metal are the costly ones. psel_a0 is the next
tape-out base: psel_lp's function, clocks, outline and pins at 800 MHz,
with spare cells and a read-only ``REVISION`` register whose bits are set
in metal. psel_a1 is its first metal-only revision. Their limits are
``signoff/psel_a0.limits.toml`` and ``signoff/psel_a1.limits.toml``,
psel_lp's with a power goal of at most 38.5 mW, which leaves the spares
and the revision cells about 1.25 mW over psel_lp's 37.24 mW.
``make BLOCK=psel_a0`` and ``make BLOCK=psel_a1`` build them from
``flow/psel_a0`` and ``flow/psel_a1``.

The REVISION register
~~~~~~~~~~~~~~~~~~~~~

``REVISION`` sits at ring address 0x08 and reads 0x00A0 on psel_a0
(``doc/interface.rst``). Each of its 16 bits is a ``psel_tiebit``, a
tie-high and a tie-low cell side by side with the bit's net on one of
them, so that any bit can be flipped later by moving one net. Synthesis
folds a constant through any module that it can see into, kept modules
included, so the read logic would take the value itself and the tie nets
would go unread. We therefore give synthesis ``psel_tiebit`` as a black
box with two outputs, ``high`` and ``low``, and ``psel_revision``'s
``VALUE`` parameter picks which of them drives each bit. After synthesis
``scripts/link_tiebits.py`` turns every box into the cells
``u_regs/u_revision/bit_N_hi`` (TIEHIx1) and ``bit_N_lo`` (TIELOx1), each
driving the net of its own output, so exactly one of them carries the bit.
The linked netlist is the synthesized netlist of the layout and of both
equivalence checks, and the synthesis stages that guide the project's own
check are linked the same way. The RTL model of ``psel_tiebit`` drives its
outputs with 1 and 0.

Placement keeps each pair fixed side by side from its first legalization
on, and repair may neither merge nor buffer them
(``flow/common/tie_bits.tcl``). Without that hold, placement's tie repair
removed two of the tie-low cells and served their loads from a
neighbour's, which would have joined two bits into one net.

The change is ``eco/a0/rtl.patch`` with its bench patch, applied after
the ``CONTROL`` and low-power patches (``eco/a0/README.rst``).

Spare cells
~~~~~~~~~~~

The flow library's spare step (``flow/README.rst``, Spare cells) puts
clusters of the kit's small gates on a grid over the standard-cell rows
before global placement. A cluster holds the smallest main-flavour master
of INV, BUF, NAND2, NOR2, AND2, OR2, XOR2, NAND4, NOR4, AOI22 and OAI22,
one scan flop (SDFHx1) and a tie-high and a tie-low cell: 14 cells,
4.914 um of row and 1.327 um2.

The count is 2% of the routed layout's placed cells. At the step only
the netlist's cells and the taps stand in the rows (28,305 on psel_a0),
and psel_lp's run 17 grew from 28,287 cells after the scan swap to 33,128
routed, so we take a growth of 0.171:

    clusters = 0.02 x 28,305 x 1.171 / 14 = 47, that is 658 cells and 62.4 um2

The pitch gives each cluster an equal part of the row area. The rows
cover 15,635.4 um2, so a cluster serves 332.7 um2 (18.24 um square). The
north-south pitch is the nearest whole number of rows, 68 rows or
18.360 um, and the east-west pitch the sites that make up the area, 336
sites or 18.144 um. That gives a grid of 13 by 6 cells over the core. The
macros cover much of it, so each grid cell carries the share of a cluster
that rows cover of it, the shares are scaled to 47 in all, and a cluster
goes where the running sum of the shares reaches one half, walking the
grid up one column and down the next. The farthest standard-cell site
from a cluster's centre is then 32.9 um away (run 19).

The port strip holds port registers alone, and the floorplan check and
the strip census fail on anything else in it, so a grid cell whose centre
falls into the strip (found by query, as the check finds it) puts its
cluster in the first rows north of it. On psel_a0 no centre falls there,
and the southmost clusters sit just north of the strip.

Spares are fixed before global placement, gates and tie cells with
dont_touch, and every later stage fails if a spare is missing, moved,
resized, untied or driving anything. Every input is tied to its
cluster's tie cells and every output is open. The spare flop's data input
is tied low, and it is stitched into the chains by location like any
register, so the scan check and ``make scan-sim`` cover it. Its clock pin
goes, at the stitch, to the clock net of the nearest register that a
port drives through buffers alone, and the tree builder then hangs it on
an ungated leaf. 3,620 of the 6,183 registers sit behind bank gates,
whose clocks run in a small share of the cycles, so a spare flop on a
gated leaf would clock only when its bank loads. On psel_a0, 41 spare
flops are on ``clk`` and 6 on ``ring_clk`` (that clock's chain), and the
clock tree's report lists each one's leaf with no clock gate above it.

The routed layout of psel_lp stands at 52.43% of the fixed core, so
psel_a0 has about 166 um2 below the 53.0% ceiling for the spares, the
revision cells and any change in hold buffers. The chains are ordered by
clock gate within the stitch by location (``block(scan_order_by_gate)``):
in psel_lp a chain ran back and forth between gated banks and ungated
registers, and those shifts carried most of its hold buffers. Run 19
gives the split of the area.

The ECO method
~~~~~~~~~~~~~~

psel_a1's layout is psel_a0's final routed layout, which ``make
BLOCK=psel_a1`` first rebuilds in its own build folder and checks against
psel_a0's DEF checksum (``eco/a1/base.txt``). The change then goes in by
a scripted ECO stage that adds, removes, moves and resizes no cell:

1. ``scripts/spare_eco.py`` reads the start's netlist and places and the
   change's recipe (``eco/a1/spare_eco.py``). The recipe names its
   signals as functions of register states, for example the counter's
   value after the ring write. The planner simulates the fan-in cone of
   the changed registers with random register states (the ring write to
   ``FRAME_ERRORS`` held in half of them) and finds the nets that carry
   each signal, so it does not depend on the names that synthesis gave.
   It checks first that the recipe's model of the old next state equals
   the netlist's.
2. Each gate of the recipe takes the nearest free spare of its function,
   aimed at the middle of the logic that it joins. A gate that no free
   spare can take stops the plan, since a metal-only change adds no cell.
3. The planner simulates the changed cone again against the recipe's new
   next state, and writes the connections as a plan.
4. ``flow/common/spare_eco.tcl`` connects the plan on the routed
   database, moves the tie bits' nets, fails on any added, removed, moved
   or resized cell, destroys the wires of the touched nets alone and
   routes them again in the router's incremental mode.

The saturation needs an all-ones detect on the value after the ring write
and one gate on the increment. We take four NAND4 over the 16 bits, a
NOR4 over those, and a NOR2 of the inverted frame error and the NOR4's
output as the new increment, which replaces the frame error at every pin
of the counter's cone that reads it. The new logic only lengthens paths,
so it needs no hold buffer. ``REVISION`` bit 0 moves from its tie-low to
its tie-high cell. A path that misses would be closed by another spare or
another route, never by a new buffer or an upsizing.

The sign-off's ``frozen`` check keeps ``base_layers``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` against psel_a0's final
layout, and the layers above the signal layers (M8, V8, M9), which carry
supply alone.

Derivative psel_b0
==================

psel_b0 is the second die's base: psel_a1's function with the saturation
in the RTL (``eco/b0``, applied after ``eco/a1``), ``REVISION`` 0x00B0 on
the same ``psel_tiebit`` cells, spare cells by the same step, and a
floorplan in a tile at most 215.0 um wide and 124.47 um high. Its limits
are ``signoff/psel_b0.limits.toml``; ``make BLOCK=psel_b0`` builds it
from ``flow/psel_b0``, whose settings source psel_a0's.

Outline
   Core 210.654 by 120.15 um (3,901 sites and psel_a0's rows), die
   214.974 by 124.47 um (26,757.8 um2). Its own targets are 60%
   utilization and a core aspect of 1.75:1, held by the floorplan check
   with psel's bands.

Channels and strap moves
   The search channel takes 22.0 um by the mouth rule on run 04's 823
   wires, parse 13.0 and trace 6.0 um, derived again from psel_a0's routed
   layout (``doc/floorplan.rst``, section psel_b0). The floorplan script
   chooses all group moves together (``block(strap_moves) joint``) and
   stops with the channel and its figure if no choice holds every channel
   at its depth; rows that would end under a top strap are cut back clear
   of it (``block(row_trim)``), and each channel's rows lie under a top
   strap of each net. The plan's six columns with a head channel of their
   own did not fit, so ``u_head`` faces the back of the odd window column
   across the two halos, and its logic sits in the rows below it. In the
   layout the moves are -1.248 um for the odd window column with
   ``u_head`` and ``u_cand0``, and -1.152 um for ``u_cand1``; the channels
   are 24.05, 15.09 and 8.07 um deep.

Pins
   The stream pins keep their order on the south edge in a shorter span,
   the north pins their order over the parse channel, and the ring pins
   psel_a0's heights, layers and shapes on the west and east edges. The
   ring pins are not paired for abutment; the chip routes the ring between
   tiles as for psel_a0. ``make check-outline`` compares psel_b0 with
   psel_a0's abstract on these terms (``CHECK_OUTLINE_MAX_WIDTH``).

Supply grid
   The same library step: M8 keeps 11 straps a net, and M9 falls to 27
   VSS and 26 VDD straps.

Spares
   The same step on the new grid, 46 clusters. Each spare flop hangs on
   the nearest ungated leaf of its clock, moved there after the clock tree
   (``block(spare_leaf)``), and ``reports/spare_leaves.txt`` gives its
   distance to its leaf and to the nearest ungated leaf.
