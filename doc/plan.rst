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
  else the lengths that pass B of the previous segment used). Its trace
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

Floorplan and clocking
======================

The outline, the macro placement, the power grid and the clock trees are
derived in ``doc/floorplan.rst`` from the measured cell area. The core
clock ``clk`` runs at 800 MHz and the ring clock ``ring_clk`` at 200 MHz,
asynchronous to it. Setup is closed at SS (0.63 V, 100 C) with 40 ps of
uncertainty and hold at SS and FF with 8 ps.
