==========================================
Functional ECO of the CONTROL register
==========================================

The ``CONTROL`` register (psel interface, "Registers") is added to release
1.3's routed layout as a functional ECO. The placement, clock tree and
wiring of release 1.3 stay; only the cells of the change are added, placed
and routed. This document is the plan that the ECO stage of the flow
library (``flow/common/functional_eco.tcl``) and the change's own folder
(``eco/control``) carry out. Release 1.4 was the first layout made so
(run 13), and release 1.4.1 keeps that layout in the form that the
requirements set for an ECO. What the runs gave is in
``runs/13_release.rst`` and ``runs/14_release.rst``.

The frozen design
=================

Release 1.3 is the frozen design. Its RTL (``rtl/``), bench (``tb/``),
model, cases generator, ``design.json``, memory models, constraints and
flow steps stay in the checkout as they were at its release commit
(89431c1), so ``git diff 89431c1 -- rtl model design.json`` is empty and
``tb/`` differs only by the change's own sampling bench, a new file, and
make builds the frozen database from them. The change stands in
``eco/control`` as two patches, one of the RTL and one of the model,
cases generator and benches, which make applies to a copy of the sources
in the build folder (``eco/control/README.rst``). A patch that does not
apply cleanly stops the build. Everything of the changed design reads the
copy: its synthesis, its sign-off configurations, the project's checks,
the ``CONTROL`` tests and the build from the RTL (``FROM_RTL=1``).

In release 1.4 the change was made in ``rtl/`` itself and the start was
rebuilt from a ``git archive`` of 89431c1, so a checkout without the
repository's history could not build the block. Release 1.4.1 builds the
same layout from the checkout alone.

Start
=====

- Release 1.3's routed database (the library's ECO repair stage,
  ``12_eco``, of the frozen design), built by make from the checkout
  itself (``make eco FROZEN=1`` in ``build/start``, at the four threads of
  run 12). make runs that build every time and redoes only the stages
  whose inputs changed.
- Its routed DEF must have the SHA-256 that ``eco/control/start.txt``
  gives, which is that of run 12's DEF. A mismatch stops the ECO before it
  reads anything.
- The routed databases and DEFs are not committed.

The result
==========

``eco/control/start.txt`` also gives the SHA-256 of release 1.4's final
routed DEF, as make rebuilds it from the release commit a21ea7e. Run 13's
own DEF was not kept, but the views that it committed equal those of the
rebuilds byte for byte. ``make final-def`` compares the build's
``build/psel/12_eco/psel.def`` with it, and ``make signoff`` runs it with
the project's other checks. A change to the patch, the flow or the tools
that moves the layout fails it, and the checksum is then written anew with
the run that made the new layout.

The new netlist
===============

- The changed RTL in the copy, synthesized with the library's unchanged
  settings (``build/psel/1_synth/psel.v``). It is ``files.synth`` for the
  sign-off's equivalence check. Its netlist is the same file whether the
  RTL is read from ``rtl/`` or from the copy.
- Registers keep their names in synthesis, so a register of the new
  netlist and the start's cell of the same name are the same register.
  Gate and net names are not kept between the two syntheses.

Changed registers
=================

``eco/control/eco.tcl`` lists the registers that the RTL change touches,
from a reading of ``eco/control/rtl.patch``:

- ``u_regs/control_fixed_pass_a`` (new);
- ``u_regs/rsp_data[*]`` and ``u_regs/rsp_error`` (the read and write
  decode of address 0x07);
- ``u_seq/fixed_load`` (the reload of the fixed code at the end of cost
  pass B).

The stage checks the list against the two netlists: every register of
the new netlist that the start lacks, and every register of the start
that the new netlist lacks, must be on it, or the stage stops. A register
whose function changed without a change of name can only be found by a
proof, and the sign-off's ``equiv`` is that proof: it compares every
register of the ECO layout with the new netlist, so a register missing
from the list fails there.

Edits
=====

1. The start's gates that drive only the changed registers' old cones
   are removed: the changed pins are disconnected, and every gate whose
   outputs then drive nothing is swept, again and again.
