.. ===========================================================================
.. 023_compact_first_layout.rst : first placement and route of the compact layout
.. ===========================================================================

######################################################################
Run 023: ame_top_compact, first placement, global route and layout
######################################################################

The compact layout (``make final LAYOUT=ame_top_compact``, commit db8bc0c)
was built from the one synthesized netlist in ame_top's build folder. The
synthesis was rerun after the tool calls changed and gave the netlist of
release 1.3 byte for byte (SHA-256 ``4ba0df570fed5ef7``, 40,845 cells, 16.0%
SLVT). Every stage after it ran at 889 ps with release 1.3's margins, and
the floorplan, placement density and spare grid of flow/config_compact.mk.

1. Floorplan
============

The floorplan script reported the outline and the measured area::

    Floorplan: cells 6248.4 um2, macros 11938.1 um2, die 220.482 137.700 um, core 1.998 2.160 218.484 135.540 um
    Floorplan: utilization 62.98%
    Pins: 303 west, 130 east, 119 north
    M7 reservation: 1149 of 3445 tracks
    Spares: band 216.486 x 48.356 um, 13 x 2 clusters
    Spares: 48 clusters, 1008 cells, in 19 columns

2. Band, channels and M6
========================

``scripts/band_figures.py`` read the placed DEF, and the clock-tree DEF
with the dump of the saved global route (``scripts/congestion_dump.tcl``),
for both layouts. Release 1.3's figures come from the clean build of run
022, whose final DEF is run 020's. The channel figures count the rows below
the band outside the macros and their halos, so for ame_top they include
the two end slots. The table compares them.

===============================================  ==============  ==============
Figure                                           ame_top (1.3)   ame_top_compact
===============================================  ==============  ==============
Band area                                        14,083 um2      10,468 um2
Band density, global placement                   35.7%           45.9%
Band density, global route                       38.0%           49.7%
Channel fill, global placement                   23.3%           33.0%
Channel fill, global route                       28.2%           43.9%
Cells below the band driving a band load (GR)    460             465
M6 wires over the macros, of free tracks         19.9%           16.9%
M6 gcells over the macros at capacity            89              52
M6 gcells over the macros over capacity          0               0
Horizontal usage in the band, M2 / M4 / M6       12.2 / 26.3 /   15.9 / 35.1 /
                                                 18.2%           24.1%
Horizontal usage in the band, all                19.1%           25.5%
Global route overflow                            0               0
===============================================  ==============  ==============

The band did not fill to the placement density of 0.68. It took 46% of its
area at global placement, and the channel fill rose by ten points, mostly
because the channel area lost the end slots (4,228 against 5,615 um2). By
name, the channels held 1,341 um2 of logic cells at global placement
(release 1.3: 1,243 um2), 50 um2 of spare cells (60) and 5 um2 of macro
gates and SRAM wrapper cells; tap cells are left out of the fill. The
cells below the band that drive a load in it stayed at about 460, so the
channel cells did not add crossings. M6 over the macros carried fewer
wires than in release 1.3 because the row lost its end slots, and no gcell
went over capacity. The band's horizontal layers carried a third more of
their free tracks, as expected from 19% fewer tracks for 8% less wire,
with M4 the fullest at 35%. The congestion map is
``doc/images/ame_top_compact_congestion.png``; release 1.3's is
``doc/images/ame_top_congestion.png``.

3. Placed timing
================

