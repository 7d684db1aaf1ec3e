.. ===========================================================================
.. 011_signoff.rst : whole sign-off of release 1.1, recorded
.. ===========================================================================

##########################################
Run 011: whole sign-off of release 1.1
##########################################

A clean checkout of commit 36d46a7, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record``: synthesis to GDS at 8 threads with
the ECO stage (no change), the views and their checks, the scan shift, the
whole sign-off run at ``-j 8`` and the project's own checks, in 40 minutes.
The build reproduced the final DEF ``52f528ca2123`` of run 010 and the
committed views byte for byte. The sign-off run ended::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  slack        42 of 42 items passed, 195 s
    PASS  clocks       16 of 16 items passed, 651 s
    PASS  ir           2 of 2 items passed, 796 s
    PASS  drc          3 of 3 items passed, 869 s
    PASS  mutants      2 of 2 items passed, 928 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 926 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ame_top: 29 passed; not applicable: lock, frozen, antenna, levels, record

The checkout stood where no locked limits are within its reach, so the lock
comparison did not apply in this run. The limits themselves were read from
the committed copy, which ``signoff lock`` had compared with the locked
limits before the run. The own checks then passed: the floorplan check on
the placed layout (7 of 7) and on the routed layout (8 of 8, the placed core
gate and the nine macro gates within 3.7 um of their clock pins among
them), SLVT 4.46% of 54,907 cells, the gating plan with 98.58% of 6,635
flops gated, the core gate, 22 always-on flops and the nine macro gates,
the placed netlist proved equal to the RTL, the four-state reset simulation
on the RTL and on the final netlist, and the power check::

    power_check: idle power, specification               15.0 %      3.457 %   met
    power_check: idle power, release 1.1                  5.0 %      3.457 %   met
    power_check: partial-load power, specification       50.0 %     19.188 %   met
    power_check: idle block power, release 1.1            3.0 mW     1.594 mW  met
    power_check: sustained block power, release 1.1      32.7 mW    23.467 mW  met

1. Figures
==========

The table compares the figures with run 008, the recorded run of release
1.0. Block power counts the macros and is an estimate.

====================================  ===============  ===============
Figure                                Run 008          Run 011
====================================  ===============  ===============
Setup slack, SS, func                 +34.6 ps         +24.7 ps
Hold slack, FF                        +13.8 ps         +11.3 ps
Setup slack, SS, shift                +317 ps          +284 ps
Port register skew, SS                19.8 ps          24.1 ps
Global route overflow                 0                0
Static IR drop, VDD / VSS             0.96% / 1.20%    0.75% / 0.81%
Power, workload, sign-off (TT)        57.9 mW          40.5 mW
Full-load std-cell power              12.324 mW        12.548 mW
Idle / full std-cell power            14.1%            3.5%
Partial / full std-cell power         20.3%            19.2%
Idle block power                      30.1 mW          1.594 mW
Sustained block power                 40.9 mW          23.467 mW
Flops behind clock gates              95.1%            98.6%
Cells synthesized                     40,006           40,324
Cells in the final netlist            51,229           54,907
Cell area                             7,121 um2        7,458 um2
Wire length                           328.2 mm         326.6 mm
Mutants caught, all / control         96.7% / 95%      96.7% / 95%
====================================  ===============  ===============

The sign-off's power is that of its own analysis of the workload at the
typical corner, and the static IR drop counts the specification's fixed
macro powers on top of it, so both fell with the gated macro clocks. The
idle standard-cell power is now mostly the descriptor slot, which stays
clocked at idle (0.140 of 0.434 mW), the leakage and the always-on tree.

The mutant draw's survivors are 25 and 95, as in ``doc/verification.rst``
(section 3.1), and mutant 15 is caught only by the sleep and wake testbench.
The rtl check rests 108 of 21,311 compare points on random cycles, against
213 in run 008. The timing read-out, latency and skew of this layout are
those of run 010 (commit 94313a4), since the DEF is the same.

2. What was not run
===================

The release bars were not applied in this run; the sign-off command refuses
``--record`` together with ``--release``, so the release run is a run of its
own (run 012). The power reports count no glitch power, and every figure
that rests on the SRAM macros is an estimate, since their views are typical
only.
