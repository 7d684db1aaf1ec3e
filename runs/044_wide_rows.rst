.. ===========================================================================
.. 044_wide_rows.rst : the derivative's two candidate rows
.. ===========================================================================

####################################################################
Run 044: the two candidate rows of the seven-macro derivative
####################################################################

``ame_top_wide`` was laid out on both rows of the specification's section
13.2 from its own synthesis at 889 ps (40,840 cells, 14.9% SLVT after
synthesis), with the flow of commit 79351c9. The shared-channel row was
built first from the working tree with that row in ``flow/config_wide.mk``,
the row with a channel for each macro with ``MACRO_CHANNELS`` and
``MACRO_CHANNEL_WIDTHS`` given on the make command line and a build folder
of its own. Both were built again afterwards: the chosen row from the
committed settings of 79351c9, the shared one with the settings on the
command line. Each rebuild gave its first final DEF byte for byte (MD5
``8ef0d0da08ae`` and ``89a0ffd38bb4``). Both layouts ran through the
detailed router, the ECO stage and the final stage, since each stage takes
minutes; the row was chosen on the global-route figures, and the routed
ones confirmed it.

1. Global route
===============

Neither row overflows. ``scripts/band_figures.py`` read each global route
and placed DEF against release 1.6's ``ame_top`` (run 040's build), and
``make sram-paths SRAM_STAGE=grt`` timed the macro inputs on the global
routes. The figures compare as follows.

==============================================  ==============  ================  ===========
Figure at global route                          Shared channel  Channel for each  ``ame_top``
==============================================  ==============  ================  ===========
Record channel widths                           24 um           16 and 8 um       4 x 12 um
Usage of the busiest record channel             24.6%           21.7%             26.8%
M5 / M6 usage over ``u_rec_a``                  3.7% / 16.4%    2.9% / 38.1%      7.7% / 19.7%
M5 / M6 usage over ``u_rec_b``                  0.2% / 0.1%     3.0% / 0.9%       7.7% / 19.7%
M6 gcells full over ``u_rec_a``                 5               53                4
M6 usage over all macros                        14.2%           18.4%             17.1%
Band horizontal usage                           18.6%           19.8%             19.2%
Worst bare hold into a record macro, FF         3.7 ps          11.8 ps           0.3 ps
Hold cells on paths into macros                 377             209               342
Record launch registers from mean, FF           -2.3 ps         +3.6 ps           -2.9 ps
Worst record address setup, SS                  +193.9 ps       +219.5 ps         +202.7 ps
==============================================  ==============  ================  ===========

``ame_top``'s record figures are those of its worst record macro. In the
shared row the registers of the record word stand a few microns from both
macros' write pins, so the write paths are short and carry little hold
delay, and the repair puts nearly twice the cells on them. In the other
row side B's write data crosses ``u_rec_a`` on M6, which loads that macro's
M6 to 38% with 53 full gcells, none over capacity. Its record launch
registers also stand 6 ps later in the tree. The row with a channel for
each macro was taken (commit 79351c9).

2. Routed layouts
=================

Both rows routed with no router violation. The ECO stage repaired every
miss in both, and ``make cell-growth`` counted the cells that the layout
added:

================================================  ==============  ================
Figure, routed, flow's extraction                 Shared channel  Channel for each
================================================  ==============  ================
SRAM input hold-repair cells (section 12.1)       377             222
Hold cells in series ahead of the record macros   332 and 324     118 and 100
All hold-repair cells                             2,273           2,094
Setup repair cells                                841             639
Clock tree cells                                  607             590
Standard cells of the final layout                47,349          47,439
Standard-cell area                                6,852.7 um2     6,839.9 um2
SLVT cells after the ECO's recovery               890             1,085
ECO stage, hold before at FF                      +8.5 ps         +7.3 ps
================================================  ==============  ================

The ten worst setup paths at SS at 889 ps and the five worst hold paths at
FF, functional mode, on the flow's extraction (``make timing-readout``),
are given for the shared row first:

.. code-block:: text

  slack  group          depth  buf  limit  start -> end
  30.0  reg to reg       17    5  slowest stage OR3x1 53 ps             u_satd/active$_DFFE_PP_/QN -> u_satd/block[0][1][13]$_DFF_P_/D
  30.1  reg to reg       20    4  slowest stage XNOR2x2 65 ps           u_satd/active$_DFFE_PP_/QN -> u_satd/block[1][1][14]$_DFF_P_/D
  30.1  reg to reg       19    5  slowest stage XOR2x2 59 ps            u_satd/active$_DFFE_PP_/QN -> u_satd/block[2][1][13]$_DFF_P_/D
  30.1  reg to reg       18    2  slowest stage FAx1 69 ps              u_satd/block[3][1][1]$_DFF_P_/QN -> u_satd/sum_half[1][15]$_DFF_P_/D
  30.2  reg to reg       20    4  slowest stage OA331x2 62 ps           u_corr/fold_uni$_DFF_P_/QN -> u_corr/g_lane[0].g_term[6].value[36]$_DFF_P_/D
  30.2  reg to reg       20    4  slowest stage OA331x1 48 ps           u_seq/cu_bi$_DFFE_PP_/QN -> u_update/g_list[0].g_divider[1].saturate$_DFFE_PP_/D
  30.2  reg to reg       18    6  slowest stage AO331x1 58 ps           u_satd/active$_DFFE_PP_/QN -> u_satd/block[3][3][12]$_DFF_P_/D
  30.3  reg to reg       19    4  slowest stage AO331x1 47 ps           u_corr/g_lane[1].g_term[2].sum_q[1]$_DFF_P_/QN -> u_corr/g_lane[1].g_term[2].value[39]$_DFF_P_/D
  30.3  reg to reg       19    4  slowest stage OR2x4 52 ps             u_satd/active$_DFFE_PP_/QN -> u_satd/block[0][2][13]$_DFF_P_/D
  30.3  reg to reg       20    2  slowest stage FAx1 85 ps              u_corr/g_lane[1].g_term[7].carry_q[1]$_DFF_P_/QN -> u_corr/g_lane[1].g_term[7].value[35]$_DFF_P_/D

  14.1  reg to reg        0    0  data 29 ps, capture clock +28 ps      u_interp/side_row3[15]$_DFF_P_/QN -> u_interp/side_row3[11]$_DFF_P_/SI
  14.1  reg to reg        0    0  data 29 ps, capture clock +28 ps      u_interp/side_row3[13]$_DFF_P_/QN -> u_interp/side_row3[18]$_DFF_P_/SI
  14.2  reg to reg        0    0  data 29 ps, capture clock +28 ps      u_fetch/write_data[43]$_DFF_P_/QN -> u_fetch/write_data[60]$_DFF_P_/SI
  14.3  reg to reg        0    0  data 30 ps, capture clock +29 ps      u_satd/total[1]$_DFF_P_/QN -> u_satd/total[3]$_DFF_P_/SI
  14.3  reg to reg        0    0  data 30 ps, capture clock +28 ps      u_bipred/held[0][0]$_DFF_P_/QN -> u_bipred/held[1][0]$_DFF_P_/SI

and for the chosen row:

