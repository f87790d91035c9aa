=================
Integration notes
=================

psel is placed sixteen times on the chip, all on one register ring. This
page lists what the chip team needs beyond the views and the port
definitions in ``doc/interface.rst``.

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
the engine and the entropy coder allows. The block's own trees, as the
release run (run 09) measured them from the clock pins:

===================================== ======== ======== ========
figure                                SS       TT       FF
===================================== ======== ======== ========
``clk`` mean arrival at the registers 198.7 ps 149.3 ps 121.9 ps
``ring_clk`` mean arrival             131.3 ps 98.0 ps  79.9 ps
===================================== ======== ======== ========

The ``clk`` skew at SS was 21.4 ps over all registers and 10.7 ps over the
port registers, and the worst clock slew 34.9 ps. The timing models carry
the same latencies, so a chip tree that balances to the models delays the
block's clock pins by about these figures less its own leaves.

Power
=====

The block's supply pins are its M9 straps, 30 on each net at an 8 um
pitch. On the workload at TT the block draws 55.96 mW (run 09), so each
rail carries about 80 mA at 0.70 V. Of that power, 47.2 mW is the 2 mW
that the specification takes for each macro, 4.9 mW is in the registers, 2.1 mW in the clock trees and
1.3 mW is leakage. The static drop limit of 2% per rail is the block's
own, measured from the M9 pins with each net fed over all its pin shapes:
run 09 read 1.82% (12.8 mV) on VDD and 1.56% on VSS, worst at
``u_seg_hist``. The drop of the chip's grid down to the M9 pins comes on
top of it, so the chip team must budget its own grid for the rest of the
supply tolerance. Power and drop rest on the typical-only memory views and
on activity from a simulation without cell delays, so they are estimates.

Ring
====

The ring master keeps at most one request outstanding on the whole ring.
A request is addressed by its hop count, so the engines need no strap
pins, and an engine's position on the ring is its address.

Entropy coder
=============

The coder must drop a page that has no ``tok_last`` before the next first
token, and a held page with any part of its histogram when a first token
arrives before that page's ``hist_last``. Both happen only after a reset
of ``rst_n`` in one engine.

Hand-off views
==============

A chip reads psel through the views under ``views/``: the LEF abstract
``psel.lef`` and a Liberty timing model for each corner (``psel_SS.lib``,
``psel_TT.lib``, ``psel_FF.lib``). They are generated files. ``make views``
writes them with ``flow/common/views.tcl`` from the routed database, one
corner in each session, and each carries a first line that names that
script. The sign-off's rebuilt check compares the committed copies with the
ones just built, so a layout change that moves a view fails sign-off until
the views are committed again. The netlist, the SPEF of each corner and the
GDS stay in ``build/psel/14_views`` and ``13_gds``.

Each model covers the functional mode on extracted parasitics, written from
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
       22.3% of the block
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
from the block's lower left corner (244.890 x 124.470 um) in the release
layout.

======================= ===== ===== ===== =================
pins                    edge  layer count from .. to (um)
======================= ===== ===== ===== =================
``page_data[127:0]``    south M5    128   10.668 .. 139.980
``page_valid``          south M5    1     140.988
``page_last``           south M5    1     141.996
``page_ready``          south M5    1     143.004
``tok_data[31:0]``      south M5    32    146.460 .. 203.052
``tok_valid``           south M5    1     204.876
``tok_last``            south M5    1     206.700
``tok_ready``           south M5    1     208.524
``hist_data[63:0]``     south M5    64    211.644 .. 239.196
``hist_valid``          south M5    1     239.628
``hist_last``           south M5    1     240.060
``hist_ready``          south M5    1     240.492
``clk``                 north M5    1     169.500
``rst_n``               north M5    1     170.508
``scan_en``             north M5    1     171.516
``scan_in[7:0]``        north M5    8     172.476 .. 179.484
``scan_out[7:0]``       north M5    8     180.492 .. 187.500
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
layout (run 08, ``make handoff-check``, section Hand-off check), in ps.

