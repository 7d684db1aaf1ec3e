.. ===========================================================================
.. 010_sleep_layout.rst : layout of the core sleep gate and macro gates
.. ===========================================================================

#####################################################
Run 010: layout of the core sleep gate and macro gates
#####################################################

The release 1.1 RTL (commit 46bc44f: core sleep gate, nine macro clock
gates, on-demand crossings) was built from synthesis on the fixed outline.
A series of builds, each of a few minutes, decided the clock-tree and
routing settings of commits f2953e4, 3b2a63d and 94313a4. The sign-off's
timing checks (``signoff run --only corners,parasitics,slack,clocks``) read
the layouts of 3b2a63d and 94313a4; the latter is the release candidate's.

1. Clock tree
=============

The core gate ``u_cg_core`` is placed beside the ``clk`` pin, and every
other sink of ``clk`` (22 always-on flops and the gates of the descriptor
slot and the crossings) hangs from one root buffer beside it. The tree
builder balanced the always-on group against the core by itself, so the
delay chain that the clock-tree script keeps for that purpose stayed empty::

    Always-on latency: core 297.8 ps over 400 flops, always-on 298.7 ps over 163, gap -0.9 ps, chain 0

In the layouts up to 3b2a63d the two cells were placed but not fixed, and
the core gate ended 34 um from the pin, at (73.0, 133.7) um. Commit 94313a4
fixes both on sites of the fourth row below the north edge, and the routed
layout's check (``make check-routed``) now holds the core gate within 10 um
of the pin and each macro gate within 10 um of its macro's clock pin.

Each macro gate hangs on the net ahead of the nearest register leaf of the
core tree, as the SRAM buffers of release 1.0 did. The gate drives the
macro's 25 fF pin itself, so the SRAM clocks arrive later than in release
1.0 (section 4). A BUFx12f after each gate brought the latest SRAM clock at
SS from 473 to 385 ps, but the routed layout then came out at -5.5 ps of
hold at FF and with 6 ps less setup in the ECO stage's timing, so the
buffer was not kept.

2. Global route
===============

With a quarter of every layer's capacity kept back, global routing ended
with four gcell edges over the adjusted capacity, all on M6 and all with
free tracks. Detailed routing had no violation::

    M6              554053        129755           23.42%             1 /  0 /  4
    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

The congestion report puts all four at x 74.1 to 75.2 um, y 69 to 83 um,
the pin face of ``u_ref_l1_even``. Their nets are that macro's read data
(``rd_out``) on the way west over the macro to the list select at x 55 to
58 um, which sits midway between the two list channels, and the root net of
the fetch alignment stage's gate tree. Moving every core clock gate out of
the macro row left the same four edges and cost 7 ps of setup. The router's
region adjustment only takes capacity away (tried over the macro row, it
raised the count to 13). Over the macro row M6 carries only wires that pass
over the macros, so commit 3b2a63d keeps a fifth of M6 back instead of a
quarter. Global routing then ends with no overflow, and detailed routing
with no violation.

3. Hold margins
===============

With hold repaired to 15 ps on estimated wires, the routed layout came out
at +10.3 ps at FF in the ECO stage's extraction, under its 11 ps margin, and
the stage inserted 1,294 hold buffers and resized 319 cells. At 17 ps
(commit 3b2a63d) the layout came out at +13.9 ps and the stage changed
nothing.

With the core gate fixed at the pin (commit 94313a4), the first flop of
chain 1, ``u_apb/hold_cu_count[1]`` of the always-on group, came out at
+8.6 ps of shift-mode hold from ``scan_in[1]``, and the ECO stage added 756
buffers. The repair before routing now sees the scan inputs 15 ps early, as
it sees the data inputs, and the ECO stage again has nothing to do::

    scene             setup       hold
    func_slow         17.18      32.38
    func_fast        241.04      12.06
    shift_slow       844.78      32.38
    shift_fast       864.74      12.06
    ECO: no change, every scene meets its margins and every limit holds

4. Figures
==========

The table compares the two layouts with run 008 of release 1.0. Slack and
port skew are the sign-off's, latency and skew come from
``make timing-readout`` on the flow's extraction.

==============================  ===============  ===============  ===============
Figure                          Run 008          3b2a63d          94313a4
==============================  ===============  ===============  ===============
Setup slack, SS, func           +34.6 ps         +29.1 ps         +24.7 ps
Hold slack, FF                  +13.8 ps         +13.9 ps         +11.3 ps
Port register skew, SS          19.8 ps          36.4 ps          24.1 ps
Global route overflow           0                0                0
clk latency, SS                 220.8 to 320.9   242.9 to 473.1   245.0 to 462.7
clk latency, FF                 134.3 to 198.7   141.3 to 258.8   142.2 to 254.5
clk setup / hold skew, SS       197.7 / 124.9    318.5 / 237.2    335.4 / 255.0
clk setup / hold skew, FF       122.9 / 66.3     187.5 / 128.6    200.9 / 142.0
pclk latency, SS                71.8 to 85.2     61.0 to 74.7     73.7 to 86.9
pclk setup / hold skew, SS      32.5 / -13.6     33.0 / -14.4     32.8 / -13.9
pclk latency, FF                40.7 to 48.2     35.6 to 43.4     41.9 to 50.4
pclk setup / hold skew, FF      30.4 / -11.4     31.1 / -12.3     31.7 / -12.9
==============================  ===============  ===============  ===============

