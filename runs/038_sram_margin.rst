.. ===========================================================================
.. 038_sram_margin.rst : SRAM clock schedule, attempt 2, margin and tap
.. ===========================================================================

###########################################################################
Run 038: SRAM clock schedule, attempt 2, SRAM margin on the new tree
###########################################################################

Commit 758b1f5 keeps attempt 1's branches and changes three things
(specification, sections 12.3 and 12.4):

- the SRAM class is repaired to 20 ps, the ECO stage's 11 ps and the
  9.2 ps that its inputs lost on attempt 1's tree at the 95th percentile,
  by 3 ps of extra hold uncertainty on the macro clock pins (release 1.5
  had 10 ps, for 16.2 ps of loss on its slow macro clocks);
- the tap on the core gate's output is a BUFx12f, because the BUFx4f took
  27 ps and 38 ps of slew to drive the first repeaters of nine branches;
- the always-on group is balanced after the branches, because the tap's
  load on the core gate's output makes every core register later.

Both layouts were built from the commit on copies of run 033's build, as in
run 037.

1. Amounts reached
==================

As in attempt 1 every branch leaves the core gate's output. With the
larger tap the macro clocks came 2 to 8 ps earlier:

=================  ======  ======  ======  ======  ======  ======
Macro              top                     cmp
-----------------  ----------------------  ----------------------
\                  wanted  FF      SS      wanted  FF      SS
=================  ======  ======  ======  ======  ======  ======
``u_org``          66      68.6    114.2   65      63.3    105.7
``u_rec_a_hi``     82      36.1    65.3    85      37.3    63.9
``u_rec_a_lo``     80      42.3    75.2    83      51.5    88.7
``u_rec_b_hi``     84      32.1    59.4    84      33.4    58.1
``u_rec_b_lo``     85      37.9    68.6    81      47.2    82.2
``u_ref_l0_even``  69      67.0    107.3   81      63.8    99.4
``u_ref_l0_odd``   68      67.2    107.2   86      71.1    112.8
``u_ref_l1_even``  67      66.2    105.5   82      71.8    113.5
``u_ref_l1_odd``   66      63.1    101.3   77      69.1    109.6
=================  ======  ======  ======  ======  ======  ======

The always-on group was 14.8 ps (``ame_top``) and 16.3 ps (derivative)
early after the branches, and one buffer more in its delay chain brought
it to -2.0 and -0.5 ps.

2. Tree's stage
===============

``make tree-paths`` against release 1.5, SS, estimated wires; ``ame_top``
at 800 ps, the derivative at 889 ps:

================================  ========  ========  ========  ========
Figure                            top 1.5   top       cmp 1.5   cmp
================================  ========  ========  ========  ========
Largest port register offset      +34.7     +9.5      -24.7     -16.3
``ref_valid`` setup               +64.8     +39.8     +56.1     +70.9
Worst input setup                 +10.6     +31.5     +56.1     +46.5
Worst output setup                -4.8      +27.5     +67.8     +62.1
``scan_out`` setup                +44.2     +49.6     +67.8     +62.1
Worst setup                       -17.1     +2.8      +15.9     +18.8
Worst clock slew at a sink        238.8     61.7      236.6     55.2
================================  ========  ========  ========  ========

Port registers moved by more than 3 ps against the register mean: 478 of
480 on ``ame_top`` (up to 25.8 ps, towards the mean) and 415 of 479 on the
derivative (up to 19.2 ps). ``make sram-paths SRAM_STAGE=cts`` on
``ame_top`` at the tree's stage gives the write paths at SS at 800 ps
+168.2 ps or more (``addr_in`` of the record macros), the gates' enables
+210.5 ps or more and the read paths +308.6 ps or more.

3. Hold-repair cells
====================

``make cell-growth``, rule of section 12.1:

=============================  ==================  ==================
Figure                         ``ame_top``         ``ame_top_compact``
=============================  ==================  ==================
SRAM input cells, 1.5          1,827               2,937
SRAM input cells               402                 315
  tree, global routes, ECO     216, 172, 14        141, 174, 0
Scan links                     324                 462
Ports                          637                 678
Register to register           1,040               1,139
All hold-repair cells          2,403               2,594
Area, leakage (TT)             204.7 um2, 3.30 uW  215.0 um2, 3.22 uW
Series count, all macros       718                 574
Clock tree (branch cells)      678 (32)            717 (27)
Setup repair cells             1,954               725
Final standard cells           48,355              47,270
Standard-cell area             6,967.4 um2         6,852.1 um2
Standard-cell leakage (TT)     101.0 uW            77.5 uW
=============================  ==================  ==================

Both layouts meet their quarter (456 and 734) and every macro's series
count falls below release 1.5's; only the four record macros keep cells
(153 to 206 on ``ame_top``, 128 to 159 on the derivative). The setup
repair on ``ame_top`` doubled from release 1.5's 933 cells, because the
port registers and the registers below the unloaded net came earlier
against their input paths. The ECO stage ended at +30.02 ps setup at SS
and +14.04 ps hold at FF on ``ame_top`` (+30.00 and +14.38 on the
derivative).

The hold at the SRAM inputs lost 1.8 ps at the 90th percentile and
10.9 ps at the 99th from the tree's stage to the routed layout on
``ame_top`` (derivative 0.7 and 8.2 ps).

4. Worst paths
==============

``make timing-readout``, the flow's extraction, ``ame_top`` at 800 ps,
setup at SS::

    30.0  u_satd/row_res[14] -> u_satd/block[1][3][13]
    30.0  u_bipred/history_far[4] -> u_bipred/record_word[19]
    30.0  u_satd/row_res[34] -> u_satd/block[3][2][10]
    30.1  u_corr/g_lane[1].g_term[1].value[1] -> u_update/g_list[1].g_divider[1].partial[38]
    30.1  u_corr/g_lane[1].g_term[4].value[11] -> u_update/g_list[1].g_divider[0].low[0]
    30.1  u_seq/cu_wcode -> u_update/upd_mv[82]
    30.1  u_corr/pixel_y[2] -> u_corr/term_t2[1][14]
    30.1  u_seq/cu_bi -> u_update/g_list[0].g_divider[2].saturate
    30.1  u_seq/cu_mv[63] -> u_sbvec/slope_x[13]
    30.1  u_bipred/history_far[53] -> u_bipred/record_word[203]

and hold at FF, all scan links::

    14.0  u_bipred/history_near[56] -> u_bipred/history_near[57]/SI
    14.2  u_satd/row_valid -> u_satd/active/SI
    14.3  u_corr/g_lane[0].g_term[3].carry_q[6] -> u_corr/g_lane[0].g_term[3].sum_q[5]/SI
    14.4  u_corr/g_lane[0].g_term[5].carry_q[19] -> u_corr/g_lane[0].g_term[5].carry_q[18]/SI
    14.5  u_interp/g_column[1].u_column/history[2][14] -> u_interp/g_column[1].u_column/history[3][14]/SI

The derivative at 889 ps starts at +30.0 ps (``u_satd/row_res[1]`` to
``u_satd/block[3][1][14]``) and its five worst hold ends are scan links at
+14.4 to +14.5 ps. What the sign-off and the power check then found on
this layout is in run 039.
