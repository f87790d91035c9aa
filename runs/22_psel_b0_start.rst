=============================================
Run 22: psel_b0's first pieces (no layout)
=============================================

Commits 0669d10 to 48e4f04. This run decided nothing about psel_b0's
layout: it holds the readings taken before the first floorplan, and says
what was not done. psel_b0 is open (``signoff/pending``, row
``psel_b0_open``; the README's section psel_b0 (open)).

What was run
============

* ``signoff lock`` on 0669d10, after psel_b0's limits were copied from
  the specification's lock: LOCK PASS, 0 of 60 locked files missing or
  changed.
* ``make BLOCK=psel_b0 revision-bench`` on 1127582: ``+test=revision``
  PASS, ``+test=saturation`` PASS with the race monitor seeing 3 writes of
  ``FRAME_ERRORS`` in a counting cycle.
* The bench's revision run on psel_a1's RTL, by hand (``make
  BLOCK=psel_b0 revision-bench REVISION_RUNS=+test=revision
  REVISION_BENCH_RTL=<the files of build/psel_a1/design.json>``): fails as
  it must, first error "response 000800a1 to address 08, expected data
  00b0 (mask ffff)". Not yet a make target or a CI step.
* ``make BLOCK=psel_a0 route THREADS=4`` on 0669d10 from an empty build:
  routed DEF SHA-256 2cc80c95..., run 19's. Its picture is run 19's
  committed one, so none is added.
* ``scripts/channel_usage.tcl`` on that DEF (``runs/excerpts/22_channels.txt``).

Channels of psel_a0
===================

.. list-table::
   :header-rows: 1

   * - channel
     - clear width (um)
     - height (um)
     - cells inside (um2), density
     - mouth wires, tracks used
     - M4 stubs, 90% within
   * - search
     - 30.09
     - 99.64
     - 1,318.3, 44.0%
     - 784 of 2,189, 36%
     - 5.41 um
   * - head
     - 10.13
     - 44.01
     - 141.2, 31.7%
     - 96 of 906, 11%
     - 3.05 um
   * - parse
     - 24.40
     - 86.01
     - 969.9, 46.2%
     - 211 of 1,822, 12%
     - 4.36 um
   * - trace
     - 11.58
     - 93.21
     - 451.6, 41.8%
     - 74 of 999, 7%
     - 4.37 um

The three needs of ``doc/floorplan.rst`` (section Channels) read on this
layout: cells at the 0.65 placement density 20.4, 4.9, 17.3 and 7.5 um;
pin access 10.8, 3.1, 8.7 and 4.4 um; mouth 20.4, -1.0, 2.6 and -1.7 um.
Rounded up to half a micron that is 20.5, 5.0, 17.5 and 7.5 um, 52.0 um
with the search channel at run 04's 22.0 um, while a core of 3,901 sites
leaves 47.27 um beside the columns, halos and ring band (163.38 um). The
cells term reads the room that psel_a0's channels, spread 2.01 times,
gave the placer; its densities lie below the core's 52.5%. Whether it is
a need at 60% utilization was not settled. The earlier depths with the
search channel at 22.0 um take 45.5 um and leave 1.77 um for the strap
moves, as the architecture's plan says.

Not done
========

Everything of psel_b0's layout and release: block settings, the channel
derivation in the floorplan document, the joint strap moves and their bad
input, the supply grid, spares and the spare flops' leaves, the outline
comparison and its bad input, the layout, the sign-off configuration and
signing run, the netlist runs, views, CI steps, the review rows B1 to B5
and release 1.8.
