.. ===========================================================================
.. 031_channel_clock_arrival.rst : clock arrival of the channel groups
.. ===========================================================================

######################################################################
Run 031: clock arrival of the channel groups on ame_top, not adopted
######################################################################

The derivative's step that moves late register gates and leaf buffers up
the tree (specification, section 10.6) was run on ``ame_top`` at 800 ps,
on top of the flow of run 030 with the kit's hold cells (run 032's first
step), and judged at the tree's stage. Two groups were kept out of it, as
the plan asks: the port registers (registers in the fan-out of an input
port or the fan-in of an output port) and the registers that launch into
SRAM inputs. 839 registers were kept, and 47 gates and leaves moved.

1. Result at the tree's stage
=============================

Port register skew is the largest distance of a port register's clock
arrival from the mean of the ``clk`` registers at SS, on the tree's
estimates, against 40 ps at 800 ps. Setup is the placed timing at 800 ps
(``make path-families FAMILY_STAGE=cts``).

==================================  ==========================  ==========================
Figure                              Without the step            With the step
==================================  ==========================  ==========================
Hold cells, tree's repair           1,926                       2,118
Setup WNS / TNS at 800 ps           -9.6 / -37.3 ps             -9.7 / -22.1 ps
Worst setup family                  u_interp columns            u_corr fold_uni
Port register, farthest from mean   -30.7 ps                    +77.8 ps
                                    (``u_wake/desc_held``)      (``u_fetch/ref_filling``)
==================================  ==========================  ==========================

The step added 192 hold cells at the tree's stage. Setup gained a little
in total and not at the worst path. ``u_fetch/ref_filling``, a port
register that the step kept in place, moved from 29 to 78 ps after the
register mean. The step hung most of the moved gates on two nets of the
upper tree (``clknet_leaf_2`` and ``clknet_leaf_0``), and the added load
there is the likely cause; the clock path was not traced further.
The step is not adopted on ``ame_top``, and it was not routed.

2. The derivative's SRAM launch registers
=========================================

On the derivative, which keeps the step for its port skew (run 024), the
registers that launch into SRAM inputs were kept out of the step as well
(482 registers; 26 gates and leaves moved instead of 30). The tree's
repair then inserted 3,427 hold cells against 3,117 with them moving, and
setup at 889 ps on the tree's estimates fell from +33.1 to +15.7 ps. They
move with their gates as in release 1.4.
