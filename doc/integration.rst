=================
Integration notes
=================

psel is placed sixteen times on the chip, all on one register ring. This
page lists what the chip team needs beyond the views and the port
definitions in ``doc/interface.rst``.

The figures below name run 11 (release 1.2). Run 12 (release 1.3) rebuilt
the same layout and views byte for byte, and its sign-off figures and
hand-off check reports equal run 11's. Run 13 (release 1.4) added the
``CONTROL`` register as a functional ECO on that layout. Its setup slack
moved by 0.2 ps, hold and power not at all, the port-register skew read
13.6 ps, and the hand-off check passed again on its new timing models.
Release 1.4.1 (run 14) is release 1.4's layout and views, rebuilt byte for
byte from a checkout in which the change is a patch (``eco/control``), so
chip integration takes the same files.

Clocks and resets
=================

``clk`` is the LPDDR5 controller's 800 MHz clock, so pages cross no clock
domain between the page buffer, the engines and the entropy coder.
``ring_clk`` (200 MHz) is asynchronous to it. Both reset inputs are
synchronized inside the block in assertion and release, so the chip may
drive them from any domain. Each reset must stay low for at least 20 ns
with both clocks running.

The port budgets are taken from the mean clock arrival at the block's
port registers. The chip's clock tree must deliver ``clk`` to every
engine with the skew that the chip's own budget between the page buffer,
the engine and the entropy coder allows. The block's own trees, as run 11
(``make signoff`` on commit b9152d4, release 1.2) measured them from the
clock pins:

===================================== ======== ======== ========
figure                                SS       TT       FF
===================================== ======== ======== ========
``clk`` mean arrival at the registers 189.3 ps 138.8 ps 110.8 ps
``ring_clk`` mean arrival             122.8 ps 91.7 ps  75.0 ps
===================================== ======== ======== ========

The ``clk`` skew at SS was 23.9 ps over all registers and 13.7 ps over the
port registers, and the worst clock slew 35.0 ps. The timing models carry
the same latencies, so a chip tree that balances to the models delays the
block's clock pins by about these figures less its own leaves.

Power
=====

The block's supply pins are its M9 straps, 30 on each net at an 8 um
pitch. On the workload at TT the block draws 55.99 mW (run 11), so each
rail carries about 80 mA at 0.70 V. The power report splits it as
follows (run 11):

================================================ ========
part                                             mW
================================================ ========
macros, their own Liberty power on the workload  27.24
macros, the 2 mW added to each of the ten        20.00
registers                                        4.94
clock trees                                      2.08
other logic                                      1.73
================================================ ========

The macros' own part is 25.86 mW of internal power, 1.29 mW of leakage
and 0.09 mW of switching on their pins. Leakage of the standard cells is
under 0.01 mW at TT. The static drop limit of 2% per rail is the block's
own, measured from the M9 pins with each net fed over all its pin shapes:
run 11 read 1.83% (12.8 mV) on VDD and 1.56% on VSS, worst at
``u_seg_hist``. The drop of the chip's grid down to the M9 pins comes on
top of it, so the chip team must budget its own grid for the rest of the
supply tolerance. Power and drop rest on the typical-only memory views and
on activity from a simulation without cell delays, so they are estimates.

Ring
====

The ring master keeps at most one request outstanding on the whole ring.
A request is addressed by its hop count, so the engines need no strap
pins, and an engine's position on the ring is its address.

Release 1.4 adds ``CONTROL`` at 0x07 (``doc/interface.rst``, Registers).
Its bit 0, ``FIXED_PASS_A``, makes pass A of every segment price with
Deflate's fixed code. It resets to 0 with ``rst_n`` and keeps its value
through ``ring_rst_n``, so firmware that wants the fixed pass A writes it
after every engine reset. A write while no page is in the engine applies
to the whole next page. Firmware of release 1.3 that read or wrote 0x07
got an error, and now gets the register. After a scan test both resets
must be applied before the engine is used, because a scan shift leaves
``CONTROL`` with shifted data.

Scan
====

The eight chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6
take ``clk`` and chain 7 takes ``ring_clk``. Release 1.4's ECO put the new
``CONTROL`` register into chain 3, after ``u_seq/clear_start``, so the
chains now hold 866, 866, 866, 868, 866, 866, 867 and 118 flops (6,183 in
all, run 13). The tester's patterns must be made again for chain 3, and
every chain still inverts its data at each flop, since the kit's scan
flops have only an inverted output.

Entropy coder
=============

The coder must drop a page that has no ``tok_last`` before the next first
token, and a held page with any part of its histogram when a first token
arrives before that page's ``hist_last``. Both happen only after a reset
of ``rst_n`` in one engine.

Hand-off views
==============

A chip reads psel through the views under ``views/``: the LEF abstract
``psel.lef``, a Liberty timing model of the functional mode for each corner
(``psel_SS.lib``, ``psel_TT.lib``, ``psel_FF.lib``) and one of the scan
shift mode at SS and FF (``psel_scan_shift_SS.lib``,
``psel_scan_shift_FF.lib``). They are generated files. ``make views``
writes them with ``flow/common/views.tcl`` from the routed database, one
mode and corner in each session, and each carries a first line that names
that script and the mode. The sign-off's rebuilt check compares the
committed copies with the ones just built, so a layout change that moves a
view fails sign-off until the views are committed again. The netlist, the SPEF of each corner and the
GDS stay in ``build/psel/14_views`` and ``13_gds``.

Each functional model covers that mode on extracted parasitics, written from
``constraints/psel_func.sdc`` without its ``set_driving_cell`` line. The
model carries the latency of the block's own clock trees, so the chip's tree
builder can balance the block against the chip's registers. Its setup and hold
arcs are written with the block's derates, so the chip must not derate them
again. Timed by hand on the routed database of run 03 at SS, with the
model's constraints and no slew on either pin, the setup arc of
``page_valid`` is the block's late path from the pin to its register plus the
setup, less the register's early clock latency (226.4 ps), and its hold arc
is within 0.4 ps of the late latency plus the hold, less the early path. The
chip applies its own derates to the model's delay arcs, as to any cell.

