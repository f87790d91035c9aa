===============================================
Run 02: first routed layout and whole sign-off
===============================================

The layout of run 01 taken through the clock trees, hold repair, global
and detailed routing and the GDS merge (``make gds THREADS=4``, about
four minutes after placement), then ``signoff run signoff/psel.toml -j 10``
on the routed DEF and GDS of commit 34bb0ab. The run took
18 minutes 28 seconds.

Every check but two passed on its figures: setup +183.5 ps at SS, hold
+9.9 ps at FF, clock skew 17.8 ps, clock slew 33.5 ps, IR drop 1.33% on
VDD, 0 router violations, LVS clean, gate simulation of all ten runs on
both netlists, equivalence and the RTL match, mutants and coverage. The
verdict was FAIL because the pending list still named those checks,
which the command rejects once they pass.

DRC found one class of error that stock blocks don't have:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1068 s
           fail rule/M7.W.2: 56 of 'Max. horizontal width of M7 : 640nm' at (164.16, 51.77) ...

An earlier DRC, on the layout of commit 54b6d15 before the grid change of
commit 34bb0ab, had 2,512 M7.W.2 markers on the core grid's via stacks (seven
cuts at 0.114 um make a 716 nm pad) and 161 V6.S.1-2-3 markers on the
memory grid's wide-cut vias (34 nm apart). Six columns on the core stacks
and a cut pitch of 0.34 um across the wide M6 straps cleared both, except
on the memory stacks, whose three columns at 0.34 um still make a 712 nm
pad. Those now have two columns.

The crossing check listed the eight crossings the bridge and the reset
synchronizers make; they are now entered in ``signoff/psel.toml``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS (func)
     - +183.5 ps
   * - hold at FF (func and scan_shift)
     - +9.9 ps, ``scan_in[5]`` to its first scan flop
   * - placed cells (taps excluded)
     - 30,368
   * - utilization
     - 50.1%
   * - power on the workload at TT
     - 56.0 mW, of which 47.2 mW is the macros' (estimate)
   * - IR drop
     - 1.33% VDD, 1.01% VSS
   * - wire length
     - 320,470 um

This record first said that the 47.2 mW was the 2 mW taken for each
macro. Ten macros at 2 mW make 20 mW. The rest is the macros' own
Liberty power on the workload, which the power report's per-instance
file gives: 27.2 mW in run 10, the first run whose file was read for
this. Run 02's file was not kept, so its own split is not known.
