===============================
The metal-only revision psel_a1
===============================

psel_a1 is psel_a0 with one change of the specification: ``FRAME_ERRORS``
saturates at 0xFFFF instead of wrapping, because a wrapped count hides
dropped pages from software that polls seldom. A ring write in the cycle
in which the engine counts up leaves the written value plus one, or
0xFFFF if it wrote 0xFFFF. ``REVISION`` reads 0x00A1. The layout is
psel_a0's, changed in metal alone on its spare cells (``doc/plan.rst``, section
Metal-only ECO readiness psel_a0 and psel_a1).

The change is two patches in this folder, applied by make to the copy
``build/psel_a1/eco/a1`` after psel_a0's patches (``eco/a0``), with
``patch -p1 --fuzz=0``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - ``rtl/psel_regs.v``: ``METAL_REVISION`` 0x00A1, and the count of
       ``FRAME_ERRORS`` gated by an all-ones detect
   * - ``tests.patch``
     - ``tb/psel_tb.sv``: the run ``saturation``, ``REVISION`` expected
       as 0x00A1, the bench's own prediction of ``FRAME_ERRORS``
       saturating, and the ring run's wrap check of ``FRAME_ERRORS``
       turned into a saturation check (``PAGES`` still wraps)

The logic
=========

The detect takes ``frame_errors_base``, the value after the ring write,
and not the register itself, since the race rule adds the count to the
written value. An increment is dropped when that value is all ones::

   wire frame_errors_full = &frame_errors_base;
   frame_errors <= frame_errors_base + {15'd0, frame_error & ~frame_errors_full};

That is a 16-input AND and one gate on the increment, about 16 two-input
gates or their four-input equivalents, so the metal ECO maps it onto a
few spare clusters near ``u_regs``. Bit 0 of ``REVISION`` is moved from
``u_regs/u_revision/bit_0_lo`` to ``bit_0_hi``, which needs no logic.

The layout
==========

Two more files in this folder belong to the layout, not to the copy.
``base.txt`` holds the SHA-256 of psel_a0's final routed DEF and the
thread count of its build, which ``make BLOCK=psel_a1`` rebuilds first in
its own build folder and checks. ``spare_eco.py`` is the recipe of the
metal-only ECO: the counter's value after the ring write as a function of
the registers, four NAND4 over its bits, a NOR4 over those and a NOR2 of
the inverted frame error and the NOR4's output, which replaces the frame
error at every pin of the counter's cone that reads it, and the move of
bit 0. ``scripts/spare_eco.py`` finds the nets, takes the nearest free
spares and checks the changed cone against the recipe, and the stage
``flow/common/spare_eco.tcl`` connects them and routes the touched nets
again. ``make BLOCK=psel_a1 spare-eco-plan-bad`` gives the planner a
recipe that asks for an AO333, which no cluster holds, and passes only if
the plan is refused.

Bench runs
==========

The design JSON (``build/psel_a1/design.json``) has psel_a0's nine runs
and ``+test=saturation``. ``+test=revision`` expects 0x00A1.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``+test=saturation``
     - 0xFFFE written, then three framing errors (a page with
       ``page_last`` on beat 0): 0xFFFF after the first and the second,
       and after a good page. The value is kept by ``ring_rst_n`` alone
       and cleared by ``rst_n``. 0xFFFF written and one framing error
       give 0xFFFF, and 0x0000 written and one give 0x0001.
       Then the counting cycle. Each trial writes ``FRAME_ERRORS`` with
       the request sampled at one ring edge and sends an errored page
       whose beat is taken a given number of ``clk`` edges later, from 0
       to 15. A count up to the write's execute cycle leaves the written
       value plus one and a later count the written value, so the first
       offset at which the read shows the value plus one is the
       counting cycle (offset 8 at 1.25 ns). The bench checks that the
       outcome changes exactly once, then writes 0xFFFE and 0xFFFF at that
       offset (both must read 0xFFFF) and 0xFFFF one cycle before and one
       cycle after it (0xFFFF).
   * - ``+test=revision``
     - psel_a0's run, with 0x00A1

The ten runs passed on psel_a1's copy in the four-state simulator and in
Verilator.

The bench finds the counting cycle from the race rule itself, so a
design in which the write won the race would move the cycle found by one
and still pass. ``make BLOCK=psel_a1 revision-bench`` runs the two runs
and adds a monitor inside ``psel_regs`` (``tests/revision``) to the
saturation run. It must see exactly three writes meet a count: one of
the sweep, and the writes of 0xFFFE and 0xFFFF aimed at that cycle.
``make BLOCK=psel_a1 saturation-race-bad`` gives it a copy in which the
write wins, which the bench passes and the monitor fails.
``make BLOCK=psel_a1 a1-cases-bad`` runs both runs of psel_a1's bench on
psel_a0's RTL. The revision run must fail first on ``REVISION`` reading
0x00A0, and the saturation run first on ``FRAME_ERRORS`` reading 0x0000
after the second framing error and on the write of 0xFFFF in the
counting cycle.