========== ========================= ======== ===== ======== ======== ======= =======
reset      synchronizer              clock    bound internal internal latency latency
                                                    SS       FF       SS      FF
========== ========================= ======== ===== ======== ======== ======= =======
rst_n      ``u_rst_sync``            clk      1250  144.5    74.8     173.1   107.0
rst_n      ``u_rst_sync_ring``       ring_clk 1250  105.4    53.5     104.4   67.9
ring_rst_n ``u_ring_rst_sync``       ring_clk 5000  155.2    73.3     103.8   68.1
ring_rst_n ``u_ring_rst_sync_clk``   clk      5000  150.9    71.6     174.3   108.6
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

    set_max_delay 1076 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
    set_max_delay 1145 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
    set_max_delay 4896 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
    set_max_delay 4825 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]

The SS latencies are the larger, so these bounds hold at FF as well. They
must be worked out again from each new set of views. Timed by hand at that
level with run 03's models, in place of its own reset bounds, the bounds of
that layout required each pin 2 to 13 ps earlier than the block needs at SS,
and 42 to 71 ps earlier at FF. This was not repeated on the release views.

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
load on every net that the block drives.

The check then does three things.

1. ``handoff/check_abstract.py`` reads the abstract against the pin map of
   ``flow/psel/setup.tcl``. It checks each pin's edge, layer and order, that
   M1 to M7 are blocked everywhere but at the pin openings, that M8 is
   blocked under every M9 strap, and that the supply pins are M9 straps only.
   It then reads the level's routed DEF and checks that a route reaches every
   signal pin of the block.
2. ``handoff/time_block.tcl`` times the routed block with its own SDC and its
   extracted SPEF, and ``handoff/time_top.tcl`` times the routed level with
   the model, each at SS and at FF in a session of its own.
3. ``handoff/compare.py`` compares the worst setup and hold slack of each port
   group, of each pin and of each reset synchronizer, and fails when a figure
   differs by more than the tolerance or is missing on one side.

The model knows nothing of the block's port budgets, so the level's own
register-to-register slack says little about them. We therefore turn each
budget into the path it stands for. For an input, the model's requirement
at the pin, counted from the block's clock pin, is set against the arrival
that the budget allows at the port (the input delay from the mean clock
arrival, plus the driving cell). For an output, the block's requirement at
its port is set against the model's arrival at the pin. The block's times
count from behind the driving cell of its clock port (17.7 ps late and
15.3 ps early at SS, 6.8 and 6.0 ps at FF), which the model's clock pin lacks,
so that delay is added to the model's side.

The resets are compared by synchronizer. The level applies the block's reset
bounds as they stand, so it reads each reset loose by the synchronizer's
clock latency (section Reset pins). The block's side reports, for each reset
path, its slack, the delay of the driving cell at the reset port and the
synchronizer's early clock latency. The level's requirement at the pin is
lowered by that latency, less the clock port's early driving cell delay, and
by the reset port's driving cell, which gives the model's slack in the
block's own terms.

The level's input registers stand where its placer put them, up to 70 um
from the pins that they drive, so the level's slews at the block's pins (57
to 69 ps on the ``page_data`` pins at SS) are far slower than the 16 ps that
the block sees behind the BUFx4 of its budgets. The model's arcs are tables
in that slew, and on the closing layout one ``page_data`` pin's hold then
differed by 25.5 ps. ``handoff/time_block.tcl`` therefore reports the slew at
each of the block's input ports, and ``handoff/time_top.tcl`` assigns it to
the model's pin (``set_assigned_transition``), so that both sides are read
at the block's own conditions. A chip that drives the pins more slowly must
time the model at its own slews, which is what the model is for.

The tolerance is 25 ps either way, on every group, on every pin and on every
reset synchronizer, about 5% of the 500 ps of clock latency and port path at
SS. The setup and hold arcs carry the block's derates (section Hand-off
views), and the slews are now the block's, so what remains is the model's
table interpolation and the clock pins' slew (48 ps on ``clk`` behind the
block's BUFx4, 26 ps at the level).

