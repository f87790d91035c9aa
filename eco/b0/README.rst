=========================================
The second die's base psel_b0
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

Before its layout, by hand on the commit that added this folder: ``make
BLOCK=psel_b0 revision-bench`` passed the runs ``revision`` and
``saturation`` on psel_b0's RTL, the race monitor seeing 3 writes of
``FRAME_ERRORS`` in a counting cycle, and the ``revision`` run on psel_a1's
RTL failed as it must (response 0x000800a1 to address 08, expected data
00b0).

Both are now make targets in CI and in psel_b0's signing run:
``revision-bench`` and ``b0-revision-bad``. In run 23
(``runs/23_psel_b0.rst``) the sign-off's gatesim passed all ten bench runs,
revision and saturation included, on both netlists, and ``make
revision-netlist`` on the final netlist read 0x00B0 as built and 0x00B1
with bit 0 moved to its tie-high cell (``REVISION_NETLIST_VALUE`` and
``REVISION_MOVED_VALUE`` in ``flow/psel_b0/block.mk``).
