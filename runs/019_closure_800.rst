.. ===========================================================================
.. 019_closure_800.rst : attempts 2 and 3 at 800 ps and the release 1.3 layout
.. ===========================================================================

##############################################################
Run 019: the dividers, threshold voltage, and the 1.3 layout
##############################################################

Run 018 met 800 ps with the flow's own sizing and threshold voltage, but
with 16.95% of the cells in SLVT. Two more attempts followed, each judged
on builds of one to five minutes and read by ``make path-families`` and
the sign-off's timing groups (``signoff run signoff/ame_top_g125.toml
--only slack,electrical,clocks``). One global-route overflow was then
closed (section 3). The build of commit 850700e, reproduced byte for byte
by a clean build (final DEF md5 ``e2a55d4d118e``), is the release 1.3
layout; its whole sign-off is run 020.

1. Attempt 2: non-restoring dividers
====================================

The worst family at the first placement was the dividers' restoring step
(43 endpoints, -46.4 ps), whose borrow selects the next remainder across 47
register inputs. The loop cannot take a register without changing the step
count (review case V4). A non-restoring step chooses between adding and
subtracting the energy by the sign of the partial remainder, which is known
at the clock edge, and gives the same quotient bits (commit cb18420). The
locked testbench passed its twelve runs with ``cu_cycles`` 4,586; coverage
and the mutant draw on the changed RTL passed with the survivors 25 and 95
of release 1.2 and none in the new logic. At the first placement:

==========================  ===================  ===================
First placement at 800 ps   Run 018 (restoring)  Non-restoring
==========================  ===================  ===================
Failing endpoints           75                   6
Families                    6                    3
WNS                         -46.4 ps             -35.6 ps
TNS                         -918.2 ps            -86.7 ps
Divider step family         43, -46.4 ps         gone
==========================  ===================  ===================

The three families left were the divider's saturation compare in its setup
cycle (1 endpoint, -35.6 ps, a feed-forward path), the record word (4,
-24.5 ps) and one gradient row (-10.8 ps). After routing, the ECO stage
found setup at +21.9 ps and hold at -10.0 ps on its extraction, and added
1,416 hold buffers. The repair after global routing ends on a setup pass
that takes buffers out, hold buffers among them, on this build as on run
018's.

2. Attempt 3: threshold voltage where a path needs it
=====================================================

The port buffers, kept from the first global placement on, go back to LVT
after the clock tree where their port path keeps 30 ps: 105 of the 108
that stock port buffering drew from SLVT. A recovery of the other SLVT
cells at the clock tree (2,205 of 2,980 candidates) was undone by the
repair after global routing, which made 5,559 threshold changes; the
stock power recovery repaired setup instead and was taken back. The
recovery therefore runs in the ECO stage on the routed wires (commit
2e507ce): each SLVT cell of the data paths goes back to LVT, from the most
slack down, where the worst path through it keeps the margin.

=====================================  ===========  ===========  ===========
Build at 800 ps                        Recovery at  Margins 28   Restoring
                                       25 ps        and 30 ps    dividers,
                                                                 25 ps
=====================================  ===========  ===========  ===========
ECO stage setup, SS, own extraction    +24.7 ps     +29.9 ps     +24.7 ps
ECO stage hold, FF                     +13.8 ps     +13.9 ps     +15.0 ps
Sign-off setup, SS                     +20.1 ps     +23.1 ps     not run
Sign-off hold, FF                      +14.9 ps     +14.9 ps     not run
Port register skew, SS                 32.0 ps      32.0 ps      not run
SLVT share of cells                    3.47%        3.77%        4.48%
=====================================  ===========  ===========  ===========

With the recovery at 25 ps the sign-off's worst path was ``ref_valid`` to
``u_fetch/macro_ce[0]`` at +20.1 ps, a port path of 172 um from the west
edge to the register beside the macro gates, into which the ECO stage's
hold repair had put three hold buffers while the stage's setup margin was
5 ps. The stage's extraction read that path 4.6 ps better than the
sign-off. The setup margin, which also bounds what the hold repair may
take, is now 28 ps and the repair aims at 30 ps, since it stopped 0.08 ps
short of a 30 ps aim; the recovery margin is 30 ps (commits 43ae76f and
ed13334). The last column is the release 1.2 RTL with the recovery, built
for comparison: the non-restoring dividers leave fewer cells in SLVT.

The SLVT share by unit on the release 1.3 layout (``check_vt_mix.py
--by-unit``; a logic cell counts for the unit of the first register that it
reaches):

=================  ======  =====  =======
Unit               Cells   SLVT   Share
=================  ======  =====  =======
``u_corr``         14,268  790    5.54%
``u_satd``         4,011   632    15.76%
``u_update``       6,815   326    4.78%
``u_sbvec``        1,425   177    12.42%
``u_interp``       10,823  108    1.00%
``u_bipred``       5,063   107    2.11%
``u_fetch``        3,501   11     0.31%
``u_seq``          3,284   10     0.30%
``u_apb``          665     6      0.90%
Port buffers       460     3      0.65%
Others             5,163   2      0.04%
Whole block        55,478  2,172  3.92%
=================  ======  =====  =======