.. code-block:: text

  slack  group          depth  buf  limit  start -> end
  29.9  reg to reg       16    6  slowest stage FAx1 102 ps             u_corr/product_clear$_DFF_P_/QN -> u_corr/g_lane[0].g_term[2].value[39]$_DFF_P_/D
  30.0  reg to reg       22    3  slowest stage FAx1 60 ps              u_satd/active$_DFFE_PP_/QN -> u_satd/block[3][3][14]$_DFF_P_/D
  30.1  reg to reg       19    4  slowest stage FAx1 45 ps              u_satd/row_res[23]$_DFFE_PP_/QN -> u_satd/block[2][0][13]$_DFF_P_/D
  30.1  reg to reg       15    1  slowest stage FAx1 118 ps             u_satd/block[2][2][1]$_DFF_P_/QN -> u_satd/sum_half[1][16]$_DFF_P_/D
  30.2  reg to reg       19    1  slowest stage FAx1 61 ps              u_seq/cu_wcode$_DFFE_PP_/QN -> u_sbvec/slope_x[15]$_DFF_P_/D
  30.2  reg to reg       19    5  slowest stage XOR2x2 65 ps            u_satd/active$_DFFE_PP_/QN -> u_satd/block[2][3][14]$_DFF_P_/D
  30.2  reg to reg       20    5  slowest stage OA331x1 48 ps           u_seq/cu_bi$_DFFE_PP_/QN -> u_update/g_list[0].g_divider[1].saturate$_DFFE_PP_/D
  30.2  reg to reg       22    1  slowest stage FAx1 64 ps              u_satd/sum_half[0][0]$_DFF_P_/QN -> u_satd/total[24]$_DFF_P_/D
  30.2  reg to reg       17    8  slowest stage XOR2x2 46 ps            u_satd/active$_DFFE_PP_/QN -> u_satd/block[3][2][14]$_DFF_P_/D
  30.3  reg to reg       17    7  slowest stage FAx1 47 ps              u_corr/fold_uni$_DFF_P_/QN -> u_corr/g_lane[0].g_term[5].value[39]$_DFF_P_/D

  14.2  reg to reg        0    0  data 30 ps, capture clock +29 ps      u_bipred/held[2][77]$_DFF_P_/QN -> u_bipred/held[3][77]$_DFF_P_/SI
  14.3  reg to reg        0    0  data 30 ps, capture clock +29 ps      u_bipred/held[0][30]$_DFF_P_/QN -> u_bipred/held[1][30]$_DFF_P_/SI
  14.3  reg to reg        0    0  data 29 ps, capture clock +29 ps      u_bipred/record_word[19]$_DFF_P_/QN -> u_bipred/record_word[20]$_DFF_P_/SI
  14.4  reg to reg        0    0  data 29 ps, capture clock +27 ps      u_bipred/bottom_ring[55]$_DFF_P_/QN -> u_bipred/bottom_ring[3]$_DFF_P_/SI
  14.5  reg to reg        0    0  data 29 ps, capture clock +28 ps      u_corr/g_lane[0].g_term[1].carry_q[18]$_DFF_P_/QN -> u_corr/g_lane[0].g_term[1].carry_q[19]$_DFF_P_/SI

Both rows end at the ECO stage's 30 ps setup margin, with sum and
accumulator paths of the SATD and correlation units; their hold paths are
scan links at their 14 ps.

3. First read of the chosen row at the tree's stage
===================================================

``make sram-paths SRAM_STAGE=cts`` on the chosen row gave the early shift
that brings 95% of each macro's pins to the SRAM class's 27 ps at FF:

================  ===============  ==============  ===========================
Macro             Early now (FF)   Shift wanted    Amount set (section 12.2)
================  ===============  ==============  ===========================
``u_rec_a``       45.0 ps          15.2 ps         60
``u_rec_b``       42.2 ps          13.2 ps         55
banks, original   66 to 72 ps      0               ``ame_top``'s (53 to 56)
================  ===============  ==============  ===========================

The amounts are set in ``flow/config_wide.mk``. The trunk reports them and
does not build to them, so the layout is the same. As on ``ame_top``, the
record macros stand farthest from the core gate and fall short of their
amounts, which leaves one hold cell on about 40% of their inputs.

4. Own checks of the chosen row
===============================

On the routed layout of 79351c9: the floorplan check (7 macros flipped,
channels 12.00, 12.00, 12.00, 16.00 and 8.00 um, utilization 53.75%), the
routed floorplan check with the seven macro gates within 3.3 um of their
clock pins, the spare check (61 clusters, largest distance 14.731 um), the
SLVT check (2.29%), the gating check (98.58%, 7 macros in their wrappers),
the scan shift through all 16 chains, the equivalence of the placed
netlist (EQUIVALENT), the four-state reset on RTL and on the final netlist,
the views with ``check_lef_pins`` against ``ame_top``'s 554 pins. All
passed, and each simulation and the equivalence named ``u_rec_a/u_ram`` and
``u_rec_b/u_ram`` as ``fakeram7_256x256``.

Not checked in this run: the sign-off's parasitics (the paths above use the
flow's extraction), the power check and the sign-off itself, which follow
in the derivative's own sign-off run.