.. list-table::
   :header-rows: 1

   * - layer
     - content of the abstract
   * - M1 to M7
     - blocked over the whole block, except an opening at each signal pin
       (the pin and two tracks either side, as deep as the pin)
   * - M8
     - blocked under every M9 strap and along the block's own M8 straps,
       22.2% of the block in run 11
   * - M9
     - the supply pins, 30 VDD and 30 VSS straps (0.8 um) across the
       block's height, and nothing else

The views rest on the memories' Liberty, which the kit gives at the typical
corner only, so every slack through a memory and the power of the memories
are estimates (the block's constraints derate the memories' arcs by 10%
each way). The abstract is written from the release layout and the models
from its extraction at each corner.

A chip continues the M9 straps of the block with its own, at the block's
8 um pitch, and keeps its signals off M8 and M9 over the block. The signal
pins stand on the edges and layers below, bit 0 of each bus at the low end
of its run, from west to east on the south and north edges and from south
to north on the west and east edges. Positions are the pin centres in um
from the block's lower left corner (244.944 x 124.470 um) in the release
layout of 1.2 (run 11).

======================= ===== ===== ===== =================
pins                    edge  layer count from .. to (um)
======================= ===== ===== ===== =================
``page_data[127:0]``    south M5    128   10.668 .. 140.028
``page_valid``          south M5    1     141.036
``page_last``           south M5    1     142.044
``page_ready``          south M5    1     143.052
``tok_data[31:0]``      south M5    32    146.508 .. 203.052
``tok_valid``           south M5    1     204.876
``tok_last``            south M5    1     206.700
``tok_ready``           south M5    1     208.524
``hist_data[63:0]``     south M5    64    211.644 .. 239.244
``hist_valid``          south M5    1     239.676
``hist_last``           south M5    1     240.108
``hist_ready``          south M5    1     240.588
``clk``                 north M5    1     169.500
``rst_n``               north M5    1     170.508
``scan_en``             north M5    1     171.516
``scan_in[7:0]``        north M5    8     172.524 .. 179.532
``scan_out[7:0]``       north M5    8     180.540 .. 187.500
``ring_clk``            west  M4    1     23.580
``ring_rst_n``          west  M4    1     26.364
``ring_in_valid``       west  M4    1     29.148
``ring_in_data[31:0]``  west  M4    32    31.980 .. 118.908
``ring_out_valid``      east  M4    1     23.628
``ring_out_data[31:0]`` east  M4    32    26.604 .. 118.812
======================= ===== ===== ===== =================

Reset pins
----------

Each reset enters a two-flop synchronizer in both clock domains. The block
bounds the path from the reset pin to each synchronizer to 1250 ps for
``rst_n`` and 5000 ps for ``ring_rst_n``, counted from the pin with the
clock latency ignored (``constraints/psel_func.sdc``, section Resets). The
chip's own path from its reset source to the pin must therefore fit within
the bound less the block's internal delay below, which is the path from the
pin to the synchronizer plus its setup. The figures come from the release
layout of 1.2 (run 11, ``make handoff-check``, section Hand-off check), in ps.

========== ========================= ======== ===== ======== ======== ======= =======
reset      synchronizer              clock    bound internal internal latency latency
                                                    SS       FF       SS      FF
========== ========================= ======== ===== ======== ======== ======= =======
rst_n      ``u_rst_sync``            clk      1250  135.7    70.7     149.5   89.7
rst_n      ``u_rst_sync_ring``       ring_clk 1250  108.4    56.7     98.0    62.7
ring_rst_n ``u_ring_rst_sync``       ring_clk 5000  155.5    83.9     98.5    63.0
ring_rst_n ``u_ring_rst_sync_clk``   clk      5000  119.2    67.1     152.2   92.5
========== ========================= ======== ===== ======== ======== ======= =======

The models cannot carry such a bound, because a Liberty check always counts
from a clock pin. The model writer turns each bounded path into an ordinary
setup arc against the synchronizer's clock: the late path from the pin to the
synchronizer plus its setup, less the synchronizer's early clock latency, with
the block's derates. In the timing of run 03 at SS, ``rst_n`` against
``clk`` gives 111.4 + 25.6 - 158.5 = -21.5 ps, the first entry of its table,
and ``ring_rst_n`` against ``ring_clk`` gives 76.2 + 49.6 - 108.1 = 17.7 ps. A
model written from that database with the resets as clocked inputs of their
own domain had the same arcs at SS (within 0.01 ps), since an arc does not
depend on the input delay.

A chip that applies the block's bound at its own level, with
``-ignore_clock_latency``, never adds that latency back and reads each reset
loose by the latency column above (the synchronizer's early latency behind
the block's clock pin). It must lower each bound by the latency of the
synchronizer's clock. For a chip whose reset ports drive the pins, as at the
level of the hand-off check, that is::

    set_max_delay 1100 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
    set_max_delay 1152 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
    set_max_delay 4901 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
    set_max_delay 4847 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]

The SS latencies are the larger, so these bounds hold at FF as well. They
must be worked out again from each new set of views. Timed by hand at that
level with run 03's models, in place of its own reset bounds, the bounds of
that layout required each pin 2 to 13 ps earlier than the block needs at SS,
and 42 to 71 ps earlier at FF. This was not repeated on the release views.

Scan shift models
-----------------

The chip times its test mode with the scan shift models. They are written
in the same way from ``constraints/psel_scan_shift.sdc``, without its
``set_driving_cell`` line, on the SPEF that the functional session of the
same corner extracted. In shift both clocks run at 100 MHz with
``scan_en`` at 1, and every data, reset and scan port has a quarter of the
period (2500 ps) outside the block. The chip's shift session reads
``psel_scan_shift_SS.lib`` for setup and ``psel_scan_shift_FF.lib`` for
hold in place of the functional models. Every model defines the cell
``psel``, so a session reads one mode's models and never both. The library
names carry the mode and corner (``psel_SS``, ``psel_scan_shift_SS``).
There is no shift model at TT.

