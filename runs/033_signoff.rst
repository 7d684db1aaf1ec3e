.. ===========================================================================
.. 033_signoff.rst : whole sign-off of release 1.5, both layouts
.. ===========================================================================

####################################################################
Run 033: whole sign-off of release 1.5, three configurations
####################################################################

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
a0646e6 with an empty build folder (5,555 s). It built both layouts from
one synthesis, signed off ``ame_top`` and ``ame_top_g125`` on the first
and ``ame_top_compact`` on the second, and ran each layout's own checks and
each configuration's power check. The build records read::

    layout ame_top at 800 ps
    synthesized netlist SHA-256 4ba0df570fed5ef7ef73c4417cf6f2ec904851556c763b8cc5992a7cfc86731f
    final DEF MD5 5e5059a818ff806d891cb593f8426194
    FIGURE slvt_pct 4.51

    layout ame_top_compact at 889 ps
    synthesized netlist SHA-256 4ba0df570fed5ef7ef73c4417cf6f2ec904851556c763b8cc5992a7cfc86731f
    final DEF MD5 780ae080ed20af2ba76f116c95c3f48f
    FIGURE slvt_pct 1.10

The netlist is release 1.3's, and both final DEFs equal those of the
working-tree builds of run 032 from which the views were committed.

1. Verdicts
===========

Every configuration passed on its first run::

    SIGNOFF PASS ame_top: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ame_top_g125: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ame_top_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks passed on both layouts: scan shift through 16 chains in the
new order, the routed floorplan with the clock gates (8 passed), spares
(5 passed, largest distance 14.873 um on ``ame_top``), SLVT, gating
(98.58%), the equivalence of the placed netlist (EQUIVALENT), the
four-state reset on the RTL and on each final netlist, the views with the
proof of the compact layout's renamed netlists, and
``check-other-settings``, in which each layout failed the other's
utilization, outline and cluster count. The power check passed in all
three configurations.

2. Figures
==========

================================  =============  =============  =============
Figure                            ame_top,       ame_top_g125,  compact,
                                  889 ps         800 ps         889 ps
================================  =============  =============  =============
Setup slack, SS, func             +119.6 ps      +30.6 ps       +31.1 ps
Hold slack, FF, func              +13.8 ps       +13.8 ps       +14.0 ps
Hold slack, SS, func              +34.9 ps       +34.9 ps       +32.7 ps
Setup slack, SS, shift            +288.0 ps      +199.0 ps      +327.6 ps
Port register skew, SS            33.3 ps        33.3 ps        22.5 ps
Static IR drop, worst rail        0.65%          0.71%          0.89%
Cells, final                      49,798         49,798         49,957
Cell area                         7,069.9 um2    7,069.9 um2    7,104.7 um2
Wire length                       341,385 um     341,385 um     330,066 um
Power, workload, sign-off (TT)    40.079 mW      42.485 mW      40.177 mW
Full-load standard cells          12.109 mW      13.445 mW      12.206 mW
Idle, of full load                3.5%           3.4%           3.2%
Partial load, of full load        18.7%          18.6%          19.3%
Idle block power (estimate)       1.585 mW       1.617 mW       1.554 mW
Sustained block power (estimate)  23.031 mW      25.453 mW      23.125 mW
================================  =============  =============  =============

Against release 1.4 (run 026), setup at 800 ps gained 1.0 ps and at 889 ps
1.0 ps on ``ame_top``; the compact layout's setup fell from +34.1 to
+31.1 ps and its hold rose from +10.5 to +14.0 ps. ``ame_top``'s hold at
FF fell from +15.5 to +13.8 ps: its worst ends are now scan links at
their own margin. Port register skew is 33.3 ps on ``ame_top`` (34.0 ps)
and 22.5 ps on the derivative (22.1 ps).

3. Hold-repair cells
====================

``make cell-growth`` on this build, against release 1.4's layouts (run
028):

=================================  ======================  ======================
Figure                             ``ame_top``             ``ame_top_compact``
=================================  ======================  ======================
Hold-repair cells, 1.4 to 1.5      10,036 to 4,391         11,855 to 5,407
Area                               823.4 to 374.9 um2      1,007.1 to 468.8 um2
Leakage (Liberty, TT)              16.69 to 6.17 uW        20.85 to 4.31 uW
Tree / global routes / ECO         1,806 / 1,612 / 973     3,182 / 1,743 / 482
Into SRAM inputs                   962 to 1,220            1,259 to 2,699
On scan links                      4,909 to 364            5,011 to 445
At ports                           927 to 622              1,464 to 845
Register to register               3,238 to 2,185          4,121 to 1,418
Clock tree cells                   645 to 645              689 to 689
Setup repair cells                 895 to 933              553 to 442
Design-rule repair cells           1,498 to 1,362          973 to 1,007
Standard cells                     55,478 to 49,798        56,347 to 49,957
Standard-cell area                 7,523.4 to 7,069.9 um2  7,624.5 to 7,104.7 um2
Standard-cell leakage (Liberty)    119.8 to 110.8 uW       96.1 to 81.5 uW
Standard-cell leakage (power, TT)  80.8 to 75.3 uW         66.9 to 58.2 uW
=================================  ======================  ======================

