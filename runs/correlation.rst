==========================================
Layer RC correlation on the routed block
==========================================

The flow estimates wire parasitics before routing with one R and one C per
um for each routing layer, which ``build/tech/asap7/rc.tcl`` gives to
``set_layer_rc``. The specification asks that these values lie within 5% of
extraction on this block's routed nets, for every signal layer (M2 to M7).
This record compares them with the sign-off extraction of the first routed
layout.

What was run
============

The routed DEF is ``build/psel/11_route/psel.def`` as built at 19:15 UTC on
2026-12-20 (sha256 ``75f0f0a8bbb5...``), from the working tree on commit
3e4cdb6 with the clock tree and routing steps still being finished. The
sign-off tool extracted it with the kit's rules::

   signoff run signoff/psel.toml --only parasitics,slack --out build/signoff/records -j 4
   python3 scripts/rc_correlation.py --rc build/tech/asap7/rc.tcl \
       --def build/psel/11_route/psel.def --spef build/signoff/records/parasitics/SS.spef

The extraction wrote ``SS.spef``, ``TT.spef`` and ``FF.spef``, which are
byte for byte the same because ASAP7 ships one set of extraction rules.
The SPEF header states ``PIN_CAP NONE``, so a net's total capacitance is
its wire and via capacitance (ground and coupling) and holds no pin
capacitance.

How the script compares
=======================

The script reads each net's wiring from the DEF (centreline length per
layer, vias counted by cut layer) and each net's total capacitance and sum
of resistors from the SPEF. A net counts for a layer when 90% or more of
its wire lies on that layer. Supply nets and the nine clock nets that are
routed with the clock tree's non-default rule are left out. The wire on the
other layers (at most 10%) and the vias are taken off at the flow's own
values, for example 17.2 ohm for each V1, V2 or V3 cut.

The extracted value per um is the selected nets' total over their total
length on the layer. A layer passes when both R and C are within 5%, and
needs at least 30 nets whose lengths span a factor of three. Any line of the
inputs that the script can't read, or a routed net with no parasitics, fails
the whole run. The script also prints two figures that it does not judge:
the least-squares slope over the same nets (``fit``) and a joint fit of
every routed signal net against its length on all six layers (``all``).

Results
=======

C is in fF/um and R in ohm/um. The estimate is ``rc.tcl``, the extraction
is ``ext``.

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - C est
     - C ext
     - C error
     - R est
     - R ext
     - R error
     - verdict
   * - M2
     - 1,775
     - 0.1845
     - 0.1345
     - +37.2%
     - 46.23
     - 30.26
     - +52.8%
     - FAIL
   * - M3
     - 2,617
     - 0.1540
     - 0.1406
     - +9.5%
     - 36.33
     - 31.20
     - +16.4%
     - FAIL
   * - M4
     - 701
     - 0.1894
     - 0.1634
     - +15.9%
     - 20.31
     - 17.70
     - +14.7%
     - FAIL
   * - M5
     - 192
     - 0.1716
     - 0.1207
     - +42.1%
     - 19.30
     - 18.91
     - +2.0%
     - FAIL
   * - M6
     - 48
     - 0.1761
     - 0.1695
     - +3.9%
     - 11.86
     - 11.75
     - +1.0%
     - PASS
   * - M7
     - 17
     - 0.1470
     - none
     - none
     - 12.53
     - none
     - none
     - FAIL, 17 nets

The cross-check figures, from the same run:

.. list-table::
   :header-rows: 1

   * - layer
     - C fit
     - C all
     - R fit
     - R all
     - R in the extraction rules
   * - M2
     - 0.1168
     - 0.1977
     - 29.65
     - 30.76
     - 29.71
   * - M3
     - 0.1294
     - 0.1406
     - 30.81
     - 32.15
     - 31.29
   * - M4
     - 0.1329
     - 0.1645
     - 17.67
     - 18.21
     - 18.04
   * - M5
     - 0.1510
     - 0.1662
     - 18.82
     - 19.10
     - 18.99
   * - M6
     - 0.0940
     - 0.1679
     - 11.63
     - 11.98
     - 11.88
   * - M7
     - none
     - 0.1874
     - none
     - 12.64
     - 12.51

The last column is the first resistance entry (minimum width, no
neighbours) of each layer in the kit's ``rcx_patterns.rules``, read by hand.

Verdict
=======

The target is not met. Only M6 passes, and M7 can't be judged.

