======================================
Run 08: first release candidate
======================================

``make signoff SIGNOFF_FLAGS=--record`` at four threads from an empty build
on commit e8b23a8, which holds the final floorplan, the views rebuilt from
that layout and every fix of run 07. It took 26 minutes. The sign-off
command failed on one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 226 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: hist_valid
   SIGNOFF FAIL psel (not signed off): 28 passed; failed: electrical

Setup repair at global route had remapped the gate behind ``hist_valid``'s
port buffer into a ``NOR2x2`` that drives the port itself. The clock step
gives every bare port a buffer, but nothing checked the ports after the
repairs that follow it. The ECO stage now runs the same port-buffer pass
before its own repairs. On this layout it adds one ``BUFx2`` at the pin and
reroutes two nets, and the electrical and routing checks then pass
(``--only electrical,routing`` on the rebuilt ECO stage). The timing models
changed with it, so the views were committed again for run 09.

Every other check passed: setup +212.2 ps at SS, hold +13.7 ps at FF,
static drop 1.82%, gatesim 12 of 12, drc with no class beyond a stock
block's, mutants 27 of 30 and 17 of 20, die 30,481 um2 against the 30,500
um2 goal, 53.02% utilization. Of the project's scripts, only
``rc-correlation`` failed, on M2 (C -7.4%, R -5.5%), M3 (C +6.1%) and M7
(C -21.1%), as listed in ``signoff/pending``.
