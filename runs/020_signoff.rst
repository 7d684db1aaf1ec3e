.. ===========================================================================
.. 020_signoff.rst : whole sign-off of the release 1.3 candidate, both grades
.. ===========================================================================

##################################################################
Run 020: whole sign-off of the release 1.3 candidate at both grades
##################################################################

A clean checkout of commit f6d0618, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record``: synthesis to GDS at 800 ps with the
ECO stage, the views and their checks, the scan shift, the whole sign-off
of ``ame_top`` and of ``ame_top_g125`` at ``-j 8``, the project's own
checks and the power check at each grade, in 74 minutes. The build gave
the final DEF ``e2a55d4d118e`` (md5) of run 019 and the committed views
byte for byte. The checkout stood beside the locked limits, so the lock was
compared in both runs.

The 889 ps grade passed::

    SIGNOFF PASS ame_top: 30 passed; not applicable: frozen, antenna, levels, record

The 800 ps grade failed on the sleep and wake testbench, which the
coverage and mutant checks run as an extra bench::

    ERROR coverage     1 of 2 items passed, 519 s
            error run: run test=wake_edge of ame_sleep_tb does not pass: BENCH FAIL,
            after: ERROR at cycle 3046 (2437.800 ns): no result held for a locked take
    SIGNOFF FAIL ame_top_g125 (not signed off): 27 passed; failed: coverage, mutants;
            not applicable: frozen, antenna, levels, faults, record

The run wake_edge takes results where ``clk`` and ``pclk`` line up again,
to find the last awake cycle at a fixed ``pclk`` phase. At 889 ps that is
every 10,000 cycles, but at 800 ps every 25 cycles, and the testbench took
that distance alone, so its second take came before the first CU's result.
Commit 1d8bf91 keeps the takes a whole number of alignment periods apart
and at least 10,000 cycles, which is 10,000 at both grades. A second whole
run of ``ame_top_g125`` on the same build then failed coverage on the run
core_reset of the same testbench::

    error run: run test=core_reset of ame_sleep_tb does not pass: BENCH FAIL,
    after: ERROR at cycle 1591 (1273.800 ns): first descriptor after power-on
    taken 6 cycles after rst_n rose

The testbench releases both resets at power-on in two branches and offered
the first descriptor only once both had ended. At 889 ps ``presetn`` rises
in the same cycle as ``rst_n``, but at 800 ps five cycles later, so the
offer started late; the block took it in the cycle after it was offered.
Commit 494b4e1 makes the offer in the core's branch. Both commits
change the testbench and the notes only, no input of the build, and all
seven runs of the testbench then passed at 0.8 and at 0.889 ns in the
simulator. The ``ame_top_g125`` configuration then ran whole again on the
same build folder with ``--record`` from commit 494b4e1, and ended::

    PASS  coverage     3 of 3 items passed, 684 s
    PASS  ir           2 of 2 items passed, 717 s
    PASS  drc          3 of 3 items passed, 910 s
    PASS  mutants      2 of 2 items passed, 970 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ame_top_g125: 29 passed; not applicable: frozen, antenna, levels, faults, record

The planted faults run in the 889 ps configuration only, since they judge
the same build.

The project's own checks passed on the build: the floorplan check on the
placed layout and on the routed one (the core gate beside ``clk``, the
nine macro gates within 3.6 um of their clock pins), the cluster check
(59 clusters, largest distance 14.873 um, byte 0x01), SLVT 3.92% of 55,478
cells, the gating plan with 98.58% of the flops gated, the placed netlist
proved equal to the RTL, and the four-state reset simulation on the RTL
and on the final netlist. The power check ran at each grade's period, on
the final netlist with the flow's parasitics::

    ame_top (889 ps)
    power_check: idle power, release 1.1                  5.0 %      3.456 %   met
    power_check: partial-load power, specification       50.0 %     18.321 %   met
    power_check: idle block power, release 1.1            3.0 mW     1.594 mW  met
    power_check: sustained block power, release 1.1      32.7 mW    23.464 mW  met
    ame_top_g125 (800 ps)
    power_check: idle power, release 1.1                  5.0 %      3.348 %   met
    power_check: partial-load power, specification       50.0 %     18.245 %   met
    power_check: idle block power, release 1.1            3.0 mW     1.626 mW  met
    power_check: sustained block power, release 1.1      32.7 mW    25.934 mW  met

The reports are in ``views/power/``, made by ``make power-reports
POWER_RUN=020``.

1. Figures
==========

The table sets the two grades of the release 1.3 layout against run 015,
the recorded run of release 1.2 at 889 ps. Block power counts the macros
and is an estimate.

