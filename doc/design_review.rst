=============
Design review
=============

The plan was reviewed twice before design work, by readers who had only
the requirements and the plan and who worked concrete cases through it by
hand. Each accepted fault changed the plan and is covered by the test or
run named here. Rows R1 to R10 come from the first review and S1 to S6
from the second.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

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
     - bench ``short`` page with exact histogram compare; ``page_cycles``
       on the workload
   * - R2
     - Cost pass A of ``s+1`` writes ``u_choice`` (one port, no mask)
       while trace B of ``s`` reads it, and an all-zeros page needs four
       choice words a token.
     - medium
     - The cost pass writes eight choices a word with priority. The trace
       waits a cycle and reads ahead into a five-word prefetch buffer.
     - bench ``zeros`` and mixed pages with exact token compare; assertion
       in ``psel`` that no choice word is read and written in one cycle
   * - R3
     - One domain's reset alone puts the bridge toggles out of step, so an
       access repeats or one appears that nobody sent.
     - high
     - Either reset resets both halves of the bridge, each brought across
       by its own reset synchronizer. The node answers with an error until
       both halves are idle.
     - bench ``ring`` run, with each reset alone after odd and even numbers
       of accesses and in mid-access
   * - R4
     - Both histogram memories were cleared only by their readers, so after
       power-up or a mid-page reset the first page's counts are wrong.
     - high
     - Both are cleared while every page loads.
     - four-state simulation from an unknown start (``make xcheck``);
       bench ``resets`` run, with a reset in mid-page and during trace A
       followed by full pages
   * - R5
     - A reset during trace B leaves the entropy coder with part of a page
       and no ``tok_last``.
     - medium
     - Bit 31 of ``tok_data`` marks a page's first token, and the coder
       drops a page without ``tok_last`` before the next first token.
     - bench reset in mid-trace with the flag and the next page checked
   * - R6
     - A register bank behind a clock gate whose enable resets to 0 never
       sees its synchronous reset.
     - medium
     - Every clock gate's enable is forced on while its domain is in
       reset.
     - four-state simulation with no control output unknown after reset
       (``make xcheck``, seen to fail with one reset removed); the
       sign-off mutant draws
   * - R7
     - A reset just before an edge leaves a registered ``page_ready`` high
       for that edge, so a beat goes into logic in reset. After a ring
       reset a request in the first cycles is dropped silently.
     - medium
     - The handshake outputs are gated by the synchronized reset, and the
       interface gives each port's first accepting edge.
     - bench assertion that no handshake completes in reset; an access in
       exactly the first accepting cycle after each reset
   * - R8
     - A 25 um port strip and two stacked window macros with halos need
       about 127.6 of a 130 um core, so 53% at 2:1 fails for a smaller cell
       area.
     - medium
     - The strip is about 10 um deep, halos 2 um, the windows may stand
       as facing pairs, and the floorplan derives the core height.
     - floorplan and utilization check in CI (``make check-floorplan``)
   * - R9
     - A strip that excludes every other cell keeps out the port, clock and
       hold buffers and taps that the ports need.
     - medium
     - The strip admits port, clock and hold buffers and taps, and no
       other logic.
     - placement check in CI that port registers lie in the strip;
       ``signoff`` electrical and port budgets
   * - R10
     - The block takes the whole 2% drop while the chip grid adds its own.
     - not accepted
     - The requirements give 2% per rail to this block, which has one
       level. The integration notes say that the 2% is measured from the
       block's M9 pins and that the chip grid's drop comes on top.
     - ``signoff`` ir; ``doc/integration.rst``
   * - S1
     - An asynchronously asserted reset gate pulls ``page_ready``,
       ``tok_valid`` and ``hist_valid`` low at an untimed moment before the
       neighbours' edge, so their state can be corrupted.
     - high
     - Both resets are synchronized in assertion and release, and port
       gates use only the synchronized reset, so the ports change only at
       clock edges.
     - bench checks of the handshake outputs at every edge around each
       reset; ``signoff`` timing of the port paths
   * - S2
     - A reset between ``tok_last`` and ``hist_last`` leaves the coder
       waiting for a histogram that never comes, or pairing the wrong one.
     - medium
     - A page's first token is offered only after the previous
       ``hist_last`` transfer. A first token before a held page's
       ``hist_last`` makes the coder drop that page and its partial
       histogram.
     - bench reset in mid-histogram, with the next page checked
   * - S3
     - A register access caught by ``rst_n`` got no response, so the ring
       master waited forever.
     - medium
     - The ring node keeps the pending request in state that only
       ``ring_rst_n`` clears and answers it exactly once, with an error.
     - bench ring run with a request pending when ``rst_n`` falls
   * - S4
     - A second request can arrive while one is pending, with no stated
       outcome.
     - medium
     - The ring master keeps one request outstanding on the whole ring.
       A second request for this engine is answered at once with an error.
     - bench ring run with back-to-back requests
   * - S5
     - A reset pulse shorter than a ``ring_clk`` period replays an old
       register write.
     - medium
     - Each reset stays low for at least 20 ns with both clocks running.
     - bench assertion on its own reset widths
   * - S6
     - The rest of a page that arrives after a mid-page reset has no
       defined treatment.
     - medium
     - The first beat after reset starts a page. A page without
       ``page_last`` on exactly beat 255 is dropped through its
       ``page_last``, with no tokens or histogram.
     - bench framing and reset runs
