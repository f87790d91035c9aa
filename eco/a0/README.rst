=========================
The tape-out base psel_a0
=========================

psel_a0 is psel_lp's function at 800 MHz with one register more:
``REVISION`` at ring address 0x08, read-only, which gives the metal
revision (0x00A0 on psel_a0). Its layout carries spare cells, so that a
later revision can be made in metal alone. The plan is in
``doc/plan.rst``, section Metal-only ECO readiness psel_a0 and psel_a1,
and its review in ``doc/design_review.rst``, rows M1 to M5.

The change is two patches in this folder, applied by make to the copy
``build/psel_a0/eco/a0`` after the CONTROL patches and
``eco/lowpower/rtl.patch``, with ``patch -p1 --fuzz=0``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - the decode and read of 0x08 in ``rtl/psel_regs.v``, and the new
       files ``rtl/psel_revision.v`` and ``rtl/psel_tiebit.v``, which the
       design JSON adds to its file list
   * - ``tests.patch``
     - ``tb/psel_tb.sv``: the run ``revision``, and the ring run's read of
       an unmapped address moved from 0x08 to 0x09

The register
============

Each bit of ``REVISION`` comes from its own ``psel_tiebit``, which stands
for a tie-high and a tie-low cell side by side with the bit's net on one
of them. Synthesis takes ``psel_tiebit`` as a black box with the outputs
``high`` and ``low``, and ``psel_revision``'s ``VALUE`` picks one of them
for each bit. make links each instance as the cells
``u_regs/u_revision/bit_N_hi`` and ``bit_N_lo`` after synthesis
(``scripts/link_tiebits.py``), each driving its own output's net. The read
logic therefore takes the tie cells' nets and no constant, and moving a
net from one cell to the other changes the value read. A write to 0x08 is
answered with an error, as for every read-only register.

Bench runs
==========

The design JSON (``build/psel_a0/design.json``) has the eight runs of
psel_lp and ``+test=revision``. In the ring run, 0x09 takes the place of
0x08 among the unmapped addresses, so that the run keeps a read of an
unmapped address right beside the map. 0x09 differs from ``REVISION`` in
bit 0 alone, so a decode that ignored that bit would answer it.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``+test=revision``
     - ``REVISION`` read at ring edge 3 after both resets and again, then
       writes of 0x0000, 0xFFFF and 0x00A1 refused with the error
       response, after which ``REVISION``, ``SCRATCH`` and the counters
       read as before. Reads of 0x09, 0x0A, 0x0C, 0x18, 0x28, 0x48 and
       0x88 (each one bit from 0x08, but ID) are refused. Eight reads and
       a refused write between forwarded words while a ``text`` page is
       parsed. ``rst_n`` alone, with a read refused while it is in effect
       and ``REVISION`` read at release edge 3, and ``ring_rst_n`` alone
       with the same read at release edge 3 and a refused write after it.
   * - the other eight
     - psel_lp's runs, unchanged but for the ring run's address

The nine runs passed on psel_a0's copy in the four-state simulator and in
Verilator. ``make BLOCK=psel_a0 revision-bench`` runs ``+test=revision``
alone. ``make BLOCK=psel_a0 revision-netlist`` simulates a netlist of
psel_a0 with bit 0 of ``REVISION`` moved to its tie-high cell
(``tests/revision/README.rst``).

To change a patch, edit a copy of the files that the patch changes as
they stand after the patches before it, and write the patch again with
``diff -ru`` and the ``a/`` and ``b/`` prefixes (``eco/lowpower/README.rst``,
Rebuilding the patch).
