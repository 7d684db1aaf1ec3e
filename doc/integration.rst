.. ===========================================================================
.. integration.rst : notes for integrating ame_top into the encoder
.. ===========================================================================

##########################
Meaford-AME integration notes
##########################

1. Block
========

``ame_top`` is a hard macro of the encoder's top level, placed eight times.
It is delivered as GDS, LEF, Liberty views at the slow and fast corners, a
flat netlist, SPEF and the SDC of each mode. Its pins sit on three edges:
descriptor and fill ports west, results east, and APB, clocks, resets and
test north. The encoder top routes over the block on M7 only on the tracks
that the block leaves free: one M7 track in three is kept clear of the
block's own shapes across the whole outline. M8 and M9 carry the block's
supplies, and its supply pins are its M9 straps.

2. Clocks and resets
====================

``clk`` (1.125 GHz) and ``pclk`` (100 MHz) are asynchronous. Both resets are
active low and asserted asynchronously. ``rst_n`` must be the reset that the
CU scheduler, the reference cache and mode decision share, because a core
reset abandons every stream in flight on both sides. ``presetn`` may come
alone. The port timing of the interface specification counts from the mean
clock arrival at the block's port registers, so the top's clock tree must
deliver ``clk`` to the block pin at the latency that its Liberty view gives.

3. Ports
========

Inputs are timed for a driver no weaker than ``BUFx2`` and outputs for a load
of one register pin and 20 um of wire (4.02 fF). The budgets are 350 ps for
the descriptor, 400 ps for both fills, 445 ps for results and 4 ns for the
APB, each measured from the mean clock arrival. In scan shift the scan ports
take the 4 ns budget, with chains 0 to 14 on ``clk`` and chain 15 on
``pclk``.

4. Power
========

The static IR drop limit of the specification, 2% per rail, is the block's
share: the drop of the encoder's own grid down to the block's M9 pins adds
to it, so the top must hold its own drop to the rest of its budget. The
analysis counts 2.0 mW for each 256x128 macro and 1.2 mW for the 256x64
macro, because the macros have a typical view only. Every figure that rests
on the macros' timing or power is an estimate for the same reason.

5. Test
=======

Full scan uses 16 chains of the kit's scan flop. ``scan_en`` selects the
chains and opens every clock gate, and ``test_mode`` bypasses both reset
synchronizers so that the tester drives the resets from the ports. Both must
be held at 0 in functional operation. The two reset synchronizers' own flops
are not on a chain.