With ideal clocks and wires estimated from the placement, no endpoint
missed at 889 ps. The families within 80 ps (``make path-families
LAYOUT=ame_top_compact FAMILY_STAGE=place FAMILY_SLACK_MAX=80``) were::

    worst ps  count  depth  cause        family (worst start)
        22.8     23     26  fanout       u_seq -> u_bipred/record_word  (u_seq/cu_bi)
        54.1      2     19  logic depth  u_corr -> u_corr/term_t2[*]  (u_corr/pixel_x[*])
        54.1      3     22  fanout       u_seq -> u_update/g_list[*].g_divider[*].saturate  (u_seq/cu_bi)
        58.6      2     15  logic depth  u_corr -> u_corr/term_t3[*]  (u_corr/pixel_x[*])
        61.9      4     17  logic depth  u_seq -> u_sbvec/slope_x  (u_seq/job_tag)
        64.2      4     20  logic depth  u_seq -> u_sbvec/slope_y  (u_seq/job_tag)
        64.4     10     21  logic depth  u_satd -> u_satd/block[*][*]  (u_satd/row_res)
        70.0      5     21  logic depth  u_satd -> u_satd/sum_half[*]  (u_satd/block[*][*])

The ten worst setup paths (slack ps, logic depth, wire ps, um from start to
end) all start at the CU's bi flag::

        22.8  26  28.0   92  u_seq/cu_bi -> u_bipred/record_word[201]
        29.0  26  37.3   72  u_seq/cu_bi -> u_bipred/record_word[81]
        29.3  26  28.2   95  u_seq/cu_bi -> u_bipred/record_word[203]
        29.3  25  38.5   73  u_seq/cu_bi -> u_bipred/record_word[80]
        34.7  26  28.2   95  u_seq/cu_bi -> u_bipred/record_word[202]
        36.0  24  37.2   73  u_seq/cu_bi -> u_bipred/record_word[78]
        37.8  26  28.3   98  u_seq/cu_bi -> u_bipred/record_word[198]
        38.3  26  28.2   93  u_seq/cu_bi -> u_bipred/record_word[200]
        39.1  24  18.6   77  u_seq/cu_bi -> u_bipred/record_word[141]
        41.5  25  37.2   74  u_seq/cu_bi -> u_bipred/record_word[79]

This is the broadcast that release 1.2's setup margin was raised for. At
889 ps it met with 23 ps before the tree, so no change was made before the
first full layout.

4. Layout
=========

Global routing ended with no overflow after the flow's repair (2,391 hold
buffers before routing, setup met at the 25 ps margin), and the detailed
router with no violation. The ECO stage read the routed database::

    Before:                           After:
      scene       setup    hold         scene       setup    hold
      func_slow   52.20   17.39         func_slow   30.09   37.95
      func_fast  236.55    6.69         func_fast  236.43   12.90
    Threshold voltage recovery at 30 ps: 1577 of 1979 SLVT cells back to LVT, 402 SLVT left
    Changes: 937 added, 1768 resized, 0 removed, 0 moved
    ECO: every miss repaired

The timing read-out of the routed layout (``make timing-readout
LAYOUT=ame_top_compact``, the flow's final extraction, one corner a
session) gave these ten worst setup endpoints at SS and five worst hold
endpoints at FF (ps)::

    setup  depth  start -> end
     30.1     19  u_seq/job_tag[0] -> u_sbvec/slope_x[16]
     30.1     16  u_update/g_list[0].g_divider[3].partial[40] -> u_update/g_list[0].g_divider[3].low[0]
     30.2     17  u_seq/cu_bi -> u_update/g_list[1].g_divider[0].saturate
     30.2     18  u_update/g_list[0].g_divider[0].low[0] -> u_update/upd_mv[26]
     30.3     21  u_satd/row_res[1] -> u_satd/block[2][2][14]
     30.4     19  u_satd/row_res[35] -> u_satd/block[1][2][14]
     30.4     19  u_satd/row_res[35] -> u_satd/block[3][0][14]
     30.4     19  u_bipred/history_far[21] -> u_bipred/record_word[78]
     30.5     21  u_satd/row_res[0] -> u_satd/block[2][0][13]
     30.5     19  u_bipred/history_far[37] -> u_bipred/record_word[141]

    hold   data, capture clock   start -> end
     12.9  43, +26               u_bipred/record_word[128] -> u_bipred/held[1][15]/SI
     15.8  41, +28               u_interp/g_column[0].u_column/history[4][11] -> u_fetch/write_data[84]/SI
     15.8  31, +28               u_sbvec/vec_fx[0] -> u_sbvec/vec_iy[5]/SI
     16.3  34, +27               u_interp/g_column[0].u_column/vertical_rows[0][14] -> ...vertical_rows[2][14]/SI
     16.4  32, +6                u_apb/hold_threshold[8] -> u_apb/hold_threshold[0]/SI

