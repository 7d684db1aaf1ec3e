.. ===========================================================================
.. 013_spare_layout.rst : layout of the spares and the earlier SRAM clocks
.. ===========================================================================

##########################################################
Run 013: layout of the spare clusters and the SRAM clocks
##########################################################

The release 1.2 RTL (commit 4d14b65: revision tie pairs) was built from
synthesis on the fixed outline, with the spare clusters and revision pairs
of commit 105fbc8. A series of builds of one to two minutes each decided
the commits 5ad617c (SRAM clock points, setup margin), d92e4bd and 098dc45
(port buffers). The sign-off's timing groups (``signoff run --only
slack,electrical,clocks``) read the builds of 5ad617c and 098dc45. The
whole sign-off of commit 115db1c failed (run 014); the build of commit
1822e9a is the release candidate, final DEF md5 e5b001447fbd, and its whole
sign-off is run 015.

1. Spares and revision cells
============================

The floorplan step's own log shows the grid and that its dead-logic removal
and tie repair left the revision cells alone::

    Spares: band 234.846 x 59.966 um, 11 x 3 clusters
    Spares: region x 76.341 to 86.341, y 2.160 to 87.184, 4 clusters
    ...
    Spares: 59 clusters, 1239 cells, in 19 columns
    Removed 0 unused instances and 0 unused nets.
    [INFO RSZ-9924] 1 tie(s) keep several loads, up to 2 on net _07992_. ...

The first build left the spare flops' clock pins open: the tie loop skipped
pins whose type is CLOCK. The cluster check failed on all 118, and the
gating check counted them as flops without a clock. Commit 105fbc8 ties
them. Scan stitching leaves out the 118 unused spare flops by their
connections. On the routed layout the cluster check gives::

    PASS  clusters: 59 clusters of 21 cells, all FIXED
    PASS  distance: largest 14.873 um, at most 15.0 um
    PASS  ties and open outputs
    PASS  scan chains: 6631 chained flops, none of the 118 unused spare flops
    PASS  revision cells: 16 cells in 8 abutting FIXED pairs, byte 0x01

The largest distance lies at the top of the west end slot, against 14.68 um
for ideal centres, since the cluster's cells shift around the taps.

2. Cells by kind
================

Release 1.1's final netlist has 3,678 cells more than release 1.0's. Both
were rebuilt here from their commits (02bd02a and the release 1.1 build,
final DEF sha256 52f528ca2123) and their cells sorted by kind. Hold buffers
are sorted by what they end on, through further buffers and inverters. The
table counts cells and their area in um2, macros apart.

========================  ======  ======  ======  ========  ========  ========
Kind                      1.0     1.1     1.2     1.0 area  1.1 area  1.2 area
========================  ======  ======  ======  ========  ========  ========
Logic gates               33,133  33,203  33,182  3,709.0   3,703.3   3,704.0
Flip-flops                6,614   6,635   6,635   2,411.0   2,418.9   2,420.4
Clock tree and gates      881     880     875     138.1     137.5     145.5
Tie cells                 229     229     228     10.0      10.0      10.0
Port buffers              451     417     462     35.4      34.8      35.0
Repair buffers            1,854   2,039   1,994   154.1     145.9     148.1
Hold, SRAM inputs         2,688   5,211   2,164   228.1     488.7     185.6
Hold, scan inputs         3,276   4,183   3,948   262.2     333.6     315.2
Hold, other               2,103   2,110   2,693   173.0     185.3     228.2
Spare clusters            0       0       1,239   0         0         148.0
Revision cells            0       0       16      0         0         0.7
All, with 9 macros        51,238  54,916  53,445  7,120.8   7,458.1   7,340.7
========================  ======  ======  ======  ========  ========  ========

Hold buffers on the SRAM inputs make up 2,523 of release 1.1's 3,678 more
cells, and the scan links another 907. In release 1.1 each macro gate took
its clock from the net ahead of the nearest register leaf, and the SRAM
clocks arrived well after the registers. Release 1.2's final netlist holds
1,255 spare and revision cells and still has 1,471 cells fewer than 1.1's;
without the spares it has 952 more than release 1.0's.

3. SRAM clock points
====================

Commit 5ad617c moves each macro gate's clock up the tree after the tree is
built, one buffer or two inverters at a time, while its SRAM clock on
estimated wires is more than 40 ps after the mean of the core registers.
On the release candidate the clock-tree step reports estimates of +20.1
to +39.2 ps, each gate five steps up the tree, for example::

    SRAM clock: u_org\/u_ram 20.1 ps from the register mean, 5 steps up from clknet_8_1__f__07724_ to clknet_3_0__f__07724_
    SRAM clock: u_rec_a_hi\/u_ram 24.1 ps from the register mean, 5 steps up from clknet_8_2__f__07724_ to clknet_leaf_2__07724_
    SRAM clock: u_ref_l0_odd\/u_ram 39.2 ps from the register mean, 5 steps up from clknet_8_0__f__07724_ to clknet_3_0__f__07724_

``make sram-clocks`` times each SRAM clock pin on a routed layout, with the
flow's extraction, against the mean of the 6,561 ``clk`` register clock
pins (the mean of early and late arrival). The table gives its figures.