Results
-------

These figures come from ``make handoff-check`` at four threads, on the views
of the release layout (run 08, whose flow is the same as the build that
made these figures). The check took 58 s once the level's layout was made.
Slack is in ps. "Model" is the model's slack against the block's budget, as
described above, and the difference is model minus block. Neither side times
hold on the resets, since both carry the block's false path.

====== ============= ===== ======== ======== ====== ========================
corner group         check block    model    diff   worst pin
====== ============= ===== ======== ======== ====== ========================
SS     page in       setup 249.9    255.4    +5.5   +7.4 page_data[64]
SS     page in       hold  75.5     76.3     +0.8   +1.1 page_data[0]
SS     page out      setup 428.2    426.4    -1.8   -1.8 page_ready
SS     page out      hold  149.0    149.5    +0.5   +0.5 page_ready
SS     tok in        setup 271.5    273.9    +2.4   +2.4 tok_ready
SS     tok in        hold  81.7     82.5     +0.8   +0.8 tok_ready
SS     tok out       setup 361.4    359.3    -2.2   -3.7 tok_data[3]
SS     tok out       hold  96.5     97.1     +0.6   +2.3 tok_data[4]
SS     hist in       setup 217.9    218.7    +0.8   +0.8 hist_ready
SS     hist in       hold  78.6     79.5     +0.9   +0.9 hist_ready
SS     hist out      setup 287.2    285.3    -1.9   -3.9 hist_data[36]
SS     hist out      hold  104.8    105.4    +0.6   +1.4 hist_valid
SS     ring_in in    setup 2478.4   2487.3   +8.9   +15.6 ring_in_data[23]
SS     ring_in in    hold  35.4     39.0     +3.6   -7.4 ring_in_data[23]
SS     ring_out out  setup 2318.4   2318.5   +0.1   +1.1 ring_out_data[21]
SS     ring_out out  hold  172.7    171.5    -1.2   -1.5 ring_out_data[21]
SS     resets in     setup 1103.9   1103.7   -0.2   -2.9 ring_rst_n
SS     scan in       setup 623.8    643.3    +19.5  +21.9 scan_in[2]
SS     scan in       hold  44.6     33.3     -11.3  -11.3 scan_in[1]
SS     scan out      setup 656.1    655.0    -1.2   -2.0 scan_out[3]
SS     scan out      hold  106.1    106.6    +0.4   -1.5 scan_out[7]
FF     page in       setup 471.5    475.0    +3.5   +4.4 page_data[64]
FF     page in       hold  27.6     28.3     +0.8   +1.0 page_data[0]
FF     page out      setup 574.2    572.8    -1.4   -1.4 page_ready
FF     page out      hold  61.6     62.3     +0.7   +0.7 page_ready
FF     tok in        setup 490.5    493.5    +3.1   +3.1 tok_ready
FF     tok in        hold  33.1     33.9     +0.8   +0.8 tok_ready
FF     tok out       setup 543.3    542.0    -1.3   -2.3 tok_data[4]
FF     tok out       hold  39.4     40.1     +0.7   +1.7 tok_data[3]
FF     hist in       setup 387.8    390.7    +3.0   +3.0 hist_ready
FF     hist in       hold  31.3     32.2     +0.9   +0.9 hist_ready
FF     hist out      setup 437.5    436.4    -1.1   -2.3 hist_data[36]
FF     hist out      hold  39.4     40.0     +0.6   +1.1 hist_valid
FF     ring_in in    setup 2596.5   2600.6   +4.0   +6.4 ring_in_data[23]
FF     ring_in in    hold  18.1     17.6     -0.5   -2.3 ring_in_data[23]
FF     ring_out out  setup 2531.2   2530.9   -0.3   -0.6 ring_out_data[18]
FF     ring_out out  hold  86.4     86.5     +0.1   -0.3 ring_out_data[4]
FF     resets in     setup 1174.4   1174.6   +0.2   -1.1 ring_rst_n
FF     scan in       setup 762.7    771.5    +8.8   +9.2 scan_in[1]
FF     scan in       hold  19.8     16.6     -3.2   -3.2 scan_in[1]
FF     scan out      setup 775.6    774.1    -1.5   -1.5 scan_out[0]
FF     scan out      hold  39.1     39.7     +0.6   +1.0 scan_out[1]
====== ============= ===== ======== ======== ====== ========================

