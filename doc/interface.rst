==============
psel interface
==============

psel has two clock domains. Everything of the engine runs on ``clk``
(800 MHz), and the register ring node runs on ``ring_clk`` (200 MHz,
asynchronous to ``clk``). Each domain has its own active-low reset input.
``ring_clk`` may stop while no request for this engine is pending; the
engine does not need it.
This document gives what a neighbour sees at the ports, and is the basis
of the testbench.

It holds for every build of the block. The speed grade psel_937 runs
``clk`` at 937.5 MHz with the same ports and cycles, and the low-power
revision psel_lp changes nothing at the ports: the same pins, the same
tokens, histograms and register reads in the same cycles. Its clock
gates are inside the block and pass every clock while ``scan_en`` is
high, so the eight scan chains shift as in psel, although their order
follows psel_lp's own placement and the tester's patterns are made for
its netlist. The tape-out base psel_a0 is psel_lp with the read-only
register ``REVISION``, and its metal-only revision psel_a1 also lets
``FRAME_ERRORS`` saturate (see "Registers"). Both keep psel_lp's pins.
psel_b0, the second die's base, has psel_a1's function with ``REVISION``
at 0x00B0 and the same pins in a narrower outline (``doc/integration.rst``,
section psel_b0).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - engine reset, active low
   * - ``page_data``
     - in
     - 128
     - ``clk``
     - page beat, byte ``n`` of the beat in bits ``8n+7:8n``
   * - ``page_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``page_last``
     - in
     - 1
     - ``clk``
     - the beat is the page's last (beat 255)
   * - ``page_ready``
     - out
     - 1
     - ``clk``
     - the engine takes the beat
   * - ``tok_data``
     - out
     - 32
     - ``clk``
     - token
   * - ``tok_valid``
     - out
     - 1
     - ``clk``
     - a token is offered
   * - ``tok_last``
     - out
     - 1
     - ``clk``
     - the token is the page's last
   * - ``tok_ready``
     - in
     - 1
     - ``clk``
     - the entropy coder takes the token
   * - ``hist_data``
     - out
     - 64
     - ``clk``
     - four 16-bit counts
   * - ``hist_valid``
     - out
     - 1
     - ``clk``
     - a histogram beat is offered
   * - ``hist_last``
     - out
     - 1
     - ``clk``
     - the beat is the page's last (beat 79)
   * - ``hist_ready``
     - in
     - 1
     - ``clk``
     - the entropy coder takes the beat
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 5.0 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring node reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a ring word arrives
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a ring word leaves
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - ring word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, 0 in the RTL

Streams
=======

All three streams use valid and ready. A signal is high at an edge when
that edge samples it high, and a transfer happens at a rising edge of
``clk`` at which both are high. Once ``valid`` is high it stays high,
with the data unchanged, until the transfer, unless the engine is reset.
``valid`` never depends on ``ready`` in the same cycle.

Page stream
-----------

A page is 256 beats. Beat ``k`` carries page bytes ``16k`` to ``16k+15``.
The engine takes one page at a time: ``page_ready`` is high while a page
is loading and low from the page's last beat until the page's histogram
has left. With the ``hist_last`` transfer at edge ``E``, ``page_ready`` is
low at edges ``E+1`` and ``E+2`` and high from edge ``E+3``, so the next
page's first beat can be taken at ``E+3``.

Framing is checked on every beat.

- A page whose ``page_last`` comes on beat 255 is accepted.
- A ``page_last`` on an earlier beat ends the page, which is dropped. The
  next beat starts a new page.
- A beat 255 without ``page_last`` is taken, the page is dropped, and
  every beat up to and including the next ``page_last`` is taken and
  dropped. The beat after it starts a new page.

A dropped page gives no tokens and no histogram, and counts once in
``FRAME_ERRORS``, at the beat that drops it. The first beat after a reset
of ``rst_n`` starts a page. So when a reset cuts a page short and the page
buffer sends the rest of it, that rest ends with an early ``page_last``
and is dropped.

Token stream
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - first token of a page
   * - 30
     - match
   * - 29:25
     - distance code (0 for a literal)
   * - 24:20
     - length symbol minus 256 (0 for a literal)
   * - 19:8
     - D, the distance (0 for a literal)
   * - 7:0
     - L, the byte of a literal, or the length minus 3

Bits 19:0 are the D/L command of "A High-Performance FPGA-Based
Implementation of the LZSS Compression Algorithm", section III, with a
12-bit D. ``tok_last`` marks the page's last token. For example the
literal ``a`` as the page's first token is ``0x80000061``, and a match of
length 4 at distance 100 is ``0x5A206401`` (code 13, symbol 258).

The first token of page ``N+1`` is offered only after the ``hist_last``
transfer of page ``N``. The entropy coder must drop a page that has no
``tok_last`` before the next first token, and must drop a held page and
any part of its histogram when a first token arrives before that page's
``hist_last``. Both happen only after a reset of ``rst_n``.

Histogram stream
----------------

