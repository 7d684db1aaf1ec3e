.. ===========================================================================
.. 034_rehearsal.rst : metal-only change rehearsed on release 1.5, both grades
.. ===========================================================================

###################################################################
Run 034: metal-only change rehearsed on release 1.5 at both grades
###################################################################

The rehearsal of run 021 ran again on release 1.5's ``ame_top``, whose
scan order and hold cells changed. It ran in a checkout of commit a0646e6
on a build of the same flow files whose final DEF equals run 033's (MD5
``5e5059a818ff``), with ``make eco-metal ECO_NAME=rehearsal``,
``make eco-metal-check ECO_NAME=rehearsal``, ``make eco-metal-own-checks
ECO_NAME=rehearsal ECO_REVISION=0x02`` and one whole sign-off of each
grade's change configuration with ``--record``, one after the other. The
change list of run 021 (``eco/rehearsal/changes.txt``) names pins of the
result registers and the spare cells of cluster ``spare_09_0``, which
stand as before, and applied unchanged. The change is a rehearsal on a
copy and not a release.

1. The stage
============

The stage took the six spare cells and the revision pair as in run 021 and
rerouted 18 nets (19 in run 021), one of them a clock net, with no cell
added, removed, moved or turned and the 1,244 M7 obstructions unchanged::

    nets_rerouted: 18 (0 not touched by the change list, 1 clock nets)
    Cells: 133924 before, 133924 after, 0 added, removed, moved or turned
    ECO-METAL: PASS, metal only, 18 nets rerouted

The used flop ``spare_09_0_flop0`` was stitched into chain 6, the nearest
chain in the new order, which grows to 439 flops. At the registers and
ports that the change joins, the worst after the change is +60.0 ps of
setup at SS (``res_data[126]``) and +21.1 ps of hold at FF, on the new
link into ``spare_09_0_flop0/SI``.

2. Checks
=========

The change's frozen, design and bench groups passed at both grades
(``make eco-metal-check``). The project's routed checks passed on the
changed database: the floorplan check with 18,416 M7 shapes measured and
the gate places, the cluster check with six used spares counted as logic,
1,115 unused spares tied and open and the revision byte 0x02, the gating
check, the SLVT share (4.51%), the scan shift through all 16 chains, and
the four-state reset simulation of the changed netlist.

3. Sign-off at both grades
==========================

Both configurations ended with SIGNOFF PASS::

    SIGNOFF PASS ame_top_rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ame_top_g125_rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures are ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 18 in both.
The sign-off's own timing of the changed block, against the release's in
run 033:

================================  =============  =============  =============  =============
Figure                            Run 033,       Run 034,       Run 033,       Run 034,
                                  889 ps         889 ps         800 ps         800 ps
================================  =============  =============  =============  =============
Setup slack, SS, func             +119.6 ps      +119.6 ps      +30.6 ps       +30.6 ps
Hold slack, SS, func              +34.9 ps       +34.9 ps       +34.9 ps       +34.9 ps
Setup slack, FF, func             +242.7 ps      +242.7 ps      +153.7 ps      +153.7 ps
Hold slack, FF, func              +13.8 ps       +13.8 ps       +13.8 ps       +13.8 ps
Setup slack, SS, shift            +288.0 ps      +288.0 ps      +199.0 ps      +199.0 ps
Port register skew, SS            33.3 ps        33.3 ps        33.3 ps        33.3 ps
Static IR drop, worst rail        0.65%          0.65%          0.71%          0.71%
Power, workload, sign-off (TT)    40.079 mW      40.079 mW      42.485 mW      42.485 mW
Wire length                       341,385 um     341,624 um     341,385 um     341,624 um
Cells synthesized                 40,836         40,512         40,836         40,512
================================  =============  =============  =============  =============

The synthesized count is that of each design's own RTL; the patched RTL
synthesizes to 324 cells fewer, as in run 021. The faults of the stage
(``make eco-metal-faults``) were not run again; they were seen to fail on
release 1.3's database in runs 016, 019 and 021, and the stage's script did
not change.