Every stage's new hold cells in its DEF equal its log's insertions, but the
derivative's repair on the global routes logged 2,298 and left 1,743: its
design-rule and setup steps removed 555 again within the stage. The hold
read-out (``make hold-paths``, the sign-off's FF parasitics) found no path
end under +10 ps. The worst hold ends of ``ame_top`` are scan links at
+13.8 ps, of the derivative scan links at +14.0 ps. From the tree to
sign-off the links lost 2.3 ps at the 90th percentile and the register
paths 4.4 ps.

The hold cells into SRAM inputs by macro, counted from the final DEFs as
the hold cells in series ahead of each macro input pin (a cell ahead of
two pins counts for each; a one-off read, not a committed script):

=================  ===========  ===========  ===========  ===========
Macro              ame_top 1.4  ame_top 1.5  compact 1.4  compact 1.5
=================  ===========  ===========  ===========  ===========
``u_org``          95           69           329          170
``u_rec_a_hi``     130          239          168          678
``u_rec_a_lo``     177          304          362          660
``u_rec_b_hi``     131          240          117          551
``u_rec_b_lo``     174          283          239          540
``u_ref_l0_even``  451          202          96           216
``u_ref_l0_odd``   439          272          56           94
``u_ref_l1_even``  452          227          63           55
``u_ref_l1_odd``   438          217          47           45
Total              2,487        2,053        1,477        3,009
=================  ===========  ===========  ===========  ===========

On ``ame_top`` the reference and original macros fell and the record
macros rose; on the derivative the record macros rose about threefold.
The plan's rule that these do not grow is missed on the record macros of
both layouts (release notes, known limits).

4. Worst paths
==============

The timing read-out of the final layouts on the sign-off's own parasitics
(``make timing-readout`` with ``READOUT_SPEF_SLOW`` and
``READOUT_SPEF_FAST``), ``ame_top`` at 800 ps, setup at SS::

    25.9  reg to out   u_apb/hold_cu_count[14]$_DFF_P_/QN -> scan_out[3]
    26.0  reg to out   u_seq/slot_mv[24]$_DFF_P_/QN -> scan_out[0]
    28.3  reg to out   u_apb/cfg_threshold[14]$_DFF_P_/QN -> scan_out[5]
    30.1  reg to out   u_core_reset/held$_DFF_PN1_/QN -> res_valid
    30.1  reg to out   u_fetch/ref_filling$_DFFE_PP_/QN -> ref_ready
    30.4  reg to reg   u_seq/cu_bi$_DFFE_PP_/QN -> u_update/g_list[0].g_divider[1].saturate$_DFFE_PP_/D
    30.6  reg to reg   u_seq/cu_bi$_DFFE_PP_/QN -> u_bipred/record_word[81]$_DFF_P_/D
    30.9  in to reg    ref_valid -> u_fetch/ref_count[6]$_DFFE_PP_/D
    32.0  reg to reg   u_seq/cu_bi$_DFFE_PP_/QN -> u_update/g_list[1].g_divider[0].saturate$_DFFE_PP_/D
    32.5  reg to reg   u_seq/cu_bi$_DFFE_PP_/QN -> u_update/g_list[0].g_divider[0].saturate$_DFFE_PP_/D

and hold at FF::

    13.8  u_satd/row_valid$_DFF_P_/QN -> u_satd/active$_DFFE_PP_/SI
    14.0  u_satd/row_res[11]$_DFFE_PP_/QN -> u_satd/row_res[12]$_DFFE_PP_/SI
    14.1  u_corr/g_lane[0].g_term[3].carry_q[6]$_DFF_P_/QN -> u_corr/g_lane[0].g_term[3].sum_q[5]$_DFF_P_/SI
    14.2  u_corr/g_lane[0].g_term[5].carry_q[19]$_DFF_P_/QN -> u_corr/g_lane[0].g_term[5].carry_q[18]$_DFF_P_/SI
    14.4  u_interp/g_column[2].u_column/vertical_rows[1][0]$_DFF_P_/QN -> u_interp/g_column[2].u_column/vertical_rows[2][0]$_DFF_P_/SI

The read-out times the ``scan_out`` paths 4 to 5 ps worse than the
sign-off, whose worst setup path at 800 ps is +30.6 ps; release 1.4's
``scan_out`` paths stood at +28.6 to +31.2 ps at 800 ps. The chains' ends
moved by the new order, and the three worst ``scan_out`` paths lost about
3 ps. The derivative at 889 ps, setup at SS, starts at +28.7 ps
(``res_ready`` to ``u_seq/error_count[2]``) and then runs through the
update's dividers at +30.8 ps and up; its five worst hold ends are scan
links at +14.0 to +14.2 ps.

The kit's hold cells next to the critical paths, by the setup slack at the
output of each at SS on the sign-off's parasitics: on ``ame_top`` at
800 ps the worst of its 832 HB4xp67 cells has +30.1 ps (``hold6147``, on
``ref_filling`` to ``ref_ready``), 3 have under 40 ps and 46 under 100 ps;
on the derivative at 889 ps the worst of its 3,262 cells has +41.3 ps, and
19 have under 100 ps.
