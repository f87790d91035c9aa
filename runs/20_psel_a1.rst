===========================================
Run 20: the metal-only revision psel_a1
===========================================

psel_a1 is psel_a0 with ``eco/a1`` on top: ``FRAME_ERRORS`` saturates at
0xFFFF and ``REVISION`` reads 0x00A1. Its layout is psel_a0's final
routed layout changed in metal alone. Run 20 is ``make signoff
BLOCK=psel_a1 THREADS=4 SIGNOFF_FLAGS=--record`` on commit 3102317. make
rebuilt psel_a0 in ``build/psel_a1/start`` (routed DEF 2cc80c95..., as
``eco/a1/base.txt`` asks), synthesized psel_a1's RTL for the equivalence
checks, planned the ECO and ran it as the stage ``12_eco``. It gave
**SIGNOFF PASS** (30 checks, the frozen check among them) and wrote
psel_a1's row of ``runs/signoff.csv``. The lines are in
``runs/excerpts/20_signoff.txt``.

An earlier signing run on dc2eac3 gave SIGNOFF PASS as well, but its
equivalence checks read a synthesis of psel_a1's RTL from before the tie
bit got two outputs, since the revision's layout stages never ask for its
own netlist; ``make signoff`` now synthesizes it first. A second run on
35672f6, started before the first had ended, shared its build folder and
was stopped; run 20 ran alone.

The change
==========

``scripts/spare_eco.py`` read psel_a0's netlist and the recipe
``eco/a1/spare_eco.py`` (``11_plan/plan.txt``). The fan-in cone of the 16
``FRAME_ERRORS`` registers has 105 gates and 45 inputs. On 4,096 random
states, with the ring write to ``FRAME_ERRORS`` held in half of them, the
recipe's model of the old next state equalled the netlist's, every bit
of the value after the ring write was found on a net of the cone, and
the changed cone's next state equalled the saturating one.

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - place (um)
     - from the middle of its logic
   * - all-ones of bits 0 to 3 (NAND4)
     - ``spare_24_nand4``
     - (122.3, 52.7)
     - 14.4 um
   * - bits 4 to 7 (NAND4)
     - ``spare_15_nand4``
     - (122.3, 34.3)
     - 17.9 um
   * - bits 8 to 11 (NAND4)
     - ``spare_25_nand4``
     - (140.5, 52.7)
     - 18.2 um
   * - bits 12 to 15 (NAND4)
     - ``spare_16_nand4``
     - (140.5, 34.3)
     - 22.8 um
   * - all ones (NOR4)
     - ``spare_15_nor4``
     - (122.6, 34.3)
     - 17.9 um
   * - the new increment, NOR2 of the inverted frame error and all ones
     - ``spare_15_nor2``
     - (121.0, 34.3)
     - 9.0 um

Three pins of the cone that read the frame error moved to the new
increment, and ``REVISION`` bit 0's net moved from ``bit_0_lo`` to
``bit_0_hi``. The stage (``12_eco/reports/eco.txt``) connected 11 cells
anew, created 6 nets and routed the 30 touched nets again, 29 of them
with new wires; the router changed no other net. No cell was added,
removed, moved or resized. It took 8 s.

The frozen check and the masks
==============================

The sign-off's frozen check passed all 8 items against psel_a0's final
layout: ``base_layers``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and the layers M8, V8 and M9. Its figures are cells_added
1, cells_removed 1, cells_resized 0, cells_moved 0 and nets_rerouted 30.
The one cell added and removed is the tie bit's move: a probe with bit
0's net put back on ``bit_0_lo`` in a copy of the final DEF (``signoff
run --only frozen`` on a scratch configuration, not committed) read 0 and
0 with the same 30 nets.

The wires grew by 394 um: M2 +11, M3 +32, M4 +73, M5 +180, M6 +92 and M7
+5 um (the sign-off's wire lengths against run 19's). ``make gds-layers``
read the two GDS files: the 418,389 cell references below the first metal
are the same, and the revision differs on M1 to M7 and V1 to V6, M1 for
the vias' landing pads on the spare and tie cells' pins. M8, V7, V8 and
M9 are the same.

Timing of the change
====================

``make eco-paths`` times every net of the ECO in the signing run's layout
and extraction:

.. list-table::
   :header-rows: 1

   * - net
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``eco_a1_full_n0`` to ``_n3``
     - +288.1 to +322.6 ps
     - +285.0 to +359.5 ps
     - +726.9 to +753.1 ps
     - +130.1 to +172.3 ps
   * - ``eco_a1_full``
     - +288.1 ps
     - +285.0 ps
     - +726.9 ps
     - +130.1 ps
   * - ``eco_a1_increment``
     - +288.1 ps
     - +190.8 ps
     - +726.9 ps
     - +83.6 ps

The new logic only lengthens paths, so none of them needed a buffer, and
the block's worst setup (+156.4 ps) and hold (+12.4 ps at FF) are psel_a0's.

Checks
======

psel_a1's final netlist was proved equal to its resynthesized RTL by the
sign-off's ``equiv`` (6,223 registers, 134 outputs, 1,777 macro inputs)
and by ``make equivalence``, which proved it equal to the RTL in 6 s with
psel_a1's own synthesis stages as guides (with psel_a0's, in the first
signing run, it was undecided after 441 s). The bench's ten runs passed on the RTL and both netlists;
``make a1-cases-bad`` ran psel_a1's revision and saturation runs on
psel_a0's RTL, which failed on ``REVISION`` reading 0x00A0 and on
``FRAME_ERRORS`` reading 0x0000 after the second framing error, and
``saturation-race-bad`` saw the race monitor fail on a copy in which the
write wins. ``make revision-netlist`` read 0x00A1 from the final netlist
and 0x00A3 with bit 1's net moved to its tie-high cell.
``spare-eco-plan-bad`` gave the planner a recipe that asks for an AO333,
and the plan was refused ("no free spare has that function: a metal-only
change adds no cell"). Power is 37.25 mW, as psel_a0's.

What failed or went unchecked
=============================

- ``make rc-correlation`` and ``make hold-trace``, as in run 19, whose
  stages psel_a1 takes (pending ``rc_correlation_M7``,
  ``hold_margin_endpoints``, ``hold_trace_sessions``).
- ``make gds-layers`` failed in the signing run on its own make rule,
  which named the GDS folder before the Makefile defined it. With the
  rule fixed it ran on the same build and gave the layers above; the
  release run (run 21) runs it in full.
- The planner finds its signals by simulation of 4,096 states, not by
  proof; the proofs of the result are the two equivalence checks.
- The recipe moves every pin of the cone that reads the positive frame
  error; a netlist that read only its complement there would stop the
  plan, not be mapped.
