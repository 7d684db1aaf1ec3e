.. ===========================================================================
.. 021_rehearsal.rst : metal-only change rehearsed on release 1.3, both grades
.. ===========================================================================

###################################################################
Run 021: metal-only change rehearsed on release 1.3 at both grades
###################################################################

The checkout of run 020 (commit 494b4e1 for the change stage's files, with
the same build folder, final DEF md5 ``e2a55d4d118e``) built the change
under ``eco/rehearsal/`` with ``make eco-metal ECO_NAME=rehearsal``. The
change is a rehearsal on a copy and not a release. Its function differs
from the release, so its testbench carries the patched expectations and the
locked copy of the release's testbench does not apply to it.

1. The change
=============

The revision byte moves from 0x01 to 0x02, and bit 126 of the result word
is set when a CU ran three iterations and found the third best, as in run
016. The change list was moved to the placement of release 1.3: all six
cells come from cluster ``spare_09_0``, the nearest to result bits 120 to
123. The stage reports each cell that it joins and the distance from each
pin to what it joins (um)::

    spare_09_0_nand0   NAND2x1  A net13694 (13.6), B _10559_ (11.6), Y eco_three_runs_n
    spare_09_0_inv0    INVx1    A net13075 (10.8), Y eco_index_bit0_n
    spare_09_0_nand1   NAND2x1  A net14428 (10.5), B eco_index_bit0_n, Y eco_index_two_n
    spare_09_0_nor0    NOR2x1   A eco_three_runs_n, B eco_index_two_n, Y eco_last_best
    spare_09_0_flop0   SDFHx1   QN eco_last_best_n, D eco_last_best, SE net1308 (5.0), SI _00213_ (10.2)
    spare_09_0_inv1    INVx1    A eco_last_best_n, Y eco_result_last_best
    output1027         BUFx2    A eco_result_last_best, Y res_data[126] (6.8)

The result registers stand in the logic band near x = 115 um and the port
buffer of ``res_data[126]`` on the east edge, so the flag's last net runs
about 120 um. The used flop is stitched into chain 6 between result bits
122 and 125, which grows to 439 flops.

2. What the router touched
==========================

::

    Cells: 138540 before, 138540 after, 0 added, removed, moved or turned
    Obstructions: 1244 before, 1244 after, 1244 of them on M7, unchanged
    Router violations: 0
    nets_rerouted: 19 (1 not touched by the change list, 2 clock nets)

The 19 are ``_00213_``, ``_08021_``, ``_08024_``, ``_10559_``,
``clknet_leaf_0__07733_``, ``clknet_leaf_3_pclk``, ``eco_index_bit0_n``,
``eco_index_two_n``, ``eco_last_best``, ``eco_last_best_n``,
``eco_result_last_best``, ``eco_three_runs_n``, ``net13075``, ``net1308``,
``net13694``, ``net13907``, ``net14428``, ``spare_09_0_high`` and
``spare_09_0_low``. The router moved one net that the change list did not
touch, the ``pclk`` leaf ``clknet_leaf_3_pclk``; the other clock net is the
leaf that now also clocks the flag register.

Whole-block slack in the stage's own extraction at 800 ps, before and
after (ps)::

    scene            setup                hold
                    before     after    before     after
    func_slow        28.83     28.83     36.32     36.40
    func_fast       150.24    150.24     15.97     15.97
    shift_slow      140.22    140.20     36.32     36.40
    shift_fast      443.20    443.18     15.97     15.97

At the registers and ports that the change joins, the worst after the
change is +56.5 ps of setup at SS (``res_data[126]``) and +21.9 ps of hold
at FF (``spare_09_0_flop0/SI``). At 889 ps every setup figure is 89 ps
larger and hold is the same.

3. Sign-off at both grades
==========================

The change has one configuration per grade: ``signoff/ame_top_rehearsal.toml``
under the specification's limits at 889 ps and
``signoff/ame_top_g125_rehearsal.toml`` under the grade's limits at 800 ps,
each with the patched design description of its grade, the block's ports
and crossings, and the same frozen table (``signoff/ame_top_change.toml``)
that holds base layers, pins and outline to the release's final DEF. Each
ran whole with ``--record``, one after the other, on the same change
folder, and ended::

    PASS  frozen       3 of 3 items passed, 133 s
    PASS  mutants      2 of 2 items passed, 812 s
    SIGNOFF PASS ame_top_rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    SIGNOFF PASS ame_top_g125_rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures are ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 19 in both.
The sign-off's own timing of the changed block at each grade, against the
release's in run 020:

================================  =============  =============  =============  =============
Figure                            Run 020,       Run 021,       Run 020,       Run 021,
                                  889 ps         889 ps         800 ps         800 ps
================================  =============  =============  =============  =============
Setup slack, SS, func             +118.6 ps      +118.6 ps      +29.6 ps       +29.6 ps
Hold slack, SS, func              +37.2 ps       +37.2 ps       +37.2 ps       +37.2 ps
Setup slack, FF, func             +238.2 ps      +238.1 ps      +149.2 ps      +149.1 ps
Hold slack, FF, func              +15.5 ps       +15.5 ps       +15.5 ps       +15.5 ps
Setup slack, SS, shift            +238.1 ps      +238.1 ps      +149.1 ps      +149.1 ps
Port register skew, SS            34.0 ps        34.0 ps        34.0 ps        34.0 ps
Static IR drop, worst rail        0.66%          0.66%          0.72%          0.72%
Power, workload, sign-off (TT)    40.516 mW      40.516 mW      42.970 mW      42.970 mW
Wire length                       336,382 um     336,620 um     336,382 um     336,620 um
Cells synthesized                 40,836         40,512         40,836         40,512
================================  =============  =============  =============  =============

The synthesized count is that of each design's own RTL, which the
equivalence checks compare with its netlist; the patched RTL synthesized to
324 cells fewer. The setup slack at 800 ps moved by +0.01 ps and hold at FF
by +0.01 ps, so the change passes at the faster grade as at the mission's
(review case V2).

The project's routed checks passed on the changed database
(``make eco-metal-own-checks ECO_NAME=rehearsal ECO_REVISION=0x02``): the
floorplan check with the M7 reservation measured on 18,719 shapes and the
gate places, the cluster check with the six used spares counted as logic,
1,115 unused spares tied and open and the revision byte 0x02, the gating
check with the used flop counted (98.59% gated), the SLVT share (3.92%),
the scan shift through all 16 chains with chain 6 at 439 flops, and the
four-state reset simulation of the changed netlist.

4. Failing inputs
=================

``make eco-metal-faults`` ran the stage in the same checkout on five bad
copies of the change list, and each was refused with its own message::

    moved cell            frozen check: fail base_layers (u_seq.res_data[127] gone and new)
    two drivers           ECO-METAL FAIL: net _10568_ has 2 drivers for its 1 loads
    M7 track opened       ECO-METAL FAIL: routing obstructions changed: 1244 before, 1243 after
    VDD shape removed     ECO-METAL FAIL: supply net VDD changed its shapes
    antenna rules planted ECO-METAL FAIL: antenna violations rose from 0 to 49878

The same five were refused on the builds of run 019 (commit 1541f9b).

5. Not run or not shown
=======================

The project's ``make equiv`` on the changed netlist was not run again; with
the release synthesis's hints it ended undecided in run 016. The sign-off's
own equiv and rtl checks judge the changed block. The kit has no antenna
rules, so the antenna comparison is shown failing only on planted rules.
