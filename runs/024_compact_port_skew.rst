.. ===========================================================================
.. 024_compact_port_skew.rst : compact layout, port skew and late branches
.. ===========================================================================

###########################################################################
Run 024: ame_top_compact, whole sign-off, port skew and late clock branches
###########################################################################

The whole sign-off of run 023's compact layout (``signoff run
signoff/ame_top_compact.toml``, commit b9533bc, no ``--record``)
passed 28 checks and failed two. The record check failed because the
configuration had no row yet, which only the recording run writes. The
clocks check failed on port register skew::

    FAIL  clocks       14 of 16 items passed, 551 s
        fail port_skew/func/SS/clk: 0.062511 ns (at most 0.04445), u_fetch/ref_count[1]$_DFFE_PP_/CLK at 0.3463, mean 0.2838; 62 of 480 port registers over
        fail port_skew/func/TT/clk: 0.048509 ns (at most 0.04445), u_fetch/ref_count[1]$_DFFE_PP_/CLK at 0.2607, mean 0.2122; 56 of 480 port registers over

1. Cause
========

The clock arrival at every register of the routed layout (flow extraction,
SS) showed two populations. The band's groups stood at 292 to 316 ps, and
about 850 registers placed in the channels at 352 to 382 ps: the
bi-prediction history, side and gradient rows, the interpolator's bottom
ring and columns 1 and 3, the original's read and write data, and the
fill control of u_fetch (``ref_count``, ``ref_expected``, ``ref_filling``
and the address registers), which sit in the second channel beside the
list-1 banks. The fill control holds port registers of the reference port.

The clock path of ``u_fetch/ref_count[1]`` shows how the tree builder
reached them. Its gate hangs two leaves down the tree
(``clkbuf_4_3__f`` to ``clkbuf_leaf_22`` to ``clkbuf_leaf_41``) and drives
11 registers through a subtree of its own (BUFx6f, BUFx2, BUFx2)::

    1071.1 ^ clkbuf_4_3__f__07732_/Y (BUFx12f)
    1100.5 ^ clkbuf_leaf_22__07732_/Y (BUFx16f)
    1128.8 ^ clkbuf_leaf_41__07732_/Y (BUFx12f)
    1145.9 ^ u_fetch/u_cg_ref_count/u_icg/GCLK (ICGx1)
    1165.7 ^ clkbuf_0__07807_/Y (BUFx6f)
    1184.7 ^ clkbuf_1_1__f__07807_/Y (BUFx2)
    1208.5 ^ clkbuf_leaf_1__07807_/Y (BUFx2)

The ungated registers there (``macro_ce``, ``macro_we``, ``ref_filling``)
hang on leaves behind chains of single BUFx2 (``clkbuf_7_14_0``,
``clkbuf_8_0__f``). On ame_top the same groups stand 20 to 60 ps after
the band's, and its port skew is 34.0 ps.

2. Attempt 1: register gates up the tree
========================================

The clock-tree stage's repair script (``flow/cts_repair.tcl``) already
moves each SRAM gate up the tree while its SRAM is more than 40 ps late.
The same step now runs for every register gate of the core tree when the
layout's settings give a window (``CTS_GATE_WINDOW_PS``, 20 ps in
``flow/config_compact.mk``, none for ame_top): the gate moves up one
buffer at a time while the mean clock arrival of its registers (up to
eight sampled) is more than 20 ps after the register mean, and stops
before it would be 20 ps early. 17 gates moved, one to three steps each.

The middle 90% of the register arrivals narrowed from 290 to 373 ps to 285
to 321 ps, and 10 port registers stayed over (sign-off ``--only
clocks,slack,electrical``)::

    fail port_skew/func/SS/clk: 0.080739 ns (at most 0.04445), u_fetch/macro_ce[2]$_DFFE_PP_/CLK at 0.358, mean 0.2773; 10 of 480 port registers over

These were the ungated registers on the BUFx2 chains, now 8 buffers deep
and later than before, because the gates that moved up loaded
``clkbuf_3_3_0`` (fanout 5 to 13) and ``clkbuf_4_3__f``.