On run 11's routed block the shift models' delay, setup and hold arcs agree
with the functional ones of the same corner within 0.1 ps (0.08 ps at SS and
0.01 ps at FF, every table entry of the committed models compared). The
block's port paths are the same in both modes, and the scan flop's arcs do not
depend on its enable (subsection Scan inputs). What the shift models add are
hold arcs on ``rst_n`` and ``ring_rst_n`` against both clocks. In shift each
reset is an input of its own clock, timed for setup and hold, while the
functional mode bounds it and checks no hold (section Reset pins). A shift
session that read the functional models would therefore leave the resets' hold
untimed.

Hand-off check
==============

``make handoff-check`` loads the committed views where a chip would, in a
small level ``psel_handoff``. The level holds psel as a macro and a register
on each of its 315 data ports. Its only ports are ``clk``, ``ring_clk``,
``rst_n``, ``ring_rst_n`` and ``scan_en``, which go straight to the block.
Each input register takes its data from an output register of its own clock,
so no path of the level crosses between the clocks. The netlist
``handoff/psel_handoff.v`` is generated from the abstract by
``handoff/top_netlist.py``, and the check fails when the two disagree.

The level is laid out by the flow library with the settings in
``flow/psel_handoff/``. The block sits in a ring of rows 12 um deep, placed
so that its M9 straps line up with the level's and its pins stand on the
level's M4 and M5 tracks (at 24.000, 14.160 um). The grid stops short of the
block, so M9 patches join each supply pin to the level's strap in line with
it. The block's clock pins stay on the tree, and the tree builder delays the
level's registers by about the block's internal latency. The level's
constraints (``handoff/psel_handoff.sdc``) are the block's clocks,
uncertainties, derates, reset bounds and crossing bounds, and its 10 fF output
load on every net that the block drives. Its shift constraints
(``handoff/psel_handoff_scan_shift.sdc``) are the block's shift clocks and
crossing bounds, ``scan_en`` at 1, the same load and derates, and an input
delay on each reset port from its own clock (2500 ps late, 0 early), since
the model's reset arcs are only reached from a clocked port. The level is
laid out once, with the functional views, and the shift models are timed on
that layout, because both modes share the abstract.

The check then does three things.

1. ``handoff/check_abstract.py`` reads the abstract against the pin map of
   ``flow/psel/setup.tcl``. It checks each pin's edge, layer and order, that
   M1 to M7 are blocked everywhere but at the pin openings, that M8 is
   blocked under every M9 strap, and that the supply pins are M9 straps only.
   It then reads the level's routed DEF and checks that a route reaches every
   signal pin of the block.
2. ``handoff/time_block.tcl`` times the routed block with its own SDC and its
   extracted SPEF, and ``handoff/time_top.tcl`` times the routed level with
   the model, each in a session of its own. The functional mode is timed at
   SS, TT and FF, and the shift mode at SS and FF with the shift models and
   both sides' shift constraints.
3. ``handoff/compare.py`` compares the worst setup and hold slack of each port
   group, of each pin and of each reset synchronizer, and fails when a figure
   differs by more than the tolerance or is missing on one side. Each mode
   is compared on its own (``build/handoff/compare.txt`` and
   ``compare_scan_shift.txt``), and the check fails if either fails. A shift
   miss is reported with the mode (``FAIL scan_shift SS ...``), and its
   pending row would be ``handoff_scan_shift_`` and the group.

Each session loads the kit's Liberty of its own corner and nothing else,
because a timing model written or read with several corners loaded takes
the slow delays at the fast corner. The level's parasitics are extracted in
each session with the same rules at every corner, as the block's SPEF is, so
its three extractions are identical.

The model knows nothing of the block's port budgets, so the level's own
register-to-register slack says little about them. We therefore turn each
budget into the path it stands for. For an input, the model's requirement at
the pin, counted from the block's clock pin, is set against the arrival that
the budget allows at the port (the input delay from the mean clock arrival,
plus the BUFx4 that drives the port). ``report_arrival`` gives a port's
arrival without that driving cell, so ``handoff/time_block.tcl`` reads the
arrival off the first point of the paths from the port. For an output, the
block's requirement at its port is set against the model's arrival at the pin.
The block's times count from behind the driving cell of its clock port (on
``clk`` 18.4 ps late and 15.9 ps early at SS, 10.7 and 9.3 ps at TT, 6.9 and
6.1 ps at FF in run 11), which the model's clock pin lacks, so that delay is
added to the model's side. The level's input registers share the root of the
clock tree with the block's clock pin, and the level would credit that common
path to each requirement at an input pin (3.1 ps at SS on run 09's layout,
subsection Scan inputs). The block's budgets launch from an ideal clock and
get no such credit, so ``handoff/time_top.tcl`` turns the credit off
(``sta_crpr_enabled``).

The resets are compared by synchronizer. The level applies the block's reset
bounds as they stand, so it reads each reset loose by the synchronizer's
clock latency (section Reset pins). The block's side reports, for each reset
path, its slack, the delay of the driving cell at the reset port and the
synchronizer's early clock latency. The level's requirement at the pin is
lowered by that latency, less the clock port's early driving cell delay, and
by the reset port's driving cell, which gives the model's slack in the
block's own terms.

