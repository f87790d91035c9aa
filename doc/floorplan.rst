=========
Floorplan
=========

The floorplan follows the data. Pages enter at the west part of the south
edge, the window and the search sit in the west, the candidate buffers and
the cost pass in the centre, and the trace, the histograms and the output
streams in the east, next to the token and histogram pins. The script
``flow/psel/floorplan.tcl`` finds every macro and pin group by query and
derives the outline from the synthesized netlist, so the numbers below
move with the RTL. They are from the run recorded in
``runs/01_trial_place.rst``.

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
face east is mirrored (MY). Each macro has a 2 um halo, and each pin face
looks into a channel of 20 um clear of the halos, which leaves room for
about five hold buffers on every memory input.

Outline
=======

The core is sized from the cells, the scan flops' extra area, the taps and
the macros at 53% and an aspect of 2:1, and is then grown to what the
macro arrangement needs.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis
     - 3,755.8 um2
   * - scan swap
     - +450.7 um2
   * - taps
     - about 3,080 cells
   * - macros
     - 10,611.7 um2
   * - width needed by the macro columns
     - 255.7 um
   * - height needed (window column, ingress, strip)
     - 119.6 um
   * - core
     - 255.7 x 119.6 um (aspect 2.14)

The height is set by the window column: two 46.8 um macros with their
halos (97.6 um), the ingress rows below them and the 10 um port strip. The
width is set by the seven macro columns and their channels. The macros
alone therefore fix a core of about 30,590 um2, which holds 53% only with
about 5,600 um2 of placed cells. The RTL gives 4,570 um2 after placement,
so placement reads 49.5%. The clock tree and the hold buffers at the
memory inputs add about three points, which brings the final layout near
the target, and the floorplan check allows four points either side at
placement.

The two window copies stand as two columns of two (``u_win0_even`` over
``u_win1_even``, mirrored, facing ``u_win0_odd`` over ``u_win1_odd``)
across the search channel. The script also sizes the other arrangement,
facing pairs in a row, and keeps the one nearer the target. Every macro is
flush with the core's north edge.

Port strip
==========

A strip 10 um deep along the south edge holds the port registers of the
three streams with their port, clock and hold buffers and taps, and no
other logic. The 233 south pins (page stream, then tokens, then the
histogram, bit 0 westmost in each bus) spread over the whole edge. The
ring input pins are on the west edge and the ring output pins on the east
edge, next to the ring node's input and output registers. The clock,
reset and scan pins are at the centre of the north edge.

Power grid
==========

Rails on M1 and M2 follow the rows. A mesh of straps on M8 and M9 covers
the core, with stacked vias down to the rails and to the macros' M4
supply pins. The block's supply pins are its M9 straps. Signals use M2 to
M7.