====================================  ===============  ===============  ===============
Figure                                Run 015 (1.2)    Run 020, 889 ps  Run 020, 800 ps
====================================  ===============  ===============  ===============
Setup slack, SS, func                 +47.8 ps         +118.6 ps        +29.6 ps
Hold slack, FF                        +11.5 ps         +15.5 ps         +15.5 ps
Setup slack, SS, shift                +275 ps          +238 ps          +149 ps
Port register skew, SS (limit)        22.7 ps (44)     34.0 ps (44)     34.0 ps (40)
Register clock skew, SS               39.9 ps          63.7 ps          63.7 ps
Mean register clock arrival, SS       285.7 ps         300.1 ps         300.1 ps
SRAM clocks after the register mean   +29 to +41 ps    +23.5 to +42.8   +23.5 to +42.8
Global route overflow                 0                0                0
Router violations, DRC markers        0, 0             0, 0             0, 0
Static IR drop, worst rail            0.84%            0.66%            0.72%
Power, workload, sign-off (TT)        40.4 mW          40.5 mW          43.0 mW
Full-load std-cell power              12.444 mW        12.543 mW        13.928 mW
Idle / full std-cell power            3.56%            3.46%            3.35%
Partial / full std-cell power         18.87%           18.32%           18.25%
Idle block power                      1.604 mW         1.594 mW         1.626 mW
Sustained block power                 23.366 mW        23.464 mW        25.934 mW
Flops behind clock gates              98.6%            98.6%            98.6%
SLVT share of cells                   7.72%            3.92%            3.92%
Cells synthesized                     40,366           40,836           40,836
Cells in the final netlist            53,436           55,478           55,478
Cell area                             7,341 um2        7,523 um2        7,523 um2
Wire length                           335.9 mm         336.4 mm         336.4 mm
Bench cycles, 32x32 bi CU             4,586            4,586            4,586
Mutants caught, own bench (all)       28 of 30         28 of 30         28 of 30
====================================  ===============  ===============  ===============

The port register with the largest skew is a fill write register in a
channel, ``u_fetch/org_write_data[3]``, 34.0 ps after the register mean at
SS, inside the 40 ps of the faster grade (review case V5). The period is
the only difference between the two grades' timing, so hold, skew and the
clock figures are the same in both runs. The final netlist has 2,042 cells
more than release 1.2's: synthesis of the release 1.3 RTL at 800 ps gave
470 more, and the repairs and hold buffers of the flow the rest. The SLVT
share fell to 3.92% with the threshold voltage recovery of the ECO stage.

2. Worst paths
==============

The ten worst setup paths at SS and the five worst hold paths at FF, from
the timing read-out (``scripts/timing_readout.tcl``) on the final database
with the sign-off's parasitics, at 889 ps (slack ps, logic cells and
buffers)::

    115.7  reg to out   1  4  u_core_reset/held -> res_valid
    116.1  in to reg    4  5  ref_valid -> u_fetch/macro_ce[2]
    117.5  in to reg    3  5  res_ready -> u_seq/error_count[2]
    117.6  reg to out   0  8  u_apb/hold_cu_count[12] -> scan_out[3]
    118.6  in to reg    4  5  ref_valid -> u_fetch/macro_ce[0]
    118.9  in to reg    3  8  ref_valid -> u_fetch/ref_filling
    119.2  reg to out   0  8  u_apb/hold_cu_count[3] -> scan_out[2]
    119.4  reg to reg  14  4  u_bipred/history_far[33] -> u_bipred/record_word[209]
    119.6  in to reg    4  4  ref_valid -> u_fetch/macro_ce[1]
    120.2  reg to out   0  4  u_seq/slot_mv[15] -> scan_out[0]

    15.5  reg to reg   0  0  u_apb/cu_count_copy[14] -> u_apb/cu_count_copy[3] (SI)
    16.0  reg to reg   0  0  u_corr/g_lane[1].g_term[2].carry_q[21] -> ...sum_q[19] (SI)
    16.1  reg to reg   0  0  u_bipred/held[0][68] -> u_bipred/held[0][69] (SI)
    16.2  reg to reg   0  0  u_bipred/held[0][3] -> u_bipred/held[1][94] (SI)
    16.2  reg to reg   0  0  u_interp/g_column[0].u_column/history[5][5] -> ...history[3][3] (SI)

At 800 ps the same ten paths lead, each 89 ps tighter, from +26.7 ps
(run 019, section 4); the sign-off's own worst path at 800 ps is
``ref_valid`` to ``u_fetch/macro_ce[2]`` at +29.6 ps. The read-out runs on
one corner a session and reads the sign-off's SPEF, so its figures lie
within 3 ps of the sign-off's.

3. What was not run
===================

The release bars were not applied in this run; the sign-off command refuses
``--record`` together with ``--release``. The 800 ps configuration's
recorded run is not the first whole run of that commit's checkout but a
second run on the same build folder, after a change to the testbench alone.
The power reports count no glitch power, and every figure that rests on
the SRAM macros is an estimate, since their views are typical only.