The level's input registers stand where its placer put them, up to 70 um from
the pins that they drive, so the level's slews at the block's pins (57 to 69
ps on the ``page_data`` pins at SS, on run 03's views) are far slower than the
15 to 17 ps that the block sees behind the BUFx4 of its budgets in run 11. The
model's arcs are tables in that slew, and on the closing layout one
``page_data`` pin's hold then differed by 25.5 ps. ``handoff/time_block.tcl``
therefore reports the slew at each of the block's input ports, and
``handoff/time_top.tcl`` assigns it to the model's pin
(``set_assigned_transition``), so that both sides are read at the block's own
conditions. A chip that drives the pins more slowly must time the model at its
own slews, which is what the model is for.

The tolerance is 25 ps either way, on every group, on every pin and on every
reset synchronizer, about 5% of the 500 ps of clock latency and port path at
SS. The setup and hold arcs carry the block's derates (section Hand-off
views), and the slews are the block's, so what remains on the inputs is the
model's own error (subsection Scan inputs) and on the outputs also the
level's load. The clock pins see about the same slew on both sides (on run
09's layout, 19.2 ps late on ``clk`` at the level at SS and 19.6 ps behind the
block's BUFx4).

Results
-------

These figures come from ``make handoff-check`` at four threads in run 11
(``make signoff`` on commit b9152d4, release 1.2): its routed block and its
SPEF, the committed views, and the level laid out by flow library 1.2 from the
committed netlist and views. By the times of its files, the comparison of both
modes took about 30 s once the level's layout was made. Slack is in ps.
"Model" is the model's slack against the block's budget, as described above,
and the difference is model minus block. Neither side times hold on the
resets, since both carry the block's false path.

====== ============= ===== ======== ======== ====== ========================
corner group         check block    model    diff   worst pin
====== ============= ===== ======== ======== ====== ========================
SS     page in       setup 239.5    232.1    -7.5   -7.5 page_valid
SS     page in       hold  55.7     60.0     +4.3   +4.5 page_data[72]
SS     page out      setup 364.9    366.7    +1.8   +1.8 page_ready
SS     page out      hold  135.6    132.5    -3.1   -3.1 page_ready
SS     tok in        setup 284.1    280.0    -4.1   -4.1 tok_ready
SS     tok in        hold  95.0     99.2     +4.1   +4.1 tok_ready
SS     tok out       setup 380.6    382.4    +1.8   +2.8 tok_data[1]
SS     tok out       hold  93.9     90.8     -3.0   -3.3 tok_data[0]
SS     hist in       setup 225.5    221.5    -4.0   -4.0 hist_ready
SS     hist in       hold  82.5     86.8     +4.3   +4.3 hist_ready
SS     hist out      setup 254.7    256.9    +2.1   +2.3 hist_data[63]
SS     hist out      hold  96.3     93.1     -3.2   -3.6 hist_last
SS     ring_in in    setup 2496.6   2492.7   -3.9   -5.2 ring_in_data[28]
SS     ring_in in    hold  37.6     42.9     +5.3   +5.8 ring_in_data[13]
SS     ring_out out  setup 2305.8   2308.7   +2.9   +3.0 ring_out_data[26]
SS     ring_out out  hold  176.0    172.9    -3.1   -3.2 ring_out_data[21]
SS     resets in     setup 1112.7   1108.9   -3.8   -4.1 ring_rst_n
SS     scan in       setup 659.1    653.0    -6.1   -6.1 scan_in[2]
SS     scan in       hold  44.7     48.9     +4.3   +7.0 scan_in[2]
SS     scan out      setup 642.9    646.0    +3.2   +3.2 scan_out[0]
SS     scan out      hold  103.3    100.0    -3.3   -3.3 scan_out[3]
TT     page in       setup 392.7    388.2    -4.5   -4.5 page_valid
TT     page in       hold  38.9     41.5     +2.6   +2.8 page_data[72]
TT     page out      setup 484.1    485.0    +0.9   +0.9 page_ready
TT     page out      hold  81.3     79.7     -1.6   -1.6 page_ready
TT     tok in        setup 424.4    422.1    -2.3   -2.3 tok_ready
TT     tok in        hold  56.8     59.4     +2.6   +2.6 tok_ready
TT     tok out       setup 493.9    494.8    +0.9   +1.4 tok_data[0]
TT     tok out       hold  61.6     60.0     -1.6   -1.8 tok_data[0]
TT     hist in       setup 337.9    335.6    -2.3   -2.3 hist_ready
TT     hist in       hold  51.1     53.7     +2.6   +2.6 hist_ready
TT     hist out      setup 367.1    368.0    +0.9   +1.2 hist_data[37]
TT     hist out      hold  62.6     61.0     -1.6   -2.1 hist_last
TT     ring_in in    setup 2568.8   2566.7   -2.1   -3.1 ring_in_data[28]
TT     ring_in in    hold  24.1     27.4     +3.3   +3.5 ring_in_data[13]
TT     ring_out out  setup 2442.3   2443.6   +1.3   +1.3 ring_out_data[21]
TT     ring_out out  hold  119.3    118.0    -1.3   -1.5 ring_out_data[21]
TT     resets in     setup 1157.0   1154.8   -2.2   -2.2 ring_rst_n
TT     scan in       setup 725.8    721.9    -3.9   -3.9 scan_in[2]
TT     scan in       hold  32.0     34.5     +2.5   +5.0 scan_in[1]
TT     scan out      setup 715.7    717.0    +1.4   +1.4 scan_out[0]
TT     scan out      hold  73.4     71.6     -1.8   -1.8 scan_out[5]
FF     page in       setup 473.6    471.2    -2.4   -2.4 page_valid
FF     page in       hold  31.0     32.6     +1.6   +1.7 page_data[72]
FF     page out      setup 552.7    552.9    +0.2   +0.2 page_ready
FF     page out      hold  50.0     49.3     -0.7   -0.7 page_ready
FF     tok in        setup 498.5    497.0    -1.4   -1.4 tok_ready
FF     tok in        hold  37.3     38.8     +1.5   +1.5 tok_ready
FF     tok out       setup 559.2    559.5    +0.4   -0.6 tok_data[3]
FF     tok out       hold  40.2     39.3     -0.8   -0.9 tok_data[0]
FF     hist in       setup 399.4    397.9    -1.4   -1.4 hist_ready
FF     hist in       hold  35.1     36.7     +1.6   +1.6 hist_ready
FF     hist out      setup 431.9    432.1    +0.2   +0.6 hist_last
FF     hist out      hold  40.1     39.2     -0.8   -1.1 hist_last
FF     ring_in in    setup 2608.2   2607.0   -1.3   -1.9 ring_in_data[28]
FF     ring_in in    hold  14.3     16.3     +2.0   +2.3 ring_in_data[28]
FF     ring_out out  setup 2518.7   2519.0   +0.3   +0.4 ring_out_data[9]
FF     ring_out out  hold  87.1     86.6     -0.5   -0.7 ring_out_data[21]
FF     resets in     setup 1178.5   1177.2   -1.3   -1.4 ring_rst_n
FF     scan in       setup 761.2    757.7    -3.5   -3.5 scan_in[2]
FF     scan in       hold  24.1     25.7     +1.5   +2.7 scan_in[1]
FF     scan out      setup 759.5    759.7    +0.2   +0.5 scan_out[5]
FF     scan out      hold  47.9     46.9     -1.0   -1.0 scan_out[3]
====== ============= ===== ======== ======== ====== ========================