=========================  ==================  ==================
Figure                     Release 1.1         Release 1.2
=========================  ==================  ==================
Register mean, SS          279.9 ps            285.7 ps
SRAM clocks, SS            +126.2 to +151.2    +28.8 to +40.5
Register mean, FF          164.5 ps            170.2 ps
SRAM clocks, FF            +57.0 to +72.9      +8.4 to +21.1
SRAM input hold buffers    5,211               2,164
=========================  ==================  ==================

The latest is ``u_ref_l0_odd`` at SS and FF. A variant that moved each
gate on for as long as that brought its clock nearer the mean put the
estimates at -7.6 to +23.8 ps, but the upper tree nets that then reached
the record store's gates left five slew misses that the ECO stage could
not repair. It was not kept.

The same build first came out at +16.9 ps of setup at SS in the ECO
stage's timing: the bi flag ``u_seq/cu_bi`` into the update's saturation.
The repairs had stopped wherever they reached zero slack. They now aim at
25 ps (``SETUP_SLACK_MARGIN``), and the stage reads +45.8 ps.

4. Port buffers
===============

With the setup margin, the sign-off's electrical group failed on one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: org_data[40]

Commit d92e4bd marked the port buffers dont-touch after the first global
placement, and the whole run 014 still failed on the same port: timing-
driven global placement had already taken out that buffer, along with
seven others, and a repair had put an inverter on the port side of
another. Commit 098dc45 makes the hook cut every port net back to exactly
one buffer, with a new BUFx3 beside the pin where placement took one out,
and keeps buffer and port net from the later repairs::

    Port buffers: 493 kept, 8 of them new, 9 loads moved behind them

The sign-off's electrical and slack groups then pass. The release
candidate's ECO stage changes nothing::

    scene             setup       hold
    func_slow         41.57      24.52
    func_fast        233.02      11.49
    shift_slow       856.79      24.52
    shift_fast       869.48      11.49
    ECO: no change, every scene meets its margins and every limit holds

5. Views
========

On the build of 115db1c the views check failed on res_ready's setup arc at
zero slew: the model asked 3.2 ps more setup at SS (-30.13 against
-33.35 ps) and 1.6 ps more at FF than the routed block. Commit 096c8f4 let
such a stricter arc pass at 1% of the period. With the port nets cut back
to their buffers, model and routed block agree within 0.85 ps at SS and
0.39 ps at FF, so commit 6495a78 takes that tolerance out again. The
difference came from the logic on the port side of res_ready's buffer.

6. Worst paths
==============

The ten worst setup paths at SS and the five worst hold paths at FF of the
release candidate, from ``make timing-readout`` on the flow's extraction
(slack in ps; depth counts logic cells between the registers, buf their
buffers and inverters)::

    Setup at SS, functional mode
    41.6  reg to reg   16    5  slowest stage FAx1 56 ps     u_seq/cu_mv[28] -> u_sbvec/slope_x[16]
    43.4  reg to reg   16    5  slowest stage FAx1 56 ps     u_seq/cu_mv[28] -> u_sbvec/slope_x[13]
    45.7  reg to reg   17    5  slowest stage FAx1 56 ps     u_seq/cu_mv[28] -> u_sbvec/slope_x[14]
    46.5  reg to reg   17    5  slowest stage FAx1 56 ps     u_seq/cu_mv[28] -> u_sbvec/slope_x[17]
    47.5  reg to reg   15    5  slowest stage FAx1 66 ps     u_seq/cu_wcode -> u_update/upd_mv[23]
    48.5  reg to reg   14    5  slowest stage FAx1 87 ps     u_update/g_list[1].g_divider[0].low[0] -> u_update/upd_mv[56]
    48.7  reg to reg   20    1  slowest stage AND4x1 42 ps   u_corr/g_lane[1].g_term[1].value[1] -> u_update/g_list[1].g_divider[1].remainder[38]
    49.1  reg to reg   14    5  slowest stage FAx1 87 ps     u_update/g_list[1].g_divider[0].low[0] -> u_update/upd_mv[55]
    49.1  reg to reg   14    5  slowest stage FAx1 87 ps     u_update/g_list[1].g_divider[0].low[0] -> u_update/upd_mv[50]
    50.1  reg to reg   16    3  slowest stage INVx1 49 ps    u_update/g_list[0].g_divider[1].low[6] -> u_update/g_list[0].g_divider[1].remainder[39]

    Hold at FF, functional mode
    11.5  reg to reg    0    0  data 36 ps, capture clock +24 ps   u_fetch/write_data[55] -> u_fetch/capture[40]/SI
    11.5  reg to reg    0    0  data 36 ps, capture clock +24 ps   u_fetch/write_data[67] -> u_fetch/capture[5]/SI
    11.5  reg to reg    0    1  data 49 ps, capture clock +24 ps   u_seq/error_count[3] -> u_apb/config_acknowledge/SI
    12.6  reg to reg    0    1  data 50 ps, capture clock +23 ps   u_seq/cu_count[14] -> u_apb/hold_error_count[0]/SI
    13.5  reg to reg    0    1  data 50 ps, capture clock +23 ps   u_seq/cu_threshold[12] -> u_apb/cfg_threshold[10]/SI

The ten worst setup paths are register to register: the CU's vectors into
the subblock vector slopes, and the update's dividers. All five worst hold
paths are scan links at FF, two of them from the core into the crossings'
always-on registers.

7. Not run
==========

Power, IR, DRC and the rest of the sign-off of this layout ran in run 015.