The other rows are the SRAM wrappers' input hold buffers, the clock tree,
the spare clusters, and the reset, wake and gate logic. The SATD adder tree
and the subblock vector slopes keep the largest shares; their paths are 18
to 25 logic cells deep. The placement picture by threshold voltage is
``doc/images/ame_top_slvt.png``.

3. Global route
===============

The builds above left one gcell edge of M6 over its adjusted capacity by
one track, with tracks free, and the detailed router finished them clean::

    violation type: Horizontal congestion
        srcs: net:_30921_ net:_31005_ net:_31124_ net:_31138_
        comment: capacity:3 usage:4 congestion:1
        bbox = (39.9000, 74.1000) - (40.4700, 74.6700)

The edge is at the west face of ``u_ref_l0_odd``. Four gates in the channel
beside it, placed by their read-data pins, drive gates above the macro row,
and their outputs leave east over the macro on M6, the only horizontal
layer there. The channel itself is 4 to 8% full, so the cells were not
crowded. Three changes of the global route alone were tried on the same
placement: 100 rip-up passes instead of 30 (the router stopped at one edge
after six), 18% of M6 kept back instead of a fifth (the edge's capacity
stays at 3 of its 4 tracks), and M6 counted in full over the macros with a
fifth kept back over the logic band and the channels by region adjustments
(107 edges over). No cell has a pin on M6 and M7 carries 2.4% of the wires,
so M6 needs no reserve for pin access; with M6 counted in full by the
global route alone (``flow/pre_global_route.tcl``, commit 850700e) the
route has no overflow, the detailed route no violation, and the placement
is the one that the placer made with the reserve in its estimate.

4. The layout
=============

=====================================  ===========
Release 1.3 layout at 800 ps           Figure
=====================================  ===========
ECO stage setup, SS, own extraction    +28.8 ps
ECO stage hold, FF                     +16.0 ps
Sign-off setup, SS                     +29.6 ps
Sign-off hold, FF                      +15.5 ps
Port register skew, SS                 34.0 ps
Global route overflow                  0
Detailed route violations              0
SLVT share of cells                    3.92%
=====================================  ===========

The ten worst setup paths at SS and the five worst hold paths at FF at
800 ps, from ``make timing-readout`` on the sign-off's parasitics (slack
ps, logic cells and buffers)::

    26.7  reg to out   1  4  u_core_reset/held -> res_valid
    27.1  in to reg    4  5  ref_valid -> u_fetch/macro_ce[2]
    28.5  in to reg    3  5  res_ready -> u_seq/error_count[2]
    28.6  reg to out   0  8  u_apb/hold_cu_count[12] -> scan_out[3]
    29.5  in to reg    4  5  ref_valid -> u_fetch/macro_ce[0]
    29.9  in to reg    3  8  ref_valid -> u_fetch/ref_filling
    30.2  reg to out   0  8  u_apb/hold_cu_count[3] -> scan_out[2]
    30.4  reg to reg  14  4  u_bipred/history_far[33] -> u_bipred/record_word[209]
    30.6  in to reg    4  4  ref_valid -> u_fetch/macro_ce[1]
    31.2  reg to out   0  4  u_seq/slot_mv[15] -> scan_out[0]

    15.5  reg to reg   0  0  u_apb/cu_count_copy[14] -> u_apb/cu_count_copy[3] (SI)
    16.0  reg to reg   0  0  u_corr/g_lane[1].g_term[2].carry_q[21] -> ...sum_q[19] (SI)
    16.1  reg to reg   0  0  u_bipred/held[0][68] -> u_bipred/held[0][69] (SI)
    16.2  reg to reg   0  0  u_bipred/held[0][3] -> u_bipred/held[1][94] (SI)
    16.2  reg to reg   0  0  u_interp/g_column[0].u_column/history[5][5] -> ...history[3][3] (SI)

The worst paths are port paths and scan outputs, which the grade's 800 ps
cuts by 89 ps against fixed outside budgets; no divider path is among the
ten. The SRAM clock points of release 1.2 stay (review case V3): at SS the
SRAM clocks come +23.5 to +42.8 ps after the register mean of 300.3 ps
(release 1.2: +29 to +41), at FF +2.8 to +24.5 ps. No register takes useful
skew: the tree is built with a skew bound of 40 ps, the repair at the clock
tree reported its miss over 4% of the period and left the tree alone, the
repair after global routing reported that the tree stays, and the ECO
stage's repair leaves out the steps that change the tree.

5. What was not run
===================

No whole sign-off ran on these builds, and the 889 ps grade was not timed
here. The mutant draw and coverage ran on the changed RTL alone (``signoff
run --only coverage,mutants``).

The ECO stage's planted setup miss (``make eco-plant``, run 007) ran again
at the new margins on the release 1.3 layout: 59 cells weakened to a worst
setup slack of -112.6 ps on the stage's extraction, repaired to +30.0 ps,
with hold at FF +16.0 ps::

    Margins: setup 28 ps, hold 11 ps
    ECO: every miss repaired