Resistance is the clearer case. All three ways of measuring R agree within
about 4% with each other and with the rules file, so the method holds for
R. The flow's values are the platform's ``setRC.tcl`` figures, which lie
15% to 53% above the extracted R on M2 to M4. The technology set-up already
reads the rules' resistance for M8 and M9. The same reading for M2 to M6
would come within 2% of the extracted ratio.

Capacitance depends on the neighbours more than on the layer. Listed net
by net from the same DEF and SPEF, the 48 M6 nets range from 0.09 to
0.26 fF/um, the highest on the bus
wires that run side by side. The three measures therefore disagree on C
(on M2 they lie between 0.117 and 0.198 fF/um). On M2, M3 and M4 all three
put the flow's C more than 5% away from extraction, so those layers fail
under any of them. M5 passes on the joint fit (+3.2%) and fails on the
other two, and M6 passes on the ratio and the joint fit but not on the
slope. The verdict uses the ratio over the selected nets, because a slope over
lengths that cluster (most M6 nets are 35 to 45 um long) follows the
scatter more than the layer. Over all routed signal nets together, the
flow's C gives 4.1% more capacitance than the extraction and its R 15.6%
more wire resistance (the script's last line before the verdict), so the
estimate is pessimistic overall.

The fix belongs in the technology set-up of the flow library, which this
record does not change: layer R from the rules file, and layer C from the
rules at a typical neighbour density, checked again by this script on the
next routed run.

Negative test
=============

``tests/cases/rc_bad/rc.tcl`` is read after the real ``rc.tcl`` and raises
the M6 capacitance by a factor of 1.2 (0.2114 fF/um)::

   python3 scripts/rc_correlation.py --rc build/tech/asap7/rc.tcl --rc tests/cases/rc_bad/rc.tcl \
       --def build/psel/11_route/psel.def --spef build/signoff/records/parasitics/SS.spef

M6, the only passing layer, then fails with ``FAIL C error +24.7%, over 5%``
and the script exits 1. A SPEF cut off in the middle of a net, with a
stray line added, stopped the script with ``FAIL cannot check: ...
cannot read ...`` and exit 1.

What is not checked
===================

- M7 has 17 nets with 90% of their wire on it, below the 30 that the
  script needs, so it fails without a figure. Most M7 wire belongs to nets
  that also run on M2 to M6.
- The selected nets hold a small part of each layer's wire (on M6, 2,082
  of 49,377 um), and short, local nets dominate M2 and M3.
- M1, via resistance and via capacitance are not correlated. The flow's M1
  capacitance is a placeholder (1e-10).
- The nine clock nets on the non-default rule, and the ``set_wire_rc``
  averages that placement uses before any layer is assigned, are not
  compared.
- The router's patches (``RECT`` in the DEF) add no length.
- There is one routed run. Its layout was still changing while the clock
  tree and routing steps were being finished, so the figures hold for the
  DEF named above only.

Run 03: resistance from the extraction rules
============================================

After the first record, the technology set-up took every routing layer's
resistance from the kit's extraction rules instead of the platform's
set-up (commit 34bb0ab). ``make signoff`` on commit c517d08 (run 03)
repeated the comparison on the signing layout:

.. code-block:: text

   layer   nets   length um   C est   C ext   error   R est   R ext   error  verdict
   M2      1800    0.1-83.5  0.1845  0.1308  +41.1%   29.71   30.44   -2.4%  FAIL C error +41.1%, over 5%
   M3      2720    0.1-42.7  0.1540  0.1379  +11.6%   31.29   31.94   -2.1%  FAIL C error +11.6%, over 5%
   M4       778    1.0-70.2  0.1894  0.1642  +15.4%   18.04   18.28   -1.3%  FAIL C error +15.4%, over 5%
   M5       223    3.9-79.7  0.1716  0.1298  +32.2%   18.99   19.15   -0.8%  FAIL C error +32.2%, over 5%
   M6        39  22.5-102.1  0.1761  0.1543  +14.2%   11.88   12.01   -1.1%  FAIL C error +14.2%, over 5%
   M7        18              0.1470                   12.51                  FAIL 18 nets, fewer than 30

Every layer's resistance now lies within 2.4% of extraction. The
capacitance is still the platform's and lies 11.6 to 41.1% above
extraction on the single-layer nets, so the correlation target is not
met and stays in ``signoff/pending``. Note that the extracted
capacitance per um depends on the neighbours. The single-layer nets, most
of them short and lightly coupled, read lower than the joint fit over all
routed signal nets that the script also prints (0.145 to 0.193 fF/um on
M2 to M6). Taking C from the rules at
a stated neighbour density is the next step in the flow library, and it
must be judged on this record before it lands. M7 carries too few nets to
judge.