2. The new netlist's cone of each changed pin is copied in, gate by gate,
   with new instance names (``feco_*``) and net names (``feco_net_*``). Its
   leaves join the start's nets: a register's output pin, a port's net, a
   macro's output pin, or a tie cell for a constant.
3. The new register becomes the kit's scan flop, as every register does
   in the scan stage. Its clock pin joins the clock net of the start's
   nearest register whose clock comes from the same port through buffers
   and inverters alone, since a register behind a clock gate would clock
   the new one only when its gate opens. Its scan enable joins that
   register's scan enable net. It goes into that register's chain, after
   it: the register's scan output is the new flop's scan input, and the
   new flop's output feeds the scan input that the register fed before.
   No scan port changes. The stage writes the chains again, in the scan
   stage's report format, so that the scan shift check reads the new
   lengths.
4. Placement: each new cell goes to the centre of the pins it connects,
   and detailed placement then legalizes with every start cell locked.
   The fill is removed before and put back after (the sign-off's frozen
   placement does not count fill). Removed gates free their sites.
5. Routing: the wires of every net whose pins changed are destroyed,
   global routing runs incrementally on those nets, and detailed routing
   follows. Supply connections are made again.
6. The library's ECO repair stage (``12_eco``) then runs as in every
   build, followed by GDS and views.

The ECO writes a report (``reports/functional_eco.txt``): cells added,
removed, resized and moved, nets, setup and hold at the slow and fast
corners before and after, and a picture of the region of the new cells.
Four figures count nets, each with a line for every net it names:

- ``nets rerouted``: the nets on a changed cell, whose wires the stage
  destroyed and routed again, and the new nets;
- ``other nets with new wires``: nets on no changed cell that detailed
  routing moved around the new wires;
- ``nets deleted``: the swept gates' output nets;
- ``nets changed against the start``: the three together, every net whose
  wiring differs from the start's by name. This is what the sign-off's
  ``[frozen]`` figure ``nets_rerouted`` counts.

Release 1.4's report had the first figure alone (278 in run 13), against
the sign-off's 376. ``make feco-nets`` compares the start's, the stage's
and the final DEF net by net, splits the difference by cause and checks
the report's lines against it (``runs/14_release.rst``).

The router's own command
------------------------

The router has a command by which a routed design takes on a new netlist
(``tools/README.rst`` names it). It is judged on the same start and
netlist, in a session of its own, and compared with the library's stage
by the cells and nets it touches and by its slack. The library's stage
keeps to OpenROAD's commands; the call to the router's command stands in
``tools/``.

Sign-off of the ECO layout
==========================

- The ECO has its own sign-off configuration, ``signoff/psel_eco.toml``,
  with the same limits and settings as ``signoff/psel.toml``, the frozen
  design's, and ``signoff/psel_control.toml``, the changed design's built
  from its RTL (all three include ``signoff/psel_common.toml``), and a
  ``[frozen]`` table. ``make signoff`` runs it.
- Its ``design`` is the copy's (``build/psel/eco/control.json``).
- ``[frozen]``, with the rebuilt start's DEF as its start, keeps
  ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and
  ``clock_tree``. Its ``except`` list holds only the cells that the change
  adds or removes, under one reason: the swept gates (``placement`` counts
  a removed cell) and the new flop (``clock_tree`` counts a new sink). The
  list is taken from the ECO's report. ``netlist`` and ``logic`` are not
  kept, since the function changes.
- The library's ECO repair stage runs after the edits and may resize or
  move start cells if timing asks for it. ``[frozen]`` then fails on them,
  and they are listed rather than hidden.
- ``equiv`` compares the layout with the resynthesized new RTL, and
  ``rtl`` with the new Verilog. Scan stays under ``[[inserted]]``.
- Every project check runs again on the ECO layout, with its bad input.
- The sign-off's DRC samples windows: the run record says which checked
  windows hold the new cells, and further draws run until every new cell
  has lain in a checked window, or the ones that have not are listed.

The new RTL from scratch
========================

The full flow also runs once on the changed RTL from an empty build
(``make signoff FROM_RTL=1``, with ``signoff/psel_control.toml``), so
that the next tape-out can start from RTL. A miss there is listed with its
cause and does not hold back the release.
