.. ===========================================================================
.. 045_signoff.rst : whole sign-off of release 1.7
.. ===========================================================================

###########################################
Run 045: whole sign-off of release 1.7
###########################################

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
c2b3456 with an empty build folder, in 8,994 s. It built three layouts
from two synthesized netlists: ``ame_top`` and ``ame_top_compact`` from
release 1.6's netlist (SHA-256 ``4ba0df570fed``) and ``ame_top_wide`` from
its own (``33f710f660d0``). The final DEFs are ``ame_top`` ``054783decacf`` and
``ame_top_compact`` ``5ce5e6db31e7``, both run 040's, and ``ame_top_wide``
``8ef0d0da08ae``, run 044's chosen row. A first start of the same run on
the same commit was cut off by a restart of the machine before it had
finished and left nothing that this run read.

1. Verdicts
===========

All four configurations passed on their first run::

    SIGNOFF PASS ame_top: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ame_top_g125: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ame_top_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ame_top_wide: 30 passed; not applicable: frozen, antenna, levels, record

The sign-off's fault check on the derivative refused its planted fault,
one wide macro derated at 5%::

    PASS  faults       1 of 1 items passed, 1045 s
    wide_macro_derate_5pct: caught by sdc:derate/func: u_rec_b/u_ram:
        derated 5%, with a typical view only (at least 10% each way)

The own checks passed on all three layouts: the placed and routed
floorplan checks (the derivative's seven macro gates beside their clock
pins), the spare check, the SLVT share, the gating check, the placed-netlist
equivalence, the four-state reset simulation of the RTL and of each
netlist, the scan shift through all 16 chains and the views with the proofs
of the renamed netlists. ``check_lef_pins`` found the derivative's 554 LEF
pins and outline equal to ``ame_top``'s. The power check passed in all four
configurations, ``make check-other-settings`` showed each layout failing
the others' settings, and ``make check-derivative`` passed. Every
simulation, equivalence and power run of the derivative named
``u_rec_a/u_ram`` and ``u_rec_b/u_ram`` as ``fakeram7_256x256``.
``views/power/`` holds the reports (``make power-reports POWER_RUN=045``).

2. Figures
==========

The figures of ``ame_top``, ``ame_top_g125`` and ``ame_top_compact`` equal
run 040's in every column of the table.

================================  ==========  ============  ==========  ==========
Figure                            ame_top     ame_top_g125  compact     wide
================================  ==========  ============  ==========  ==========
Period                            889 ps      800 ps        889 ps      889 ps
Setup slack, SS                   +120.7 ps   +31.7 ps      +33.4 ps    +32.4 ps
Hold slack, FF                    +13.7 ps    +13.7 ps      +14.0 ps    +14.2 ps
Shift setup, SS                   +300.5 ps   +211.5 ps     +282.2 ps   +206.5 ps
Port register skew, SS            10.4 ps     10.4 ps       18.6 ps     7.2 ps
Static IR drop, worst rail        0.65%       0.70%         0.72%       1.00%
Full-load standard-cell power     12.048 mW   13.378 mW     12.171 mW   11.736 mW
Idle, of full load                3.5%        3.4%          3.2%        3.4%
Partial load, of full load        19.3%       19.2%         19.8%       19.1%
Idle block power (estimate)       1.579 mW    1.612 mW      1.555 mW    1.298 mW
Sustained block power (estimate)  22.970 mW   25.386 mW     23.091 mW   20.526 mW
Power, workload, sign-off (TT)    40.024 mW   42.424 mW     40.147 mW   37.588 mW
Standard cells, area              48,058,     48,058,       47,206,     47,439,
                                  6,919.9     6,919.9       6,858.2     6,839.9
                                  um2         um2           um2         um2
Wire length                       346,881 um  346,881 um    327,320 um  326,549 um
================================  ==========  ============  ==========  ==========

3. The derivative against ame_top
=================================

