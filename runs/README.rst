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
   * - `02 <02_first_signoff.rst>`_
     - 34bb0ab
     - routed, GDS, whole sign-off
     - +183.5
     - 0
     - +9.9 (FF)
     - 0
     - 56 (M7.W.2)
     - 15,333 (cells, taps, macros)
   * - `03 <03_signoff_pass.rst>`_
     - c517d08
     - routed, GDS, whole sign-off: SIGNOFF PASS
     - +198.7
     - 0
     - +14.6
     - 0
     - 0 beyond stock
     - 15,329 (cells, taps, macros)
