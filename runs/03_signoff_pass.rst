=====================================
Run 03: whole sign-off passes
=====================================

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on commit c517d08 (the
memory grid's via stacks cut to two columns, the crossings listed),
from the placed layout through the routed GDS, the whole sign-off run and
the project's checks on the routed netlist. It took 28 minutes 19
seconds, of which the sign-off command took about 20.

The sign-off command gave its verdict on every check:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 204 s
   PASS  slack        36 of 36 items passed, 294 s
   PASS  drc          3 of 3 items passed, 1140 s
   PASS  ir           2 of 2 items passed, 1199 s
   SIGNOFF PASS psel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/excerpts/03_signoff.txt`` holds every check's line. The run wrote
``runs/signoff.csv``. Of the project's own checks on the routed design,
the equivalence, four-state, scan-shift, SLVT-share, floorplan and margin
checks passed, and each bad-input target failed as it must once the
equivalence check's bad input was taught to pass through the port buffer
that now drives ``hist_valid`` (the equivalence bad-input target rerun alone on
``CHECK_STAGE=11_route``: NOT-EQUIVALENT in 66 s). The correlation check
failed on every layer's capacitance (``runs/correlation.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - setup at SS
     - +183.5 ps
     - +198.7 ps
   * - hold (worst corner)
     - +9.9 ps
     - +14.6 ps
   * - DRC classes beyond a stock block's
     - 1 (56 markers)
     - 0
   * - IR drop, VDD
     - 1.33%
     - 1.52%
   * - placed cells
     - 30,368
     - 30,288
   * - utilization
     - 50.1%
     - 50.1%
   * - power on the workload (TT)
     - 56.0 mW
     - 56.0 mW
   * - layer R against extraction
     - up to 53% high
     - within 2.4%

The block is still not signed off in the project's sense, because the
capacitance correlation and the 53% utilization are missed. The memory
timing and power rest on typical-only views, so those figures are
estimates.
