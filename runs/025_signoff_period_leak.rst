.. ===========================================================================
.. 025_signoff_period_leak.rst : first whole sign-off of release 1.4, stopped
.. ===========================================================================

##########################################################################
Run 025: first whole sign-off of release 1.4, stopped on the compact period
##########################################################################

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
0bbb797 with an empty build folder. The first half passed. Synthesis gave
release 1.3's netlist (SHA-256 ``4ba0df570fed5ef7``), the ame_top layout
gave run 020's final DEF (MD5 ``e2a55d4d118e``), and both of its
configurations passed::

    SIGNOFF PASS ame_top: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ame_top_g125: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks of ame_top and the power check of both grades passed too.
The run was stopped during the compact layout's sign-off, because its
build record read::

    layout ame_top_compact at 800 ps
    synthesized netlist SHA-256 4ba0df570fed5ef7ef73c4417cf6f2ec904851556c763b8cc5992a7cfc86731f
    final DEF MD5 c9bd3698e2ddadecbc9e1cb3c1a9f3be

The top make of ``make signoff`` is ame_top's, and it exports ame_top's
period, 800 ps. The make that it calls for the compact layout kept that
value, since the tool calls only set the period where none was given. The
layout stages themselves still ran at 889 ps, because the stock flow's make
reads the compact settings, which export 889 ps (``[INFO FLW-0007] clock
clk period 889.000000`` at global route), and the final DEF equals run
024's. The build record, the stage stamps and the view checks' port timing
took 800 ps. Commit 2bfd5e3 makes the layout's own setting override the
environment, and a make for the compact layout called from ame_top's now
reads 889 ps. Run 026 repeats the whole sign-off from a clean checkout.

No figure of this run is used elsewhere, and its rows in the record of
figures were not kept.