80 beats a page, after the page's last token. Beat ``w`` carries the
counts of indices ``4w`` to ``4w+3`` of the histogram index space (0 to
287 the literal/length symbols, ``288 + code`` the distance codes), index
``4w+j`` in bits ``16j+15:16j``. Symbol 256 (end of block) is always 1.
``hist_last`` is high on beat 79.

Register ring
=============

The ring carries 32-bit words, one a ``ring_clk`` cycle, with no
backpressure. ``ring_in_valid`` low is an idle slot.

.. list-table::
   :header-rows: 1

   * - bits
     - request
     - response
   * - 31
     - 1
     - 0
   * - 30
     - write
     - error
   * - 29:26
     - hop count
     - 0
   * - 25:24
     - 0
     - 0
   * - 23:16
     - register address
     - register address
   * - 15:0
     - write data
     - read data (the written data for a write, 0 with an error)

A word sampled at ``ring_clk`` edge ``k`` leaves on ``ring_out`` from edge
``k+1`` to edge ``k+2``.

- A response, or a request with a hop count other than 0, is forwarded.
  A request's hop count is decremented by 1, and other bits are unchanged.
- A request with hop count 0 is for this engine. It is taken off the
  ring, and its slot leaves idle unless a response goes into it.
- A response of this engine goes into the first idle slot once it is
  ready, that slot included. With ``clk`` running, a response is ready
  within 8 ``ring_clk`` cycles of the edge that samples its request.

The ring master must keep at most one request outstanding on the whole
ring, so that a slot is always free for the response. If a second request
for this engine arrives while one is pending, it is answered at once in
its own slot with an error, and the pending one is not affected.

Registers
---------

Registers are 16 bits on ``clk``. An access to another address, or a
write to a read-only register, is answered with an error and changes
nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x5E15
     - block identifier
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - bit 0 from a page's first beat to its ``hist_last`` transfer, bit 1
       from its first beat to its last; both clear at the beat that drops
       a page. Bits 4:2 the segment whose trace B runs or comes next: ``s``
       from the end of trace B of ``s-1`` to the end of its own, 7 until
       the ``hist_last`` transfer, 0 with no page in the engine
   * - 0x02
     - ``PAGES``
     - RW
     - 0
     - pages completed (each ``hist_last`` transfer), wraps
   * - 0x03
     - ``FRAME_ERRORS``
     - RW
     - 0
     - pages dropped by the framing check, wraps (psel_a1: saturates at
       0xFFFF)
   * - 0x04
     - ``PAGE_CYCLES``
     - RO
     - 0
     - cycles of the last completed page, as ``page_cycles`` is defined
       below, saturating at 0xFFFF
   * - 0x05
     - ``PAGE_TOKENS``
     - RO
     - 0
     - tokens of the last completed page
   * - 0x06
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - 0x07
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``FIXED_PASS_A``; bits 15:1 read 0, and a write to them is
       ignored without an error
   * - 0x08
     - ``REVISION``
     - RO
     - fixed
     - metal revision: 0x00A0 on psel_a0, 0x00A1 on psel_a1, 0x00B0 on
       psel_b0. psel,
       psel_937 and psel_lp have no ``REVISION`` and answer 0x08 with an
       error

A ring write to ``PAGES`` or ``FRAME_ERRORS`` in the cycle in which the
engine counts up leaves the written value plus one. On psel_a1
``FRAME_ERRORS`` stops at 0xFFFF (and on psel_b0), so that a count seen by software that
polls seldom never wraps back to a small value. A framing error then
leaves it at 0xFFFF, and a write of 0xFFFF in the cycle in which it
counts up leaves 0xFFFF too.

A write is answered with the data it carried, ``CONTROL`` included, and
a later read of ``CONTROL`` gives bit 0 alone.

``FIXED_PASS_A`` chooses the lengths that cost pass A of segments 1 to 7
prices with (psel plan, "Two passes"):

- 0: the lengths that pass B of the previous segment used, as before.
- 1: Deflate's fixed code, the lengths with which pass A of segment 0
  always prices.

Pass B, the estimate's rule, the token format, the histogram layout and
the ports work the same with either value. The lengths that pass B uses,
and so the tokens and the histogram counts, can differ.

The engine samples the bit once for each segment ``s`` from 1 to 7, in
the ``clk`` cycle in which cost pass B of segment ``s-1`` ends (the cycle
in which the cost unit reports that pass done). With the bit 1 in that
cycle, the code lengths are set to the fixed code in the next cycle,
before cost pass A of ``s`` can start, and that pass prices with them.
With the bit 0 they keep pass B's lengths. Segment 0 samples nothing, and the sample taken as
cost pass B of segment 7 ends serves no segment. A write to ``CONTROL``
takes effect at the edge that ends the cycle in which it executes on
``clk``. So a write executed before the sampling cycle of ``s`` applies to
segment ``s``, and one executed in that cycle or later applies to no
segment before ``s+1`` (see "Contention").

The execute cycle and the sampling cycle can't be seen at the ports, so a
ring master relies on these rules:

- A write whose response has left the ring before the third-last token
  of segment ``s-2`` is transferred applies to segment ``s``. The engine
  holds up to two tokens in its output registers, and trace B of ``s-2``
  ends once its last token is in them.
- A write whose request enters the ring after the first token of segment
  ``s-1`` is offered applies to no segment before ``s+1``.
- Between the two, either outcome is correct.
- A write executed while ``STATUS`` reads segment ``s`` applies to no
  segment up to ``s``, because the sampling cycle of ``s`` lies before
  trace B of ``s-1`` starts.
- A write executed while no page is in the engine applies to every
  segment of the next page.

``PAGE_CYCLES`` stays within the plan's bound with either value.

``page_cycles`` counts the ``clk`` cycles from a page's first beat
transfer (or the previous page's ``hist_last`` transfer, if later) to its
own ``hist_last`` transfer, both edges counted once.

Resets
======

Both resets are asynchronous at the pins. Each is synchronized, in
assertion and release, by a two-flop synchronizer into every domain that
uses it, so every register sees a synchronous reset and every port
changes only at its clock's edges. A reset must stay low for at least
20 ns (four ``ring_clk`` periods) with both clocks running. The bridge
between the domains is correct only with that width, because each half
must see the other's reset.

A scan shift leaves every register, ``CONTROL`` included, with the data
that was shifted in. After scan, both resets must be applied before the
engine is used, or pass A may price with the fixed code without a write.

``rst_n`` alone
---------------

The engine drops the page in flight. A transfer can still complete at
the first two ``clk`` edges that sample ``rst_n`` low, and none from the
third: ``page_ready``, ``tok_valid`` and ``hist_valid`` are low from that
edge while the engine is in reset. All engine registers and the register
map return to their reset values, ``CONTROL`` to 0. The ring node goes on
forwarding words, and answers a request for this engine with an error
while the engine is in reset. A request that was taken before the reset and not yet answered
is answered exactly once, and a response that leaves from ``ring_clk``
edge 4 on (edge 1 the first that samples ``rst_n`` low) is an error. A
write caught so may or may not have been done, but the registers are
reset in any case.

``ring_rst_n`` alone
--------------------

With ``ring_clk`` edge 1 the first that samples ``ring_rst_n`` low, a
word sampled at edge 1 still leaves at edge 2. Words sampled from edge 2
on are dropped, and nothing leaves from edge 3 on: the ring node forwards
nothing and ``ring_out_valid`` is low. A request whose response has not
left by edge 2 gets none, and a write caught so may or may not have been
done. The engine goes on with the page in flight, and the register
values are kept, ``CONTROL`` too, so the page in flight goes on with the
value of ``FIXED_PASS_A`` that it had. A write to ``CONTROL`` caught by the
reset may or may not have been done. If it was done, it applies from the
next sampling cycle as usual.

First transfer after a reset
----------------------------

Edge 1 is the first rising edge of the named clock that samples the reset
high (with ``rst_n`` or ``ring_rst_n`` meeting the synchronizer's setup).

.. list-table::
   :header-rows: 1

   * - reset
     - port
     - first edge that takes a transfer
   * - ``rst_n``
     - page stream
     - ``clk`` edge 4, the first at which ``page_ready`` is high
   * - ``rst_n``
     - ring request for this engine, executed
     - ``ring_clk`` edge 3; requests sampled at edge 2 or earlier get an
       error
   * - ``ring_rst_n``
     - ring input, forwarded or taken
     - ``ring_clk`` edge 3; words sampled earlier are dropped

Contention
==========

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two neighbouring positions hash to one head-table bucket
     - position ``p+1`` reads the bucket with ``p`` already written as
       its newest entry
   * - two counts in a row fall in one histogram word
     - both count: the second read takes the first one's result by
       forwarding
   * - cost pass A of ``s+1`` writes ``u_choice`` while trace B of ``s``
     - the write goes first and the trace's read waits one cycle; the
       two never touch the same half, and no word is read and written in
       one cycle
   * - ring write to a counter in the cycle the engine counts it
     - the written value plus one, except a write of 0xFFFF to
       ``FRAME_ERRORS`` on psel_a1, which stays 0xFFFF
   * - ring write to ``CONTROL`` executed in the cycle in which the engine
       samples ``FIXED_PASS_A`` for segment ``s``
     - the sample takes the value from before the write; the written
       value applies from segment ``s+1``
   * - ring write to ``CONTROL`` while the code lengths are set to the
       fixed code (in reset, and in the cycle after a page's ``hist_last``
       transfer), or while the length estimate replaces them
     - no effect on either, and the written value waits for the next
       sampling cycle; the RTL asserts that a reload never meets the
       estimate's writes or the start of a cost pass
   * - page histogram read-out against the next page's counts
     - never meet: the next page loads only after ``hist_last``
   * - ring request while one is pending
     - answered with an error at once, the pending one continues
   * - ring request while ``rst_n`` is low, or before ``ring_clk`` edge 3
       after its release
     - answered with an error
   * - ring request while ``ring_rst_n`` is low
     - dropped with the rest of the ring's words
