.. ===========================================================================
.. 029_scan_order.rst : attempt 1, scan chains in order of clock arrival
.. ===========================================================================

#####################################################################
Run 029: attempt 1, scan chains in order of clock arrival (ame_top)
#####################################################################

The first attempt removes the cause that the first read (run 028) found
for the scan links' 4,909 hold cells: links whose capture flop is clocked
later than the launch flop, and a repair margin above the bare slack of
the rest.

1. Change
=========

- ``flow/scan_order.tcl``, run by the tree's repair script after the tree
  and before the timing repair, stitches each chain again. The chain keeps
  the flops that the placement's stitch gave it. Within the chain the flops
  are grouped by the leaf net that clocks them; the leaves follow each
  other by mean early clock arrival at FF, latest first, and so do the
  flops within a leaf. A synchronizer's second stage follows its first
  stage, and the chain ends on the flop nearest its ``scan_out`` pin. The
  chain file for the scan check is written by this step.
- The tree's hold repair runs twice: first with a false path on every scan
  input, to 17 ps, then on the links alone, to 14 ps, the ECO stage's 11 ps
  and the links' 95th percentile of loss (2.8 ps). The repair on the global
  routes leaves the links out, and the ECO stage holds them to 11 ps.

2. Result
=========

Judged at the tree's stage, then routed (build of the working tree,
8 threads):

==================================  ======================  ======================
Figure                              Release 1.4             Attempt 1
==================================  ======================  ======================
Links between leaves                -                       761
Hold cells, tree's repair           6,900                   3,435 (3,044 + 391)
Scan link cells at the tree         4,029                   199
Placed WNS / TNS at 800 ps (tree)   -17.9 / -389 ps         -19.4 / -277 ps
Hold cells, global routes           1,802                   1,512
Hold cells, ECO stage               1,346                   1,239
Hold-repair cells, final            10,036                  6,186
Area / leakage (TT)                 823.4 um2 / 16.7 uW     519.3 um2 / 10.7 uW
Standard cells, final               55,478                  51,692
==================================  ======================  ======================

By cause (``make cell-growth``): SRAM inputs 980, scan links 591 (262 at
the tree, 329 at the ECO stage), ports 992, register to register 3,623.
The loss of the links from the tree to the final layout stayed at 2.7 ps
at the 95th percentile.

3. Remaining causes
===================

The tree's estimates of the links changed little, but two things in the
later stages put cells back:

- The repair on the global routes inserted 1,512 hold cells on about 700
  ends, most of them register paths that had 20 to 37 ps at the tree. Its
  setup repair sized every cell at once and took 3,727 cells of paths
  that had met to SLVT (the DEFs of the two stages compared), and the ECO
  stage's threshold recovery took 6,386 back to LVT after its own hold
  repair.
- At the routed layout the launch registers of the reference macros were
  clocked 6 to 13 ps earlier than the tree's estimate, which took the SRAM
  inputs of those macros 8 to 14 ps of hold.

The attempt alone leaves 6,186 cells, 1,168 over the target.

4. Worst paths
==============

The timing read-out of the attempt's final layout (``scripts/timing_readout.tcl``
on the flow's own extraction, 800 ps). Setup at SS, the ten worst ends all
at +30.0 to +30.1 ps, the ECO stage's setup target::

    30.0  u_satd/block[0][3][1]$_DFF_P_/QN -> u_satd/sum_half[0][16]$_DFF_P_/D
    30.0  u_satd/row_res[11]$_DFFE_PP_/QN -> u_satd/block[0][0][13]$_DFF_P_/D
    30.0  u_satd/block[2][0][14]$_DFF_P_/QN -> u_satd/sum_half[1][14]$_DFF_P_/D
    30.0  u_satd/row_res[11]$_DFFE_PP_/QN -> u_satd/block[1][1][11]$_DFF_P_/D
    30.1  u_update/g_list[0].g_divider[2].low[1]$_DFFE_PP_/QN -> u_update/upd_mv[23]$_DFF_P_/D
    30.1  u_corr/g_lane[0].g_term[0].value[1]$_DFF_P_/QN -> u_update/g_list[0].g_divider[0].partial[38]$_DFFE_PP_/D
    30.1  u_corr/pixel_y[3]$_DFF_P_/QN -> u_corr/term_t3[1][14]$_DFF_P_/D
    30.1  u_seq/cu_mv[12]$_DFFE_PP_/QN -> u_sbvec/slope_x[16]$_DFF_P_/D
    30.1  u_seq/cu_mv[34]$_DFFE_PP_/QN -> u_sbvec/slope_y[17]$_DFF_P_/D
    30.1  u_seq/cu_wcode$_DFFE_PP_/QN -> u_sbvec/slope_y[16]$_DFF_P_/D

Hold at FF, the five worst ends, all scan links; the first is a link
between two leaves, captured 36 ps after its launch::

    12.2  u_bipred/held[0][94]$_DFF_P_/QN -> u_bipred/record_word[30]$_DFF_P_/SI
    14.1  u_satd/row_valid$_DFF_P_/QN -> u_satd/active$_DFFE_PP_/SI
    14.3  u_corr/g_lane[0].g_term[3].carry_q[6]$_DFF_P_/QN -> u_corr/g_lane[0].g_term[3].sum_q[5]$_DFF_P_/SI
    14.3  u_interp/g_column[3].u_column/history[4][14]$_DFF_P_/QN -> u_interp/g_column[3].u_column/history[3][14]$_DFF_P_/SI
    14.3  u_bipred/held[2][111]$_DFF_P_/QN -> u_bipred/held[2][118]$_DFF_P_/SI

The sign-off was not run on this attempt.

