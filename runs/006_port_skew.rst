.. ===========================================================================
.. 006_port_skew.rst : a weak tree buffer and the port register skew
.. ===========================================================================

#################################################
Run 006: a weak tree buffer and port register skew
#################################################

The whole sign-off run of run 005 failed one clock item::

    fail port_skew/func/SS/clk: 0.068394 ns (at most 0.04445),
    u_fetch/macro_we[3]$_SDFF_PP0_/CLK at 0.3219, mean 0.2535

The capture clock path of that register, read from the sign-off's SS
parasitics, showed where the time went::

     4    8.1   23.0   30.4 1071.3 ^ clkbuf_4_0__f_clk/Y (BUFx6f_ASAP7_75t_L)
     6   21.2  137.4   67.5 1138.7 ^ clkbuf_5_2__f_clk/Y (BUFx2_ASAP7_75t_L)
     1    0.4   16.9   46.2 1184.9 ^ clkbuf_leaf_38_clk/Y (BUFx4_ASAP7_75t_L)

With every macro flipped, the write enables of the reference banks have
their pins at the bottom of the row, and their registers were placed beside
them. The tree builder reached the few registers at the bottom of the
list-1 channel through a BUFx2 at level 5 that drove 21 fF over the channel,
with 137 ps of slew (167 ps on the tree's own estimate), and the leaf behind
it took 46 ps on that edge. Every other tree buffer stayed under 75 ps.

Commit 5689559 adds a step to the clock tree stage: after the tree, each
tree buffer whose output slew at the slow corner exceeds 80 ps takes the
next drive up until it is under the limit. On this build it changed the one
buffer::

    Tree buffer clkbuf_5_2__f_clk: BUFx2 to BUFx3, slew 167.3 ps
    Tree buffer clkbuf_5_2__f_clk: BUFx3 to BUFx4f, slew 114.9 ps
    Tree buffer clkbuf_5_2__f_clk: BUFx4f to BUFx6f, slew 88.2 ps

The sign-off's clock and slack checks on the rebuilt layout
(``--only clocks,slack``) then passed::

    PASS  slack        42 of 42 items passed, 463 s
    PASS  clocks       16 of 16 items passed, 1097 s

==============================  ===============  ===============
Figure                          Run 005          Run 006
==============================  ===============  ===============
Worst port register skew, SS    68.4 ps          19.8 ps
Its register                    macro_we[3]      macro_ce[3]
Setup slack, SS                 +48.7 ps         +34.6 ps
Hold slack, FF                  +13.9 ps         +13.8 ps
Global route overflow           0                0
==============================  ===============  ===============

Setup moved by 14 ps between the two builds without a change on its worst
paths (reg to reg in the SATD adder tree and the correlation to update
path); the repair of each build settles differently, and both stay above
+20 ps. Only the two checks above were run on this build; run 008 is the
whole run.