The outputs, the stream inputs and the ring ports agree within 16 ps on every
pin, most within 4 ps. The scan inputs differ most, the model reading setup
up to 21.9 ps looser and hold up to 11.3 ps tighter at SS. These ports carry
shift data only and are idle in the functional mode, where ``scan_en`` holds
their paths off the registers' data pins, and their difference was not taken
apart.

The resets are compared by synchronizer. Slack and delays are in ps, and
"in block" and "in model" are the delays from the pin to the synchronizer
with its setup.

====== ========== ======== ====== ====== ===== ======== ======== =======
corner reset      clock    block  model  diff  in block in model latency
====== ========== ======== ====== ====== ===== ======== ======== =======
SS     ring_rst_n clk      4834.9 4834.0 -1.0  150.9    151.8    174.3
SS     ring_rst_n ring_clk 4830.6 4827.7 -2.9  155.2    158.1    103.8
SS     rst_n      clk      1103.9 1103.7 -0.2  144.5    144.7    173.1
SS     rst_n      ring_clk 1143.0 1140.8 -2.2  105.4    107.6    104.4
FF     ring_rst_n clk      4922.9 4922.8 -0.0  71.6     71.6     108.6
FF     ring_rst_n ring_clk 4921.1 4920.1 -1.1  73.3     74.4     68.1
FF     rst_n      clk      1174.4 1174.6 +0.2  74.8     74.7     107.0
FF     rst_n      ring_clk 1195.7 1194.8 -0.9  53.5     54.4     67.9
====== ========== ======== ====== ====== ===== ======== ======== =======

With the slews assigned, the resets agree within 3 ps. Before the slews
were assigned, on run 03's views, they differed by up to 12.9 ps, of which
about 9 ps came from the 95 ps slew at the level's ``ring_rst_n`` pin.
Before the conversion by the synchronizer's latency the level read ``rst_n``
139.6 ps looser than the block at SS and 84.5 ps at FF, and ``ring_rst_n``
28.7 and 31.7 ps looser, which is each synchronizer's latency less the
level's longer path to the pin and the slew.

Every data port is timed against one clock in the model, and the crossings
between ``clk`` and ``ring_clk`` lie inside the block. The model writer drops
the crossings' bounds, whose ``-to`` it cannot keep, but no port path
depends on them. ``scan_en`` has no arc, because the functional mode holds it
at 0. The level's own timing after routing was +695.3 ps setup and +41.1 ps
hold at SS, and +953.3 and +18.6 ps at FF, with no router violation.

The check is seen to fail on bad inputs. ``make handoff-check-bad`` takes
the setup arc of ``page_valid`` out of the SS model and fails with
``FAIL SS setup page_valid: block 249.9, model -``. It then takes the setup
arc of ``rst_n`` against ``clk`` out of another copy and fails with
``FAIL SS setup rst_n to clk: bounded at the block only``, and on the
``rst_n`` pin, whose worst model slack is then the ``ring_clk`` one
(+37.0 ps). ``make handoff-abstract-bad`` moves ``ring_in_valid`` to M5 and opens M6 over the
east half of the block, and the abstract check reports three problems (the
pin, the opening in M4 that the moved pin leaves, and M6).

The check covers SS and FF only. The TT model is compared with its rebuild by
the sign-off, but no level loads it, and there is no model of the
``scan_shift`` mode.
