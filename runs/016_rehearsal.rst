.. ===========================================================================
.. 016_rehearsal.rst : metal-only change rehearsed on a copy of release 1.2
.. ===========================================================================

###########################################################
Run 016: metal-only change rehearsed on a copy of release 1.2
###########################################################

A clean checkout of commit aea4bc9 rebuilt release 1.2's layout (final DEF
md5 ``e5b001447fbd``, as in run 015) and then the change under
``eco/rehearsal/`` with ``make eco-metal ECO_NAME=rehearsal``. The change is
a rehearsal on a copy and not a release. Its function differs from the
release, so its testbench carries the patched expectations and the locked
copy of the release's testbench does not apply to it.

1. The change
=============

The revision byte moves from 0x01 to 0x02, so ``ID`` reads 0x414D4502. A
late fix sets bit 126 of the result word, 0 in the release, when the CU ran
three iterations and found the third best (result bits 123:120 read 2'd2,
2'd3). The fix is written in the specification, the model, the RTL and the
testbench's ID value (``eco/rehearsal/*.patch``); the patched model sets
the flag in 36 of the 93 expected results. Bit 126 already had a register in
the release that only ever loads 0, so the fix gives the flag a register of
its own, built from a spare flop, and the port takes it from there.

The change list (``eco/rehearsal/changes.txt``, 28 actions) swaps the two
cells of revision bits 0 and 1, and builds the flag from a spare NAND2 of
cluster ``spare_13_1`` and an INV, a NAND2, a NOR2, the flop and a second
INV of cluster ``spare_17_0``, the clusters nearest the result registers.
The flag register loads on the gated clock leaf of result bits 122 and 123
from the D pins of bits 120 to 123, so it agrees with the word at every
edge. The stage reports each cell that it joins and the distance from each
pin to what it joins (um)::

    spare_13_1_nand0   NAND2x1  A _09465_ (6.8), B _09467_ (6.9), Y eco_three_runs_n
    spare_17_0_inv0    INVx1    A _09469_ (8.5), Y eco_index_bit0_n
    spare_17_0_nand0   NAND2x1  A _09471_ (7.5), B eco_index_bit0_n, Y eco_index_two_n
    spare_17_0_nor0    NOR2x1   A eco_three_runs_n, B eco_index_two_n, Y eco_last_best
    spare_17_0_flop0   SDFHx1   QN eco_last_best_n, D eco_last_best, SE net1080 (4.1), SI _00213_ (6.0)
    spare_17_0_inv1    INVx1    A eco_last_best_n, Y eco_result_last_best
    output831          BUFx2    A eco_result_last_best, Y res_data[126] (8.1)

The used flop is stitched by metal into chain 14 between result bits 122
and 109, with the scan enable of bit 122, so the chain grows to 439 flops;
its hold in shift mode is +15.5 ps at FF, and the scan check shifts through
the changed chain.

2. What the router touched
==========================

The stage keeps every cell, place, orientation and fill cell, the 1,244
reserved M7 obstructions and the supply shapes, and reports the nets whose
wires changed::

    Cells: 136273 before, 136273 after, 0 added, removed, moved or turned
    Obstructions: 1244 before, 1244 after, 1244 of them on M7, unchanged
    Supply nets: VDD 39070 shapes unchanged, VSS 39538 shapes unchanged
    Router violations: 0
    nets_rerouted: 19 (0 not touched by the change list, 1 clock nets)

The 19 are ``_00213_``, ``_07959_``, ``_07962_``, ``_09465_``,
``_09467_``, ``_09469_``, ``_09471_``, ``clknet_leaf_7__07725_``,
``eco_index_bit0_n``, ``eco_index_two_n``, ``eco_last_best``,
``eco_last_best_n``, ``eco_result_last_best``, ``eco_three_runs_n``,
``net1080``, ``net826``, ``spare_13_1_low``, ``spare_17_0_high`` and
``spare_17_0_low``. The two nets that the revision cells leave open carry
no wire. The router moved no net that the change list did not touch; the
one clock net is the leaf that now also clocks the flag register.

Whole-block slack in the stage's own extraction, before and after (ps)::

    scene            setup                hold
                    before     after    before     after
    func_slow        41.57     41.57     24.52     24.52
    func_fast       233.02    233.02     11.49     11.49
    shift_slow      265.70    265.70     24.52     24.52
    shift_fast      553.31    553.31     11.49     11.49

At the registers and ports that the change joins, the worst after the change
is +259.6 ps of setup at SS (``res_data[126]``) and +15.5 ps of hold at FF
(``u_seq/res_data[109]/SI``).

3. Sign-off
===========

The rehearsal has its own configuration, ``signoff/ame_top_rehearsal.toml``,
with the locked limits, the patched design and a frozen table that holds
base layers, pins and outline to the release's final DEF. A first whole run
ended SIGNOFF FAIL: its power and IR checks stopped on the name of the
power workload, which must be the bench run as the command names it
(``test=workload,cases=cases``), and its record check found no row for the
configuration, which a first run must write with ``--record``. Both are
configuration faults; every other check passed, frozen among them::

    PASS  frozen       3 of 3 items passed, 149 s
    ERROR power        0 of 1 items passed, 93 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ame_top_rehearsal (not signed off): 27 passed; failed: power, ir, record; ...

With the workload named, the whole run of the same build at commit
b1a525b, with ``--record``, ended::

    PASS  frozen       3 of 3 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  rtl          7 of 7 items passed, 535 s
    PASS  power        4 of 4 items passed, 592 s
    PASS  gatesim      24 of 24 items passed, 675 s
    PASS  ir           2 of 2 items passed, 740 s
    PASS  drc          3 of 3 items passed, 809 s
    PASS  mutants      2 of 2 items passed, 849 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ame_top_rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures are ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 19. The
sign-off's own timing of the changed block equals run 015's at every corner
and in both modes, as the table shows.

==============================  ===============  ===============
Figure                          Run 015          Run 016
==============================  ===============  ===============
Setup slack, SS, func           +47.8 ps         +47.8 ps
Hold slack, SS, func            +23.2 ps         +23.2 ps
Setup slack, FF, func           +233.3 ps        +233.3 ps
Hold slack, FF, func            +11.5 ps         +11.5 ps
Setup slack, SS, shift          +275.3 ps        +275.3 ps
Hold slack, FF, shift           +11.5 ps         +11.5 ps
Port register skew, SS          22.68 ps         22.68 ps
Static IR drop, worst rail      0.84%            0.84%
Power, workload, sign-off (TT)  40.419 mW        40.419 mW
Wire length                     335,916 um       336,047 um
Cells synthesized               40,366           40,509
==============================  ===============  ===============

The synthesized count is that of the patched RTL, which the equivalence
checks compare with the changed netlist.

The project's routed checks passed on the changed database
(``make eco-metal-own-checks ECO_NAME=rehearsal ECO_REVISION=0x02``): the
floorplan check with the M7 reservation measured on 17,746 shapes and the
gate places (8 of 8), the cluster check with the six used spares reported
and counted as logic, 1,115 unused spares tied and open and the revision
byte 0x02 (5 of 5), the gating check with the used flop counted (6,636
flops, 6,542 gated, 117 unused spare flops left out), the SLVT share, the
scan shift through all 16 chains with chain 14 at 439 flops, and the
four-state reset simulation of the changed netlist.

4. Failing inputs
=================

``make eco-metal-faults`` runs the stage on two bad copies of the change
list; it ran in the same checkout after the whole run. With a line that moves ``u_seq/res_data[127]`` by one site
(``tests/eco/moved_cell.txt``) the stage fails, and the frozen check fails
on the result::

    FAIL  frozen       2 of 3 items passed
            fail base_layers: 2 changes: u_seq.res_data[127]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L gone from 229.014 92.88 R0), u_seq.res_data[127]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L new at 228.96 92.88 R0)
    SIGNOFF FAIL ame_top_rehearsal

With a line that gives a net a second driver (``tests/eco/two_drivers.txt``)
the stage fails with ``net _09476_ has 2 drivers for its 1 loads``.

5. Not run or not shown
=======================

The project's ``make equiv`` proves a changed netlist against its patched
RTL only without the release synthesis's hints; with them the proof ended
INCONCLUSIVE, even for the revision swap alone. The sign-off's own equiv
and rtl checks passed on the changed block. The stage's comparisons of M7
obstructions, supply shapes and antennas were not seen to fail on a bad
input. The frozen table names no wiring layer: with ``layers = ["M1"]`` the
check failed on every new pin via, which any metal change adds.
