.. ===========================================================================
.. 032_hold_cells.rst : attempt 3, the kit's hold cells, and the layouts
.. ===========================================================================

#####################################################################
Run 032: attempt 3, the kit's hold cells in the hold repairs, layouts
#####################################################################

After run 030 the register paths held most of the hold cells, and each
BUFx2 or BUFx4 gives 11 to 18 ps at FF. The kit's hold cells give more
delay for their area and leak far less (specification, section 11.4),
but the flow's don't-use list keeps every ``*xp*`` cell out. The third
attempt admits them to the hold repairs alone, and refines the scan order
of attempt 1. Every step was built to the final layout.

1. Changes
==========

- The hold repairs of the tree, of the global routes and of the ECO stage
  take the layout's hold cells off the don't-use list for their own call
  and put them back after it (``HOLD_CELLS`` in the layout settings). The
  stock repair on the global routes repairs setup and hold in one call,
  so it is replaced by ``flow/post_global_route.tcl``, which runs design
  rules, setup and then hold in the stock order.
- The ECO stage runs its design-rule repair again after its hold repair:
  on the derivative an HB4xp67 on a long net left 2 slew and 1
  capacitance violations, which the stage failed on.
- Chains by leaf: on the HB4xp67 layouts every scan link that the ECO
  stage repaired joined two leaves (292 cells on ``ame_top``, 233 on the
  derivative). The ``clk`` flops are now dealt to the 15 chains leaf by
  leaf, from west to east, instead of keeping the placement's strips. The
  links between leaves fell from 761 to 492 on ``ame_top``.
- Chain ends: each chain starts on the flop nearest its ``scan_in`` pin as
  well as ending beside ``scan_out``, so that both ends stay at the north
  edge.

2. Steps
========

Hold-repair cells (count, area, leakage at TT) from ``make cell-growth``,
each row on top of the one above unless marked:

==========================================  ======================  =========================
Step, ``ame_top`` at 800 ps                 Cells, area, leakage    Tree / routes / ECO
==========================================  ======================  =========================
Run 030 (attempt 2)                         5,672, 476.8, 9.79      2,955 / 1,494 / 1,223
HB1xp67 to HB4xp67 admitted                 5,492, 362.9, 3.28      1,998 / 2,350 / 1,144
HB4xp67 alone                               4,699, 399.9, 6.57      1,925 / 1,763 / 1,011
Chains by leaf, ECO design rules again      4,417, 375.8, 6.17      1,792 / 1,698 / 927
HB3xp67 and HB4xp67 (not kept)              4,432, 366.4, 5.97      1,831 / 1,599 / 1,002
SRAM inputs without hold cells (not kept)   5,384, 453.5, 8.67      2,738 / 1,731 / 915
Chain ends at the scan pins (final)         4,391, 374.9, 6.17      1,806 / 1,612 / 973
==========================================  ======================  =========================

==========================================  ======================  =========================
Step, ``ame_top_compact`` at 889 ps         Cells, area, leakage    Tree / routes / ECO
==========================================  ======================  =========================
HB4xp67 alone                               5,583, 504.6, 5.45      3,197 / 1,861 / 525
Chains by leaf, ECO design rules again      5,438, 492.1, 5.19      3,117 / 1,959 / 362
HB3xp67 and HB4xp67                         5,276, 458.3, 4.21      3,175 / 1,531 / 570
Chain ends at the scan pins (final)         5,407, 468.8, 4.31      3,182 / 1,743 / 482
==========================================  ======================  =========================

All four hold cells together gave the lowest area and leakage, but the
repair chose HB1xp67, which gives no more delay than a BUFx2, and the
count stayed over the target. HB4xp67 alone met all three targets on
``ame_top``. With HB3xp67 as well, ``ame_top``'s hold cells changed little,
but its ECO stage inserted 559 setup cells and left 14.1% SLVT (4.5%
without), and the final standard-cell leakage rose from 110.8 to 179.1 uW:
HB3xp67 on paths near the 800 ps critical ones. ``ame_top`` keeps HB4xp67
alone. The derivative at 889 ps took both without such a rise (SLVT 0.9%,
standard-cell leakage 81.5 uW) and keeps both. Repairing the SRAM inputs in
a pass of their own with buffers alone, so that one buffer chain serves
both macros of a shared write bus as in release 1.4, raised every figure
and was not kept.

3. The final layouts
====================

===================================  ====================  ====================
Figure                               ``ame_top``           ``ame_top_compact``
===================================  ====================  ====================
Hold-repair cells (target)           4,391 (5,018)         5,407 (5,927)
Area (target)                        374.9 um2 (411.7)     468.8 um2 (503.5)
Leakage at TT (target)               6.17 uW (8.35)        4.31 uW (10.42)
Into SRAM inputs                     1,220                 2,699
On scan links                        364                   445
At ports                             622                   845
Register to register                 2,185                 1,418
Clock tree cells, area               645, 92.0 um2         689, 98.0 um2
Setup repair cells, area             933, 76.5 um2         442, 35.1 um2
Design-rule repair cells, area       1,362, 93.4 um2       1,007, 77.1 um2
Standard cells                       49,798                49,957
Standard-cell area                   7,069.9 um2           7,104.7 um2
Standard-cell leakage (Liberty)      110.8 uW              81.5 uW
SLVT share                           4.51%                 -
===================================  ====================  ====================

Against release 1.4 (run 028) the clock tree is unchanged, setup repair
has about as many cells on ``ame_top`` (933 against 895) and fewer on the
derivative, and design-rule repair fewer on ``ame_top`` and about as many
on the derivative.

The hold cells into SRAM inputs rose, on ``ame_top`` from 962 to 1,220
and on the derivative from 1,259 to 2,699 (112.3 to 248.8 um2). Counted as
the hold cells in series before each macro's input pins, the reference
macros of ``ame_top`` fell (451 to 202 on ``u_ref_l0_even``) and the
record macros rose (130 to 239 on ``u_rec_a_hi``); on the derivative the
record macros rose from 117 to 362 a macro to 540 to 678. Release 1.4's
BUFx4 chains stood ahead of the split of the record sides' shared write
data and served both macros of a pair, and the hold cells, with their weak
drive, serve one input each. This misses the plan's rule that the SRAM
input hold cells do not grow.

4. Timing
=========

The final layouts of this run are those of run 033, whose record gives
their ten worst setup and five worst hold paths on the sign-off's
parasitics. Before them, ``ame_top``'s clocks, slack and electrical groups
of the sign-off at 889 ps passed on this build (``signoff run ... --only
slack,clocks,electrical``: setup +119.6 ps, hold +13.8 ps, 16 of 16 clock
items). The other steps were judged by their ECO stage's report alone.