The latest ``clk`` pin is the SRAM ``u_rec_b_lo`` at both corners. The
largest setup and hold skew are those of the core gate's enable path, from
the always-on group at the registers' latency to the clock pin of
``u_cg_core`` beside the ``clk`` pin; that path has 267 ps of slack.

The read-out of the new groups on the layout of 94313a4 (slack in ps, at SS
unless named)::

    core gate enable            267.3  u_core_reset/held -> u_cg_core/u_icg/ENA
    macro gate enables, worst   118.7  u_fetch/org_write -> u_org/u_cg_macro/u_icg/ENA
    macro gate enables, best    681.4  u_fetch/macro_ce[0] -> u_ref_l0_even/u_cg_macro/u_icg/ENA
    wake logic to readies       205.0  u_wake/desc_held -> desc_ready
                                214.7  u_wake/awake -> org_ready
                                233.7  u_wake/awake -> ref_ready
    always-on to core, FF hold   21.2  u_apb/config_acknowledge -> u_seq/slot_mv[0]/SI
                                 23.4  u_apb/config_wanted -> u_seq/slot_mv[18]/SI
                                 30.6  u_wake/desc_seen -> u_sbvec/vec_fy[1]/SI
                                 32.4  u_wake/desc_held -> u_seq/current_valid/SI
                                 32.4  u_apb/hold_cu_count[6] -> u_seq/cu_count[5]/SI

The ten worst setup paths at SS and the five worst hold paths at FF, read
the same way on the layout of 94313a4 (slack in ps; depth counts logic cells
between the registers, buf their buffers and inverters)::

    Setup at SS, functional mode
    17.2  reg to reg       18    7  slowest stage AO32x1 45 ps            u_seq/cu_bi -> u_update/g_list[0].g_divider[0].saturate
    17.8  reg to reg       22    8  slowest stage FAx1 49 ps              u_seq/cu_bi -> u_bipred/record_word[79]
    19.2  reg to reg       22    1  slowest stage OR5x1 50 ps             u_corr/g_lane[1].g_term[3].value[1] -> u_update/g_list[1].g_divider[3].remainder[39]
    20.0  reg to reg       22    1  slowest stage OR5x1 50 ps             u_corr/g_lane[1].g_term[3].value[1] -> u_update/g_list[1].g_divider[3].remainder[38]
    22.9  reg to reg       15    4  slowest stage FAx1 84 ps              u_update/g_list[0].g_divider[0].low[0] -> u_update/upd_mv[10]
    23.3  reg to reg       22    8  slowest stage OA331x1 50 ps           u_seq/cu_bi -> u_bipred/record_word[140]
    23.5  reg to reg       19    5  slowest stage AO32x1 50 ps            u_seq/cu_bi -> u_update/g_list[0].g_divider[1].saturate
    25.3  reg to reg       18    4  slowest stage OA331x1 49 ps           u_seq/cu_bi -> u_update/g_list[1].g_divider[1].saturate
    25.7  reg to reg       19    5  slowest stage XOR2x2 59 ps            u_satd/active -> u_satd/block[1][2][14]
    26.0  reg to reg       22    8  slowest stage OA331x1 50 ps           u_seq/cu_bi -> u_bipred/record_word[142]

    Hold at FF, functional mode
    12.1  reg to reg        0    0  data 41 ps, capture clock +24 ps      u_interp/g_column[2].u_column/pred[9] -> u_interp/g_column[0].u_column/vertical_select[19]/SI
    12.7  reg to reg        0    0  data 41 ps, capture clock +24 ps      u_interp/g_column[2].u_column/pred[10] -> u_interp/g_column[0].u_column/vertical_select[39]/SI
    12.9  reg to reg        0    0  data 40 ps, capture clock +23 ps      u_interp/g_column[2].u_column/pred[6] -> u_interp/g_column[0].u_column/history[3][3]/SI
    13.3  reg to reg        0    0  data 42 ps, capture clock +24 ps      u_interp/g_column[2].u_column/pred[8] -> u_interp/g_column[0].u_column/vertical_select[26]/SI
    14.0  reg to reg        0    0  data 39 ps, capture clock +24 ps      u_fetch/org_write_address[0] -> u_fetch/aligned_first/SI

The ten worst setup paths at SS are register to register, +17.2 to +26.0 ps
in the flow's extraction: the bi flag ``u_seq/cu_bi`` into the update's
saturation and the record word, the correlation terms into the dividers'
remainders, and the SATD adder tree behind its isolation mask. The five
worst hold paths at FF are scan links between interpolator columns at
+12.1 to +14.0 ps.

5. Not run
==========

The power reports, the DRC, IR and the rest of the sign-off of this layout
ran in the whole run that follows (run 011). The flow's power check on the
layout of 94313a4 gave 12.548 mW of standard-cell power at full load,
0.434 mW idle (3.46%) and 2.408 mW at partial load (19.19%), and with the
macros 23.467 mW sustained and 1.594 mW idle (estimates).
