=========================================
The second die's base psel_b0 (open)
=========================================

psel_b0 is psel_a1's function, with the saturation of ``FRAME_ERRORS``
in the RTL rather than on spare cells, and ``REVISION`` reading 0x00B0
from the same ``psel_tiebit`` cells (bits 4, 5 and 7 on their tie-high
cells). The plan is in the architecture's section "Derivative psel_b0:
the second die's narrower tile".

The change is two patches in this folder, applied by make to the copy
``build/psel_b0/eco/b0`` after psel_a1's patches (``eco/a1``), with
``patch -p1 --fuzz=0``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - ``rtl/psel_regs.v``: ``METAL_REVISION`` 0x00B0
   * - ``tests.patch``
     - ``tb/psel_tb.sv``: ``REVISION`` expected as 0x00B0, and nothing
       else

What was run
============

On the commit that added this folder, by hand (not yet in CI):

* ``make BLOCK=psel_b0 revision-bench``: the runs ``revision`` and
  ``saturation`` pass on psel_b0's RTL, the race monitor seeing 3 writes
  of ``FRAME_ERRORS`` in a counting cycle.
* The same bench's ``revision`` run on psel_a1's RTL (``make
  BLOCK=psel_b0 revision-bench REVISION_RUNS=+test=revision
  REVISION_BENCH_RTL=<psel_a1's files>``) fails as it must: response
  0x000800a1 to address 08, expected data 00b0.

What is open
============

psel_b0 has no layout yet: no block settings (the 215.0 um tile, its
channels and strap moves), no ``signoff/psel_b0.toml``, no
``revision-netlist`` run on a final netlist, no saturation run on a
netlist, no outline comparison of its own, and no CI step. The README's
section on open work lists them.
