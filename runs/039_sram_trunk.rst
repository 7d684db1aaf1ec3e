.. ===========================================================================
.. 039_sram_trunk.rst : SRAM clock schedule, attempt 3, one trunk
.. ===========================================================================

####################################################################
Run 039: SRAM clock schedule, attempt 3, one trunk for the macros
####################################################################

Attempt 2 (commit 758b1f5, run 038) met the hold-cell targets, and its
sign-off was started. Two fixes came out of the first runs on its layout,
both in commits of their own: the scan shift failed for want of a
simulation model of the ICGx5 gate (78084c1), and the sign-off's netlist
reader refused ``free_clock_delay_0``, which named both a cell and a net
(2c5d75d). The whole run on 2c5d75d then passed every sign-off check of
``ame_top`` but ``rebuilt`` (the committed views were release 1.5's), and
was stopped. The power check of that layout at 889 ps gave 12.323 mW of
full-load standard-cell power against release 1.5's 12.109 mW: the clock
tree rose from 2.333 to 2.685 mW, and the other cells fell only from 4.651
to 4.524 mW. Nine separate branches from the core gate, about 2,000 um of
wire with 32 BUFx12f, cost more than the 2,000 hold cells saved.

Commit dd26a31 serves the nine gates from one trunk instead
(specification, section 12.3): a tap beside the core gate, a repeater
2 um above the macro row, one repeater more along the row to the east,
and a BUFx6f drop above each channel, 12 cells and about 1,000 um of wire.
Both branches of attempts 1 and 2 had climbed to the core gate's output
for all nine macros, so the trunk starts there. Both layouts were built
from the commit's files on copies of run 033's build.

1. Amounts reached
==================

Amounts at FF and at SS on the tree's stage:

=================  ======  ======  ======  ======  ======  ======
Macro              top                     cmp
-----------------  ----------------------  ----------------------
\                  wanted  FF      SS      wanted  FF      SS
=================  ======  ======  ======  ======  ======  ======
``u_org``          66      67.1    109.2   65      61.2    99.4
``u_rec_a_hi``     82      35.8    62.4    85      37.2    60.9
``u_rec_a_lo``     80      38.7    66.6    84      41.3    67.2
``u_rec_b_hi``     83      35.7    62.3    84      37.1    60.7
``u_rec_b_lo``     85      37.1    64.8    82      39.6    65.3
``u_ref_l0_even``  69      73.3    111.8   81      70.4    104.1
``u_ref_l0_odd``   68      73.2    111.6   86      70.3    104.0
``u_ref_l1_even``  67      69.7    107.8   82      68.0    101.4
``u_ref_l1_odd``   66      67.8    105.9   77      66.5    99.8
=================  ======  ======  ======  ======  ======  ======

The trunk reaches the reference and original macros as early as the
separate branches did or earlier, and the record macros within 3 ps.
The SS figure is 1.5 to 1.8 times the FF one.

2. Cells and power
==================

``make cell-growth`` (rule of section 12.1) and the power check at
889 ps, against attempt 2 and release 1.5:

===============================  ========  ========  ========  ========  ========  ========
Figure                           top 1.5   top a2    top a3    cmp 1.5   cmp a2    cmp a3
===============================  ========  ========  ========  ========  ========  ========
SRAM input cells                 1,827     402       348       2,937     315       334
All hold-repair cells            4,391     2,403     2,330     5,407     2,594     2,605
Their area (um2)                 374.9     204.7     196.2     468.8     215.0     216.4
Their leakage (uW)               6.17      3.30      3.21      4.31      3.22      3.36
Clock tree cells                 645       678       658       689       717       702
Final standard cells             49,798    48,355    48,058    49,957    47,270    47,206
Standard-cell area (um2)         7,069.9   6,967.4   6,919.9   7,104.7   6,852.1   6,858.2
Full-load power, 889 ps (mW)     12.109    12.323    12.048    12.206    -         12.171
===============================  ========  ========  ========  ========  ========  ========

The SRAM input cells are a quarter or less of release 1.5's on both
layouts (targets 456 and 734), every macro's series count is below its
release 1.5 figure, and only the four record macros keep cells. All hold
cells, their area and leakage, the final cell area and the full-load
power at 889 ps fall on both layouts. The setup repair of ``ame_top``
carries 1,935 cells (174.8 um2) against release 1.5's 933 (76.5 um2),
counted in the area above. The ECO stage ended at +30.00 ps of setup at
SS and +14.24 ps of hold at FF on ``ame_top``, +30.09 and +14.37 on the
derivative (the flow's extraction).

3. Tree's stage
===============

``make tree-paths`` against release 1.5, SS, estimated wires; ``ame_top``
at 800 ps, the derivative at 889 ps:

================================  ========  ========  ========  ========
Figure                            top 1.5   top a3    cmp 1.5   cmp a3
================================  ========  ========  ========  ========
Largest port register offset      +34.7     +9.5      -24.7     -16.3
``ref_valid`` setup               +64.8     +27.4     +56.1     +69.2
Worst input setup                 +10.6     +20.1     +56.1     +46.5
Worst output setup                -4.8      +42.2     +67.8     +62.1
``scan_out`` setup                +44.2     +67.5     +67.8     +62.1
Worst setup                       -17.1     +20.1     +15.9     +32.2
Worst clock slew at a sink        238.8     61.7      236.6     55.2
================================  ========  ========  ========  ========

As in attempts 1 and 2 the port registers below the net that release 1.5's
gates loaded moved up to 25.8 ps against the register mean on ``ame_top``
(19.2 ps on the derivative), towards it, and the ``ref_valid`` paths into
them lost 37 ps at the tree's stage on ``ame_top``. The repairs bring them
back (section 4). The hold at the SRAM inputs lost 3.6 ps at the 90th
percentile and 11.5 ps at the 99th from the tree's stage to the routed
layout on ``ame_top`` (derivative 0.3 and 9.9 ps), within the SRAM class's
margin of 20 ps. ``make sram-paths SRAM_STAGE=cts`` at the tree's stage
gives, at SS at 800 ps, the write paths +170.0 ps or more on ``ame_top``
(+138.5 ps on the derivative, which runs at 889 ps), the gates' enables
+197.9 ps (+134.3 ps) and the read paths +313.1 ps (+309.6 ps).

4. Worst paths
==============

``make timing-readout``, the flow's extraction, ``ame_top`` at 800 ps,
setup at SS::

    29.1  res_ready -> u_seq/error_count[2]
    30.0  res_ready -> u_seq/cu_count[13]
    30.0  u_corr/product_clear -> u_corr/g_lane[0].g_term[2].value[39]
    30.0  u_satd/row_res[14] -> u_satd/block[1][2][12]
    30.0  u_seq/cu_bi -> u_update/g_list[1].g_divider[1].saturate
    30.0  u_corr/g_lane[1].g_term[0].sum_q[1] -> u_corr/g_lane[1].g_term[0].value[23]
    30.1  u_seq/job_tag[4] -> u_sbvec/slope_x[16]
    30.1  u_satd/total[2] -> u_seq/clockgate$_29/ENA
    30.1  u_bipred/history_far[34] -> u_bipred/record_word[141]
    30.2  u_seq/cu_bi -> u_update/g_list[0].g_divider[3].saturate

and hold at FF, all scan links::

    14.2  u_corr/g_lane[0].g_term[3].carry_q[6] -> u_corr/g_lane[0].g_term[3].sum_q[5]/SI
    14.3  u_satd/row_valid -> u_satd/active/SI
    14.3  u_bipred/history_near[56] -> u_bipred/history_near[57]/SI
    14.5  u_interp/g_column[3].u_column/history[4][14] -> u_interp/g_column[3].u_column/history[3][14]/SI
    14.5  u_bipred/held[0][24] -> u_bipred/held[1][24]/SI

The derivative at 889 ps starts at +30.1 ps (``u_satd/row_res[33]`` to
``u_satd/block[3][1][13]``), and its five worst hold ends are scan links
at +14.4 to +14.5 ps. The power check at 800 ps on ``ame_top`` gave
13.378 mW against release 1.5's 13.445 mW. This commit, with the views of
these layouts committed, is the one that was signed off whole (run 040).