Every input pin agrees within 7.5 ps at SS (``page_valid`` setup), 5.0 ps at
TT and 3.5 ps at FF, and every output pin within 3.6 ps at any corner. On run
09's layout, with the level laid out again, the model had read ``hist_valid``
setup 19.4 ps tighter than the block at SS: that layout of the level routed
11.8 fF of wire from the pin to its register on top of the 10 fF load of the
level's constraints, where the block's budget has 10 fF in all. In run 11 the
same pin's setup at SS differs by +2.1 ps. The level does not match the
block's load on the outputs as it matches the slews on the inputs, so an
output's figure moves with the level's routing.

The resets are compared by synchronizer. Slack and delays are in ps, and
"in block" and "in model" are the delays from the pin to the synchronizer
with its setup.

====== ========== ======== ====== ====== ===== ======== ======== =======
corner reset      clock    block  model  diff  in block in model latency
====== ========== ======== ====== ====== ===== ======== ======== =======
SS     ring_rst_n clk      4875.9 4871.8 -4.1  119.2    123.3    152.2
SS     ring_rst_n ring_clk 4839.6 4835.6 -4.1  155.5    159.6    98.5
SS     rst_n      clk      1112.7 1108.9 -3.8  135.7    139.5    149.5
SS     rst_n      ring_clk 1140.1 1136.2 -3.8  108.4    112.2    98.0
TT     ring_rst_n clk      4911.2 4908.8 -2.4  85.8     88.2     113.9
TT     ring_rst_n ring_clk 4888.5 4886.2 -2.2  108.5    110.8    75.6
TT     rst_n      clk      1157.0 1154.8 -2.2  92.0     94.2     111.2
TT     rst_n      ring_clk 1174.5 1172.5 -2.0  74.5     76.5     75.2
FF     ring_rst_n clk      4930.8 4929.3 -1.5  67.1     68.6     92.5
FF     ring_rst_n ring_clk 4913.9 4912.6 -1.4  83.9     85.3     63.0
FF     rst_n      clk      1178.5 1177.2 -1.3  70.7     72.0     89.7
FF     rst_n      ring_clk 1192.5 1191.3 -1.2  56.7     57.9     62.7
====== ========== ======== ====== ====== ===== ======== ======== =======

With the slews assigned, the resets agree within 4.1 ps in run 11. Before the
slews were assigned, on run 03's views, they differed by up to 12.9 ps, of
which about 9 ps came from the 95 ps slew at the level's ``ring_rst_n`` pin.
Before the conversion by the synchronizer's latency the level read ``rst_n``
139.6 ps looser than the block at SS and 84.5 ps at FF, and ``ring_rst_n``
28.7 and 31.7 ps looser, which is each synchronizer's latency less the level's
longer path to the pin and the slew.

Every data port is timed against one clock in the model, and the crossings
between ``clk`` and ``ring_clk`` lie inside the block. The model writer drops
the crossings' bounds, whose ``-to`` it cannot keep, but no port path
depends on them. ``scan_en`` has no arc, because the functional mode holds it
at 0. The level takes the library's hold margins, which the kit sets at 12 ps
for the clock tree and 10 ps for the global route. Flow library 1.2 derives
them again at each block's routed density, and in run 11 the level's came to
8 and 6 ps. The clock tree step runs before that, so it still repaired hold
to the kit's 12 ps, and only the global route took the derived 6 ps. The
level's own timing after routing in run 11 was +675.2 ps setup and +41.0 ps
hold at SS, and +951.7 and +16.5 ps at FF, with no router violation.

Scan shift
----------

In run 11 the shift mode was compared at SS and FF on the same routed block
and layout of the level, with the committed shift models, which the
sign-off's rebuilt check found equal to the ones that ``make views`` wrote
from that block. Every group but the resets reads the same difference between
model and block as in the functional table above, to within 0.1 ps, with the
same worst pin. Its hold slack is the same as in the
functional mode, and its setup slack is larger by the longer period and
budgets (6989.5 ps on ``page_valid`` at SS at the least). The resets, which
the functional mode does not time as clocked inputs, read as follows. Slack
is in ps.

====== ========== ===== ======== ======== ====== ==============
corner group      check block    model    diff   worst pin
====== ========== ===== ======== ======== ====== ==============
SS     resets in  setup 7186.9   7183.1   -3.8   -4.1 ring_rst_n
SS     resets in  hold  58.5     62.8     +4.3   +4.5 ring_rst_n
FF     resets in  setup 7318.5   7316.5   -2.0   -2.0 rst_n
FF     resets in  hold  30.8     32.3     +1.5   +1.6 ring_rst_n
====== ========== ===== ======== ======== ====== ==============

Each reset's path into the other clock's synchronizer is a crossing, which
both sides bound to one shift period without clock latency. The check
compares these bounds by synchronizer, as it does the functional reset
bounds, and the delays inside the block are those of the functional table.

