.. ===========================================================================
.. 041_rehearsal.rst : metal-only change rehearsed on release 1.6, both grades
.. ===========================================================================

###################################################################
Run 041: metal-only change rehearsed on release 1.6 at both grades
###################################################################

The rehearsal of runs 021 and 034 ran again on release 1.6's ``ame_top``,
whose clock tree and hold cells changed. It ran in a checkout of commit
dd26a31 on attempt 3's build (run 039), whose final DEF equals the whole
sign-off's (run 040, MD5 ``054783decacf``), with ``make eco-metal
ECO_NAME=rehearsal``, ``make eco-metal-check``, ``make
eco-metal-own-checks ECO_NAME=rehearsal ECO_REVISION=0x02``, ``make
eco-metal-faults`` and one whole sign-off of each grade's change
configuration with ``--record``, one after the other. The change list of
run 021 applied unchanged. The change is a rehearsal on a copy and not a
release.

1. The stage
============

The stage took the six spare cells of cluster ``spare_09_0`` and the
revision pair as before and rerouted 18 nets, one of them a clock net,
with no cell added, removed, moved or turned and the 1,244 M7
obstructions unchanged::

    nets_rerouted: 18 (0 not touched by the change list, 1 clock nets)
    Cells: 132562 before, 132562 after, 0 added, removed, moved or turned
    ECO-METAL: PASS, metal only, 18 nets rerouted

The used flop ``spare_09_0_flop0`` was stitched into chain 6, which grows
to 439 flops.

2. Checks and faults
====================

The change's frozen, design and bench groups passed at both grades. The
project's routed checks passed on the changed database: the floorplan
check with 19,573 M7 shapes measured and the nine macro gates within 4 um
of their clock pins, the cluster check with six used spares, 1,115 unused
spares tied and open and the revision byte 0x02, the gating check (98.59%
gated), the SLVT share (3.71%), the scan shift through all 16 chains and
the four-state reset simulation of the changed netlist.

``make eco-metal-faults`` ran on this layout for the first time since
release 1.3. The stage refused each planted fault with its own message: a
moved cell (and the frozen check failed ``base_layers`` on what the stage
wrote), a spare output joined to a driven net, an opened M7 track, a
removed VDD shape and planted antenna rules.

3. Sign-off at both grades
==========================

Both configurations ended with SIGNOFF PASS::

    SIGNOFF PASS ame_top_rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ame_top_g125_rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off's own figures of the changed block against release 1.5's
rehearsal (run 034):

================================  =============  =============  =============  =============
Figure                            Run 034,       Run 041,       Run 034,       Run 041,
                                  889 ps         889 ps         800 ps         800 ps
================================  =============  =============  =============  =============
Setup slack, SS                   +119.6 ps      +120.8 ps      +30.6 ps       +31.8 ps
Hold slack, FF                    +13.8 ps       +13.7 ps       +13.8 ps       +13.7 ps
Power, workload, sign-off (TT)    40.079 mW      40.024 mW      42.485 mW      42.424 mW
Cell area                         7,069.9 um2    6,919.9 um2    7,069.9 um2    6,919.9 um2
Wire length                       341,624 um     347,119 um     341,624 um     347,119 um
================================  =============  =============  =============  =============

The derivative still has no rehearsal and no metal-only configuration.