Setup is held at the ECO stage's 28 ps margin across the families, and the
five worst hold endpoints are scan links.

The project's routed checks passed on the compact layout: floorplan with
the clock gates (utilization 63.44%, 8 passed), spares (48 clusters,
largest distance 14.791 um, byte 0x01), SLVT 0.70% of 57,517 cells, and
gating.

5. Cell growth by kind
======================

``make cell-growth`` counted the cells that each layout added to the one
synthesized netlist (40,845 cells with the nine macros), on release 1.3's
layout rebuilt at commit db8bc0c (final DEF MD5 ``e2a55d4d118e``, run 020's)
and on the compact layout. The table gives the kinds.

=====================================  ===========  ================
Kind                                   ame_top      ame_top_compact
=====================================  ===========  ================
Clock tree buffers                     645          689
Hold buffers, into SRAM inputs         962          988
Hold buffers, on scan links            4,909        6,067
Hold buffers, at ports                 927          1,597
Hold buffers, register to register     3,238        4,423
Hold buffers, all                      10,036       13,075
Setup repair                           895          744
Design-rule repair at placement        1,498        984
Port buffers                           460          460
Scan port buffers and scan_en tree     273          276
Tie cells                              228          228
Spare cells                            1,239        1,008
Synthesized cells taken out            -632         -783
Growth                                 14,642       16,681
=====================================  ===========  ================

Hold buffers are the largest kind on both layouts, and the derivative has
3,039 more: 2,848 of them from the repair after the clock tree, which found
about as many failing endpoints (4,947 against 4,832) but needed 9,753
buffers for them against 6,900. The cause is a wider spread of register
clock arrivals. At SS on the routed layouts, the middle 90% of the clk
registers span 290 to 373 ps on the derivative and 303 to 360 ps on
ame_top. By group, the registers in the channels (the bi-prediction
history and gradient rows, the interpolator's bottom ring and the
original's read and write data, 64 or fewer each) are clocked at 370 to
378 ps, where the band's groups stand at 292 to 316 ps; on ame_top the
same groups stand at 351 to 363 ps against 303 to 331 ps.
Scan links and register paths between those groups and the band take the
difference in hold buffers.

The hold buffers do not crowd the band. At the final layout the band holds
51% of its area in cells (ame_top: 39%), 485 um2 of it in hold buffers, and
the channels 47%. Global routing had no overflow, the router no violation,
and setup and hold met at sign-off's timing groups (below). No change was
made for them. Bringing the channel groups' clock arrival back to the band's
is a candidate for a later revision of both layouts.

6. Timing and power at sign-off
===============================

``signoff run signoff/ame_top_compact.toml --only slack,electrical``
passed 42 slack and 13 electrical items, with setup +34.5 ps at SS and hold
+11.5 ps at FF at 889 ps. The power check (``make power-check`` on the
routed netlist and its SPEF, design_compact.json) passed::

    power_check: idle power, specification               15.0 %      3.175 %   met
    power_check: idle power, release 1.1                  5.0 %      3.175 %   met
    power_check: partial-load power, specification       50.0 %     18.663 %   met
    power_check: idle block power, release 1.1            3.0 mW     1.569 mW  met
    power_check: sustained block power, release 1.1      32.7 mW    23.811 mW  met

Full-load standard-cell power is 12.892 mW (ame_top at 889 ps, run 020:
12.543 mW). The block figures are estimates, since the macros have a
typical view only.