====== ========== ======== ====== ====== ===== ======== ======== =======
corner reset      clock    block  model  diff  in block in model latency
====== ========== ======== ====== ====== ===== ======== ======== =======
SS     ring_rst_n clk      7245.2 7241.1 -4.1  119.2    123.3    152.2
SS     rst_n      ring_clk 7186.9 7183.1 -3.8  108.4    112.2    98.0
FF     ring_rst_n clk      7351.6 7350.1 -1.5  67.1     68.5     92.5
FF     rst_n      ring_clk 7318.5 7317.3 -1.2  56.7     58.0     62.7
====== ========== ======== ====== ====== ===== ======== ======== =======

The level's own slack on its reset ports is not judged. Their input delays
count from the ideal clock edge, while the block's budget counts from the mean
clock arrival at its registers, so the level reads the resets' hold at down to
-196.6 ps at SS (``rst_n``) and -133.6 ps at FF in run 11. A chip must hold
each reset in shift for the model's hold arc after the block's clock pin,
which takes in the block's own clock latency.

Several things stay untimed in shift. There is no shift model at TT, so the
check times shift at SS and FF only. ``scan_en`` has no arc in either mode,
because each holds it constant, and no constraint of the block times it
switching between shift and capture. The model writer drops the crossing
bounds, as in the functional mode, and the level applies its own.

Scan inputs
-----------

Before the driving cell was counted into the budget and the common clock
credit was turned off, run 09's check read the ``scan_in`` setup up to
21.9 ps looser than the block at SS, the widest difference of that run, and
the hold up to 11.3 ps tighter. We took ``scan_in[2]`` at SS apart on the
run 09 layout of the block, with the level laid out again as above, where
the difference was 22.2 ps. The path runs from the port over a 13.5 fF
port net to a BUFx4 and on to the scan input of
``u_ingress/even_beat_q[48]``. Both sides time it in the functional mode
(``constraints/psel_func.sdc``, the model's copy of it, and
``handoff/psel_handoff.sdc``) with ``scan_en`` at 0. The scan flop's setup
arc on its scan input has an unconditioned entry that stays timed with the
enable at 0, so both sides time the same check. The shift models have the
same arcs on the scan inputs (subsection Scan shift models). Figures are in
ps, and a positive part makes the model read looser.

.. list-table::
   :header-rows: 1

   * - part of the difference on ``scan_in[2]`` setup at SS
     - ps
   * - the BUFx4 of the budget into the 13.5 fF port net (rise, late),
       left out of the budget's arrival (526.4 at the port, 547.8 in the
       path)
     - +21.4
   * - the level's credit for the clock path common to its register and
       the block's clock pin
     - +3.1
   * - the port net and register timed from a 64.1 ps ramp at the pin, as
       the model is written, against the block behind its BUFx4 (103.0
       against 96.6 from the port to the scan input)
     - -6.5
   * - the model's setup table at 17.5 ps clock and 64.1 ps data slew
       (-48.6) against the block timed with those ramps (-44.3)
     - +4.2
   * - clock pin slew (17.5 on both sides), the capturing register's early
       latency (180.8 and 180.9 from the clock pin), the scan mode
     - 0.0
   * - total, as the check read it
     - +22.2

The first two parts were flaws of the check, and both are gone, which leaves
-2.3 ps on ``scan_in[2]``. Its hold moved from -10.6 to +2.9 ps, since the
BUFx4's early delay (16.6 ps) was left out of the budget in the same way and
the common clock credit had loosened the level's hold by 3.1 ps. The other two
parts belong to the model. Its table entries at 40 and 80 ps of data slew are
3.3 to 3.9 ps looser than the block timed with those ramps, though they agree
at 0 ps, and the linear interpolation between them adds 0.6 ps. Neither slew
lies outside the table's index (0 to 293 ps of data slew and 0 to 319 ps of
clock slew). Without the assigned slew the level's own 102 ps at the pin would
read the setup about 10 ps tighter. The driving cell also explains most of the
offset that the other inputs showed before in the layout above, such as 16.5
ps of the 19.1 ps on ``ring_in_data[23]`` at SS. In run 11 ``scan_in[2]``
reads -6.1 ps on setup and +7.0 ps on hold at SS, the widest scan input both
ways.

Taking rise and fall together, the latest arrival against the earliest
requirement, costs the model at most 0.4 ps against pairing each edge with
its own, on any input pin and corner of run 09's layout. This was not
measured again in run 11.

The check is seen to fail on bad inputs. ``make handoff-check-bad`` takes
the setup arc of ``page_valid`` out of the SS model, with the TT and FF
models as committed, and fails with
``FAIL SS setup page_valid: block 239.5, model -``, and also on the page
group's setup and the pin's hold. It then takes the setup arc of ``rst_n``
against ``clk`` out of another copy and fails with
``FAIL SS setup rst_n to clk: bounded at the block only``. The ``rst_n`` pin
then takes its worst model slack from the ``ring_clk`` arc, which reads only
23.6 ps looser than the block at SS, within the tolerance, so the pin itself
does not fail. A third copy takes the setup arc of ``scan_in[0]`` against
``clk`` out of the SS shift model, with the FF shift model as written, and
the shift comparison fails with
``FAIL scan_shift SS setup scan_in[0]: block 7246.8, model -``, and on the
same pin's hold, since the level then reports no requirement at the pin.
These lines are from run 11. ``make
handoff-abstract-bad`` moves ``ring_in_valid`` to M5 and opens M6 over the
east half of the block, and the abstract check reports three problems (the
pin, the opening in M4 that the moved pin leaves, and M6).

The check covers the functional mode at SS, TT and FF and the scan shift
mode at SS and FF.

Speed grade psel_937
====================

psel_937 is the same block at 937.5 MHz (``doc/plan.rst``, section Speed
grade psel_937). The chip places either grade in the same footprint:
outline, pins, pin order and the M9 supply pins are release 1.4.1's, and
``views/psel_937/psel.lef`` equals ``views/psel.lef`` byte for byte. What
differs is listed here, from run 15 (``runs/15_psel_937.rst``).