``make check-derivative`` compared the two layouts of this run, with
their cell growth, sign-off reports and power summaries::

    PASS  SRAM input hold-repair cells: 222 cells (16.18 um2, 297.84 nW) against ame_top's 348 (29.48 um2, 608.76 nW), at most 348
    PASS  final standard-cell area: 6839.90 um2 against ame_top's 6919.87 um2 (-1.16%), limit 6989.07 um2 (+1%)
    PASS  full-load standard-cell power: 11.736 mW against ame_top's 12.048 mW (-2.59%), limit 12.168 mW (+1%) at 889 ps
    PASS  sustained block power: 20.526 mW against ame_top's 22.970 mW, 2.444 mW lower, at least 1.590 mW (0.75 of 2.120 mW), estimate
    PASS  idle block power: 1.298 mW against ame_top's 1.579 mW, 0.281 mW lower, at least 0.193 mW (0.75 of 0.258 mW), estimate
    check_derivative: PASS, 5 targets met

``make cell-growth`` counted the derivative's hold-repair cells under the
rule of the block specification, section 12.1:

=============================  ==================  ==================
Figure                         ``ame_top``         ``ame_top_wide``
=============================  ==================  ==================
SRAM input cells               348                 222
  tree, global routes, ECO     165, 178, 5         128, 82, 12
Scan links                     328                 427
Ports                          634                 467
Register to register           1,020               978
All hold-repair cells          2,330               2,094
Series count by macro          148, 175, 155, 157  118, 100
Clock tree (trunk cells)       658 (12)            590 (10)
Setup repair cells             1,935               639
Design-rule repair cells       1,292               1,423
=============================  ==================  ==================

The series counts are given for ``u_rec_a_lo``, ``u_rec_a_hi``,
``u_rec_b_lo`` and ``u_rec_b_hi`` on ``ame_top`` and for ``u_rec_a`` and
``u_rec_b`` on the derivative. No other macro has a hold cell ahead of it.

4. Worst paths of the derivative
================================

``make timing-readout LAYOUT=ame_top_wide`` on this run's build with the
sign-off's SS and FF parasitics, functional mode, setup at SS::

    31.7  u_seq/cu_bi -> u_bipred/record_word[80]
    32.3  u_seq/cu_bi -> u_bipred/record_word[140]
    33.6  u_seq/cu_bi -> u_update/g_list[0].g_divider[1].saturate
    33.9  u_seq/cu_bi -> u_bipred/record_word[79]
    34.0  u_seq/cu_bi -> u_bipred/record_word[20]
    34.3  u_seq/cu_wcode -> u_update/upd_mv[58]
    34.3  u_seq/cu_wcode -> u_sbvec/slope_x[15]
    34.7  u_corr/fold_uni -> u_corr/g_lane[0].g_term[7].value[31]
    34.8  u_satd/sum_half[0][0] -> u_satd/total[24]
    34.9  u_satd/active -> u_satd/block[3][2][14]

and hold at FF (all scan links)::

    14.2  u_bipred/held[2][77] -> u_bipred/held[3][77]/SI
    14.2  u_corr/g_lane[0].g_term[1].carry_q[18] -> u_corr/g_lane[0].g_term[1].carry_q[19]/SI
    14.3  u_bipred/held[0][30] -> u_bipred/held[1][30]/SI
    14.3  u_corr/g_lane[1].g_term[4].carry_q[18] -> u_corr/g_lane[1].g_term[4].sum_q[17]/SI
    14.3  u_bipred/record_word[19] -> u_bipred/record_word[20]/SI

The read-out's worst setup path reads 0.7 ps less than the sign-off's
+32.4 ps. The worst setup paths start at the sequencer's CU flags and end
in the record word, which the derivative's record macros take in one
access. The worst paths of ``ame_top`` are those of run 040, whose layout
this run rebuilt byte for byte.

5. Not run
==========

The read-out above ran on the derivative only. No metal-only change was
rehearsed on the derivative, which has no configuration for one.
