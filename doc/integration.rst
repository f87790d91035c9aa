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
the engine and the entropy coder allows.

Power
=====

The block's supply pins are its M9 straps. The static drop limit of 2%
per rail is the block's own, measured from those pins with 2 mW taken for
each macro. The drop of the chip's grid down to the M9 pins comes on top
of it, so the chip team must budget its own grid for the rest of the
supply tolerance.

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