==================================== ==================== ====================
item                                 psel (release 1.4.1) psel_937
==================================== ==================== ====================
``clk``                              800 MHz (1.25 ns)    937.5 MHz (1.0666 ns)
``ring_clk``, scan shift             200 MHz, 100 MHz     the same
port budgets                         500, 500, 625 and    the same, in ps
                                     2,250 ps
setup slack at SS                    +225.9 ps            +124.1 ps
hold slack at FF                     +13.4 ps             +13.6 ps
``clk`` mean arrival, SS / TT / FF   see above            198.0 / 148.6 /
                                                          121.4 ps
``ring_clk`` mean arrival            see above            125.2 / 93.5 /
                                                          76.4 ps
port-register skew                   13.6 ps              7.1 ps
power on the workload at TT          55.99 mW             65.43 mW
energy a page (workload of ten)      891 nJ               888 nJ
static drop, VDD / VSS               1.83% / 1.56%        1.27% / 0.97%
                                     (2 mW a macro)       (2.35 mW a macro)
timing models                        ``views/``           ``views/psel_937/``
==================================== ==================== ====================

Each rail carries about 93 mA at 0.70 V on the workload. Power rises with
the clock (1.169 times for 1.172), and the energy of a page stays the
same, because the work does not change. The drop is lower than psel's
although the power is higher, because the grade's memories keep every via
stack from their M6 straps to M9 (``doc/plan.rst``). The chip's grid
continues the same M9 straps in either case.

The grade hands over more than psel: beside the LEF and the five Liberty
models, ``views/psel_937`` holds the routed netlist (``psel.v.gz``), the
SPEF of each corner (``psel_SS.spef.gz`` and so on, compressed) and both
modes' SDCs. The GDS comes from ``make gds BLOCK=psel_937``. The models
carry the grade's clock latencies, so a chip that takes psel_937 must
balance its tree against them and not against psel's.

``make handoff-check BLOCK=psel_937`` runs the hand-off check on the
grade's views, with the level's SDC at the grade's clock
(``handoff/psel_937_handoff.sdc``, written from the level's own by
``scripts/grade_sdc.py``). In run 15's build every port group, pin and
reset synchronizer was within the 25 ps tolerance in both modes, the
largest difference being 4.2 ps (hold of ``scan_in[2]`` at SS).

Low-power revision psel_lp
==========================

psel_lp is psel with its memory clocks and idle register banks gated
(``doc/plan.rst``, section Power recovery psel_lp). The chip places it in
the same footprint: ``views/psel_lp/psel.lef`` equals ``views/psel.lef``
byte for byte, and the ports, pins and cycles are those of psel
(``doc/interface.rst``). What differs is listed here, from run 17
(``runs/17_psel_lp.rst``).

==================================== ==================== ====================
item                                 psel (release 1.4.1) psel_lp
==================================== ==================== ====================
``clk``, ``ring_clk``, scan shift    800, 200 and 100 MHz the same
setup slack at SS                    +225.9 ps            +239.6 ps
hold slack at FF                     +13.4 ps             +15.6 ps
``clk`` mean arrival, SS / TT / FF   see above            218 / 159 / 126 ps
``ring_clk`` mean arrival            see above            115 / 88 / 73 ps
port-register skew                   13.6 ps              15.5 ps
power on the workload at TT          55.99 mW             37.24 mW
energy a page (workload of ten)      891 nJ               593 nJ
static drop, VDD / VSS               1.83% / 1.56%        0.83% / 0.53%
                                     (2 mW a macro)       (2 mW a macro)
power in the TT timing model         none                 1.297 mW leakage,
                                                          44,929 fJ a rising
                                                          ``clk`` edge
timing models                        ``views/``           ``views/psel_lp/``
==================================== ==================== ====================

Each rail carries about 53 mA at 0.70 V on the workload. The drop is less
than half of psel's because the memories' clocks stop and their M6
straps keep every stack to M9, as on psel_937. The chip's grid continues
the same M9 straps.

psel_lp's functional model at TT carries the block's power on the
workload: the leakage as ``cell_leakage_power`` and the rest as the energy
of each rising edge of ``clk`` (``internal_power`` on pin ``clk``), so that
a chip's power tool that reads the model at 800 MHz gets 37.24 mW. It is
the average of the workload of ten pages, not a function of the block's
activity, and the models at SS and FF carry no power. ``make view-power``
checks the model against the signing run. The models also carry psel_lp's
own clock latencies. Its ``clk`` arrives about 29 ps later at SS and 15 ps
later at FF than psel's, because 3,620 of its 6,183 registers sit behind
bank gates (1,280 in psel), so a chip that takes psel_lp must balance its tree
against these models and not against psel's.

Like psel_937, psel_lp hands over its routed netlist, the SPEF of each
corner and both modes' SDCs beside the LEF and the five models, and
``make handoff-check BLOCK=psel_lp`` checks them at the level with psel's
constraints. In run 17 every port group, pin and reset synchronizer was
within the 25 ps tolerance in both modes. Scan patterns must be made
again for psel_lp's netlist, whose chains hold 866, 866, 867, 866, 867,
866, 867 and 118 flops.

Tape-out base psel_a0 and metal-only revision psel_a1
=====================================================

psel_a0 is psel_lp with the ``REVISION`` register and 47 clusters of spare
cells, and psel_a1 is psel_a0 changed in metal alone (``doc/plan.rst``,
section Metal-only ECO readiness psel_a0 and psel_a1). Both take the same
footprint as psel: ``views/psel_a0/psel.lef`` and ``views/psel_a1/psel.lef``
equal ``views/psel.lef`` byte for byte. What differs from psel_lp is
listed here, from runs 19 and 20.