3. Attempt 2: leaf buffers too
==============================

The step also moves the tree's leaf buffers (``clkbuf_leaf_*``) by the same
rule. 17 gates and 13 leaves moved. The clock-tree stage added 9,749 hold
buffers (9,753 in run 023), the repair after global routing 2,106
(2,391), and the ECO stage none (937); it only took SLVT cells back to
LVT. Global route had no overflow and the router no violation. The timing
groups of the sign-off passed::

    PASS  slack        42 of 42 items passed, 104 s
    PASS  clocks       16 of 16 items passed, 389 s
    figures: period_ns=0.889 setup_slack_ns=0.03411 hold_slack_ns=0.010515

The port skew is now 22.1 ps at SS (``u_fetch/ref_fill_error``, 22 ps
before the mean). ame_top's layout does not run the step, and its rebuild
with the changed script gave run 020's final DEF again (MD5
``e2a55d4d118e``), so the step is a candidate for a later revision of
ame_top.

The table compares the three layouts of the compact outline.

======================================  ==========  ==========  ==========
Figure                                  Run 023     Attempt 1   Attempt 2
======================================  ==========  ==========  ==========
Port register skew, SS                  62.5 ps     80.7 ps     22.1 ps
Port registers over 44.45 ps, SS        62          10          0
Setup slack, SS (sign-off)              +34.5 ps    +32.9 ps    +34.1 ps
Hold slack, FF (sign-off)               +11.5 ps    +13.8 ps    +10.5 ps
Hold buffers                            13,075      -           11,855
Cells in the final netlist              57,526      -           56,356
SLVT share                              0.70%       -           0.90%
Full-load std-cell power, TT            12.892 mW   -           12.813 mW
Idle / full std-cell power              3.18%       -           3.19%
Partial / full std-cell power           18.66%      -           18.93%
======================================  ==========  ==========  ==========

4. Worst paths of attempt 2
===========================

The timing read-out with the sign-off's extraction (``make
timing-readout LAYOUT=ame_top_compact`` with the SS and FF SPEF of the
sign-off run) gave these ten worst setup endpoints at SS and five worst
hold endpoints at FF (ps)::

    setup  depth  start -> end
     33.9     21  u_bipred/history_far[48] -> u_bipred/record_word[203]
     34.0     21  u_bipred/history_far[48] -> u_bipred/record_word[200]
     34.6     17  u_seq/cu_wcode -> u_update/upd_mv[58]
     35.4     21  u_bipred/history_far[48] -> u_bipred/record_word[198]
     36.1     17  u_satd/row_res[11] -> u_satd/block[3][1][10]
     36.8     22  u_corr/g_lane[1].g_term[3].carry_q[1] -> u_corr/g_lane[1].g_term[3].value[36]
     37.1     21  u_satd/row_res[33] -> u_satd/block[3][2][13]
     37.1     19  u_satd/row_res[11] -> u_satd/block[2][1][13]
     37.2     16  u_update/g_list[0].g_divider[2].partial[40] -> u_update/g_list[0].g_divider[2].low[0]
     37.3     15  u_seq/cu_wcode -> u_update/g_list[1].g_divider[2].saturate

    hold   data, capture clock   start -> end
     10.5  56, +47               u_interp/g_column[3].u_column/pred[12] -> u_bipred/history_near[60]
     11.5  43, +17               u_corr/g_lane[1].g_term[0].value[33] -> u_apb/cfg_threshold[3]/SI
     12.0  37, +27               u_fetch/write_data[16] -> u_interp/g_column[0].u_column/vertical_select[4]/SI
     12.1  50, -147              u_seq/res_data[111] -> res_data[111]
     12.5  57, +47               u_interp/g_column[3].u_column/pred[4] -> u_bipred/history_near[52]

The worst hold endpoint captures in the bi-prediction history rows, whose
clock still comes 47 ps after the interpolator's. Hold at FF meets the
+10 ps target by 0.5 ps, with release 1.3's margins. The routed checks
(floorplan with the clock gates, spares, SLVT, gating) and the power check
passed on this layout.
