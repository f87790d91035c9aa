====
Runs
====

One row for each run that decided something. Slack is at SS with 40 ps
of uncertainty and 5% derates. Figures that rest on the memories'
typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `01 <01_trial_place.rst>`_
     - 0b50daa
     - placement, repaired at SS
     - +117.9
     - 0
     - not run
     - not routed
     - not run
     - 15,156 (cells, taps, macros)