==================================== ==================== ==================== ====================
item                                 psel_lp              psel_a0              psel_a1
==================================== ==================== ==================== ====================
``REVISION`` (0x08)                  refused              0x00A0, read-only    0x00A1, read-only
``FRAME_ERRORS`` at 0xFFFF           wraps to 0x0000      wraps to 0x0000      stays at 0xFFFF
setup slack at SS                    +239.6 ps            +156.4 ps            +156.4 ps
hold slack at FF                     +15.6 ps             +12.4 ps             +12.4 ps
``clk`` mean arrival, SS / TT / FF   218 / 159 / 126 ps   208 / 156 / 127 ps   208 / 156 / 127 ps
``ring_clk`` mean arrival            115 / 88 / 73 ps     123 / 91 / 74 ps     123 / 91 / 74 ps
port-register skew                   15.5 ps              11.3 ps              11.2 ps
power on the workload at TT          37.24 mW             37.25 mW             37.25 mW
static drop, VDD / VSS               0.83% / 0.53%        0.50% / 0.44%        0.50% / 0.44%
scan chains (flops)                  866 to 867, 118      872 to 873, 124      as psel_a0
timing models                        ``views/psel_lp/``   ``views/psel_a0/``   ``views/psel_a1/``
==================================== ==================== ==================== ====================

Software reads ``REVISION`` to tell the metal revision of a part. A write
to it is answered with an error, as for every read-only register, and it
reads the same after either reset. On psel_a1 a framing error that finds
the written or counted value at 0xFFFF leaves it there, so a count that
software sees at 0xFFFF means that many or more dropped pages.

The chains now hold the spare flops (41 on ``clk`` chains, 6 on the
``ring_clk`` chain) and are ordered by clock gate, so scan patterns must be
made again for psel_a0's netlist. psel_a1 keeps psel_a0's chains. The TT
model of each carries 1.297 mW of leakage and 44,945 fJ a rising ``clk``
edge. ``make handoff-check`` passed in both modes for psel_a0 in run 19.

The masks of psel_a1
--------------------

psel_a1 differs from psel_a0 only above the base layers, so a mask order
for it replaces the metal and via masks alone. ``make gds-layers
BLOCK=psel_a1`` reads both GDS files: the 418,389 cell references below
the first metal are the same, and the top cell's own shapes and via
references differ on these layers (run 20):

======= ====== ================================================
layer   GDS    why it changes
======= ====== ================================================
M1      19/0   via landing pads on the spare cells' pins
V1      21/0   vias onto the spare cells' pins and the tie cell
M2      20/0   wires of the 30 rerouted nets
V2      25/0   vias of those nets
M3      30/0   wires
V3      35/0   vias
M4      40/0   wires
V4      45/0   vias
M5      50/0   wires
V5      55/0   vias
M6      60/0   wires
V6      65/0   vias
M7      70/0   wires
======= ====== ================================================

M8, V7, V8 and M9, the supply layers above the signals, and every layer
below M1 are the same.


Second die's base psel_b0
=========================

psel_b0 is psel_a1's function with the saturation in the RTL and
``REVISION`` reading 0x00B0, in the second die's narrower tile
(``doc/plan.rst``, section Derivative psel_b0). Its abstract is
``views/psel_b0/psel.lef``, 214.974 by 124.47 um against psel_a0's
244.944 by 124.47 um, with the same 320 signal pins on the same edges, in
the same order and on the same layers (run 23):

========== ======== =========================================== ===========================================
edge       layer    psel_a0 (``views/psel_a0/psel.lef``)        psel_b0 (``views/psel_b0/psel.lef``)
========== ======== =========================================== ===========================================
south      M5       233 pins, 10.668 to 240.588 um: page        233 pins, 10.620 to 210.636 um: page
                    10.668 to 143.052, tokens 146.508 to        10.620 to 127.020, tokens 130.236 to
                    208.524, histograms 211.644 to 240.588      183.228, histograms 186.204 to 210.636
north      M5       19 pins, 169.500 to 187.500 um, 1.000 um    19 pins, 150.588 to 164.892 um, 0.795 um
                    apart                                       apart
west       M4       35 pins, 23.580 to 118.908 um               the same heights, shapes and layer
east       M4       33 pins at x 244.902, 23.628 to 118.812 um  the same heights and shapes at x 214.932
========== ======== =========================================== ===========================================

The ring pins are not paired for abutment on either build:
``ring_in_valid`` stands at 29.148 um and ``ring_out_valid`` at 23.628 um,
the data pins at 2.804 and 2.974 um pitches, and ``ring_clk`` and
``ring_rst_n`` come from the chip on the west edge. The chip therefore
routes the ring between neighbouring tiles as it does for psel_a0; only
the routes' lengths change with the narrower tile. ``make check-outline
BLOCK=psel_b0`` holds the west and east pins to psel_a0's heights, layers
and shapes and every edge to its order.

==================================== ==================== ====================
item                                 psel_a0              psel_b0
==================================== ==================== ====================
``REVISION`` (0x08)                  0x00A0, read-only    0x00B0, read-only
``FRAME_ERRORS`` at 0xFFFF           wraps to 0x0000      stays at 0xFFFF
setup slack at SS                    +156.4 ps            +139.7 ps
hold slack at FF                     +12.4 ps             +14.2 ps
``clk`` mean arrival, SS / TT / FF   208 / 156 / 127 ps   219 / 164 / 133 ps
``ring_clk`` mean arrival            123 / 91 / 74 ps     139 / 106 / 87 ps
port-register skew                   11.3 ps              8.9 ps
power on the workload at TT          37.25 mW             37.41 mW
static drop, VDD / VSS               0.50% / 0.44%        0.89% / 0.41%
M9 supply pins, VSS / VDD            30 / 30 straps       27 / 26 straps
scan chains (flops)                  872 to 873, 124      872 to 873, 123
timing models                        ``views/psel_a0/``   ``views/psel_b0/``
==================================== ==================== ====================

Scan patterns must be made again for psel_b0's netlist. The TT model
carries 1.295 mW of leakage and 45,140 fJ a rising ``clk`` edge. ``make
handoff-check BLOCK=psel_b0`` passed in run 23.
