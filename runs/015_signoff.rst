.. ===========================================================================
.. 015_signoff.rst : whole sign-off of the release 1.2 candidate, recorded
.. ===========================================================================

###################################################
Run 015: whole sign-off of the release 1.2 candidate
###################################################

A clean checkout of commit 1822e9a, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record``: synthesis to GDS at 8 threads with
the ECO stage (no change), the views and their checks, the scan shift, the
whole sign-off run at ``-j 8`` and the project's own checks, in 39 minutes.
The build reproduced the final DEF ``e5b001447fbd`` (md5) of run 013 and the
committed views byte for byte. The checkout stood beside the locked limits,
so the lock was compared. The sign-off run ended::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  electrical   13 of 13 items passed, 238 s
    PASS  slack        42 of 42 items passed, 238 s
    PASS  clocks       16 of 16 items passed, 774 s
    PASS  ir           2 of 2 items passed, 833 s
    PASS  drc          3 of 3 items passed, 792 s
    PASS  mutants      2 of 2 items passed, 868 s
    PASS  faults       4 of 4 items passed, 961 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ame_top: 30 passed; not applicable: frozen, antenna, levels, record

The own checks then passed: the floorplan check on the placed layout (7 of
7) and on the routed layout (8 of 8, the core gate beside ``clk`` and the
nine macro gates within 4.0 um of their clock pins among them), the cluster
check (5 of 5: 59 clusters of 21 cells, largest distance 14.873 um, 1,121
unused spares tied in their own cluster with open outputs, none of the 118
spare flops on a chain, the revision byte 0x01 from 8 abutting pairs), SLVT
7.72% of the cells, the gating plan with 98.58% of 6,635 flops gated and the
118 unused spare flops left out, the placed netlist proved equal to the RTL,
the four-state reset simulation on the RTL and on the final netlist, and
the power check::

    power_check: idle power, specification               15.0 %      3.563 %   met
    power_check: idle power, release 1.1                  5.0 %      3.563 %   met
    power_check: partial-load power, specification       50.0 %     18.866 %   met
    power_check: idle block power, release 1.1            3.0 mW     1.604 mW  met
    power_check: sustained block power, release 1.1      32.7 mW    23.366 mW  met

The power check runs on the final netlist, so the spare clusters' leakage is
counted in every figure. Release 1.2 keeps the power targets of release 1.1.

1. Figures
==========

The table compares the figures with run 011, the recorded run of release
1.1. Block power counts the macros and is an estimate. The mean register
clock arrival and the SRAM clocks come from ``make sram-clocks`` on the
flow's extraction, and the hold buffers from the final netlists (run 013,
sections 2 and 3). Run 011 did not record the sign-off's clock skew. The
read-out rows come from ``make timing-readout`` on the flow's extraction,
for release 1.1 on the same layout in run 010. The latest ``clk`` pin is an
SRAM at SS in both releases, 112 ps earlier in release 1.2; the largest
setup and hold skew is that of the core gate's enable path, from the
always-on group to the clock pin of ``u_cg_core``, which has over 130 ps of
slack.

====================================  ==================  ==================
Figure                                Run 011 (1.1)       Run 015 (1.2)
====================================  ==================  ==================
Setup slack, SS, func                 +24.7 ps            +47.8 ps
Hold slack, FF                        +11.3 ps            +11.5 ps
Setup slack, SS, shift                +284 ps             +275 ps
Port register skew, SS                24.1 ps             22.7 ps
Register clock skew, SS (sign-off)    not recorded        39.9 ps
clk latency, SS (read-out)            245.0 to 462.7      247.3 to 350.4
clk latency, FF (read-out)            142.2 to 254.5      145.2 to 206.3
clk setup / hold skew, SS (read-out)  335.4 / 255.0       336.0 / 254.2
Mean register clock arrival, SS       279.9 ps            285.7 ps
SRAM clocks after the register mean   +126 to +151 ps     +29 to +41 ps
Global route overflow                 0                   0
Router violations, DRC markers        0, 0                0, 0
Static IR drop, VDD / VSS             0.75% / 0.81%       0.73% / 0.84%
Power, workload, sign-off (TT)        40.5 mW             40.4 mW
Full-load std-cell power              12.548 mW           12.444 mW
Idle / full std-cell power            3.5%                3.6%
Partial / full std-cell power         19.2%               18.9%
Idle block power                      1.594 mW            1.604 mW
Sustained block power                 23.467 mW           23.366 mW
Flops behind clock gates              98.6%               98.6%
SLVT share of cells                   4.46%               7.72%
Cells synthesized                     40,324              40,366
Cells in the final netlist            54,907              53,436
Spare and revision cells              0                   1,255
Hold buffers, SRAM inputs             5,211               2,164
Cell area                             7,458 um2           7,341 um2
Wire length                           326.6 mm            335.9 mm
Mutants caught, own bench (all)       28 of 30            28 of 30
====================================  ==================  ==================

The SLVT share rose because the port buffers that the hook now keeps are
the BUFx3 of the SLVT library that the stock port buffering chooses. The
mutant draw's survivors are 25 and 95, as in ``doc/verification.rst``
(section 3.1); mutant 15 is caught only by the sleep and wake testbench.
The rtl check rests 107 of 21,311 compare points on random cycles.

2. What was not run
===================

The release bars were not applied in this run; the sign-off command refuses
``--record`` together with ``--release``, so the release run is a run of its
own. The power reports count no glitch power, and every figure that rests
on the SRAM macros is an estimate, since their views are typical only.
