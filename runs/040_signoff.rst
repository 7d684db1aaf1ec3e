.. ===========================================================================
.. 040_signoff.rst : whole sign-off of release 1.6
.. ===========================================================================

###########################################
Run 040: whole sign-off of release 1.6
###########################################

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
bf05284 (attempt 3's flow, run 039, with the views of its layouts) with an
empty build folder, in 5,444 s. One synthesis served both layouts
(SHA-256 ``4ba0df570fed``, release 1.3's, in both build records). The
final DEFs are ``ame_top`` ``054783decacf`` and ``ame_top_compact``
``5ce5e6db31e7``, the same as attempt 3's builds; neither is run 033's.

1. Verdicts
===========

All three configurations passed on their first run::

    SIGNOFF PASS ame_top: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ame_top_g125: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ame_top_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks passed on both layouts: the placed and routed floorplan
checks (the nine macro gates beside their clock pins), the spare check,
the SLVT share (3.71% and 0.91%), the gating check, the placed-netlist
equivalence, the four-state reset simulation of the RTL and of both
netlists, the scan shift through all 16 chains, the views with the proofs
of the renamed netlists, and ``make check-other-settings``. The power
check passed in all three configurations. ``views/power/`` holds the
reports (``make power-reports POWER_RUN=040``).

2. Figures
==========

================================  =============  =============  =============
Figure                            ame_top,       ame_top_g125,  compact,
                                  889 ps         800 ps         889 ps
================================  =============  =============  =============
Setup slack, SS                   +120.7 ps      +31.7 ps       +33.4 ps
Hold slack, FF                    +13.7 ps       +13.7 ps       +14.0 ps
Shift setup, SS                   +300.5 ps      +211.5 ps      +282.2 ps
Port register skew, SS            10.4 ps        10.4 ps        18.6 ps
Static IR drop, worst rail        0.65%          0.70%          0.72%
Full-load standard-cell power     12.048 mW      13.378 mW      12.171 mW
Idle, of full load                3.5%           3.4%           3.2%
Partial load, of full load        19.3%          19.2%          19.8%
Power, workload, sign-off (TT)    40.024 mW      42.424 mW      40.147 mW
Standard cells, area              48,058,        48,058,        47,206,
                                  6,919.9 um2    6,919.9 um2    6,858.2 um2
Wire length                       346,881 um     346,881 um     327,320 um
================================  =============  =============  =============

3. Cells
========

``make cell-growth`` on this build, rule of the block specification,
section 12.1:

=============================  ==================  ==================
Figure                         ``ame_top``         ``ame_top_compact``
=============================  ==================  ==================
SRAM input cells               348                 334
  tree, global routes, ECO     165, 178, 5         151, 183, 0
Scan links                     328                 460
Ports                          634                 677
Register to register           1,020               1,134
All hold-repair cells          2,330               2,605
Area, leakage (TT)             196.2 um2, 3.21 uW  216.4 um2, 3.36 uW
Added by the ECO stage         464                 327
Series count, all macros       635                 627
Clock tree (trunk cells)       658 (12)            702 (12)
Setup repair cells             1,935               692
Design-rule repair cells       1,292               994
Standard-cell leakage (TT)     102.2 uW            79.3 uW
=============================  ==================  ==================

By macro the series counts are ``u_rec_a_hi`` 175, ``u_rec_a_lo`` 148,
``u_rec_b_hi`` 157 and ``u_rec_b_lo`` 155 on ``ame_top`` (136, 177, 135
and 179 on the derivative); the other five macros have none.

4. SRAM clocks and paths
========================

``make sram-paths`` on ``ame_top`` with the sign-off's parasitics: the
macro clocks lead their launch registers by 34 to 66 ps at FF and 55 to
99 ps at SS. At FF the worst hold of any macro input is +21.7 ps
(``u_rec_b_lo``), without hold cells +0.6 ps. At SS at 800 ps the write
paths keep +141.0 ps or more (``addr_in`` of ``u_rec_a_hi``, release 1.5
+148.1 ps with five hold cells on it), the gates' enables +211.8 ps or
more and the read paths +314.1 ps or more (release 1.5: +213.2 ps). The
read gain is recorded only.

5. Worst paths
==============

``make timing-readout`` on the sign-off's parasitics, ``ame_top`` at
800 ps, setup at SS::

    31.4  res_ready -> u_seq/cu_count[13]
    31.6  res_ready -> u_seq/error_count[2]
    32.0  u_satd/total[2] -> u_seq/clockgate$_29/ENA
    32.2  res_ready -> u_seq/error_count[0]
    32.6  u_seq/cu_bi -> u_update/g_list[0].g_divider[3].saturate
    33.0  u_seq/cu_wcode -> u_update/upd_mv[58]
    33.1  u_seq/cu_wcode -> u_corr/g_lane[1].g_term[3].value[39]
    33.2  u_seq/cu_bi -> u_update/g_list[0].g_divider[0].saturate
    33.3  u_satd/total[2] -> u_seq/clockgate$_33/ENA
    33.5  u_seq/cu_bi -> u_update/g_list[0].g_divider[1].saturate

and hold at FF (all scan links)::

    13.7  u_bipred/history_near[56] -> u_bipred/history_near[57]/SI
    13.9  u_satd/row_valid -> u_satd/active/SI
    14.0  u_corr/g_lane[0].g_term[3].carry_q[6] -> u_corr/g_lane[0].g_term[3].sum_q[5]/SI
    14.2  u_corr/g_lane[0].g_term[5].carry_q[19] -> u_corr/g_lane[0].g_term[5].carry_q[18]/SI
    14.4  u_interp/g_column[2].u_column/vertical_rows[1][0] -> u_interp/g_column[2].u_column/vertical_rows[2][0]/SI

The ``scan_out`` and ``ref_valid`` paths are no longer among the ten
worst. The derivative at 889 ps, setup at SS, starts at +29.5 ps on the
read-out (``u_bipred/history_far[40]`` to ``u_bipred/record_word[140]``;
the sign-off reads +33.4 ps) and its five worst hold ends are scan links
at +14.0 to +14.3 ps.

6. Runs stopped before this one
===============================

Three whole runs on attempt 2's flow were stopped, each on a finding that
became a commit of its own: the missing ICGx5 model (78084c1), the net
named like its cell (2c5d75d), and a run on 2c5d75d that failed only
``rebuilt`` with release 1.5's views while its power check showed the
branches' clock power (run 039). None is a record of the release.
