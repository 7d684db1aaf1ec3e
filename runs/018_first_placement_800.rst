.. ===========================================================================
.. 018_first_placement_800.rst : release 1.2 at 800 ps, families and attempt 1
.. ===========================================================================

################################################################
Run 018: release 1.2 placed at 800 ps, path families, attempt 1
################################################################

The release 1.2 RTL and flow were built from synthesis at a core period of
800 ps (commits d643aac and f82c268: the period from ``CLK_PERIOD_PS``, the
flow closing against the faster grade, nothing else changed), first to the
global placement and then to GDS. ``make path-families`` read each stage at
the slow corner. Synthesis reported the clock missed by 26 ps on its own
layout estimate, with 16.1% of its 39,989 cells in SLVT.

1. First placement
==================

At the first placement, with ideal clocks and wires estimated from the
placement, 75 endpoints missed in six families. TNS -918.2 ps, WNS
-46.4 ps. The cause is that of most of each family's paths: a register
that feeds itself is a loop, a net over 20 fF is fanout, more than 40% of
the delay in wires or 120 um from start to end is wire::

    worst ps  count  depth  cause        family (worst start)
       -46.4     43     16  loop         u_update -> u_update/g_list[*].g_divider[*].remainder
       -40.8     18     22  fanout       u_bipred -> u_bipred/record_word  (u_bipred/history_far)
       -34.6      5     22  loop         u_corr -> u_corr/g_lane[*].g_term[*].value
       -20.2      4     23  logic depth  u_seq -> u_bipred/record_word  (u_seq/cu_bi)
       -14.4      2     19  logic depth  u_interp -> u_interp/g_column[*].u_column/history[*]
       -13.5      3     22  logic depth  u_satd -> u_satd/block[*][*]  (u_satd/row_res)

The ten worst setup paths (slack ps, logic depth, wire ps, um from start to
end)::

       -46.4  16   2.9   27  u_update/g_list[1].g_divider[0].remainder[18] -> ...remainder[31]
       -44.5  17   3.0   26  u_update/g_list[1].g_divider[0].remainder[18] -> ...remainder[30]
       -40.8  22  34.8   55  u_bipred/history_far[25] -> u_bipred/record_word[80]
       -40.8  22  34.8   55  u_bipred/history_far[25] -> u_bipred/record_word[78]
       -34.6  22  16.2   17  u_corr/g_lane[1].g_term[7].value[1] -> u_corr/g_lane[0].g_term[7].value[39]
       -34.0  21  34.5   54  u_bipred/history_far[25] -> u_bipred/record_word[76]
       -33.3  23  16.1   16  u_corr/g_lane[1].g_term[7].value[1] -> u_corr/g_lane[0].g_term[7].value[38]
       -30.1  22  34.3   54  u_bipred/history_far[25] -> u_bipred/record_word[77]
       -28.9  22  34.3   54  u_bipred/history_far[25] -> u_bipred/record_word[79]
       -25.1  22  34.5   55  u_bipred/history_far[25] -> u_bipred/record_word[81]

The divider family is the restoring step of the update: a 41-bit
subtraction whose borrow, its last bit, selects the next remainder of 40
bits and shifts the quotient, 47 register inputs in all. It resolves one
quotient bit a cycle, so no register can go inside it without changing the
step count (design review V4). The correlation family is the lane-1 fold
into lane 0 through the 40-bit accumulate adder, which the architecture
fixes at one cycle. The record family runs from the history rows through
the bi-average, the clip and the residual into the record word, with the
history row read by the gradient, the partner select and the average.

2. Attempt 1: sizing and threshold voltage
==========================================

The flow's own repairs at the clock tree and after global routing, aiming
at 25 ps of setup slack, closed every family by sizing and threshold
voltage. The ECO stage found the hold at FF at +5.3 ps on its extraction
(the repair after global routing ends on a setup pass that takes buffers
out) and added 1,226 hold buffers. After routing, the families within
40 ps on the flow's extraction were led by the SATD adder tree (+28.7 ps,
15 endpoints); the divider family was no longer among them. The sign-off's
timing groups at 800 ps (``signoff run signoff/ame_top_g125.toml --only
slack,electrical,clocks``) passed:

======================================  ==================
Figure at 800 ps                        Attempt 1
======================================  ==================
Setup slack, SS                         +34.4 ps
Hold slack, FF                          +15.8 ps
Port register skew, SS                  20.2 ps
SLVT share of cells                     16.95%
Full-load std-cell power (TT)           13.972 mW
Idle / full std-cell power              4.04%
Partial / full std-cell power           20.0%
Idle block power                        1.724 mW
Sustained block power                   25.977 mW
======================================  ==================

The ten worst setup paths at SS and the five worst hold paths at FF, as the
sign-off's reports list them (slack ps)::

    setup  34.4  u_satd/row_res[11] -> u_satd/block[2][1][13]
    setup  35.0  u_interp/g_column[1].u_column/horizontal_rows[0][1] -> ...history[0][14]
    setup  35.9  u_seq/cu_wcode -> u_update/upd_mv[80]
    setup  37.1  u_satd/row_res[23] -> u_satd/block[2][0][13]
    setup  37.4  u_seq/cu_wcode -> u_update/upd_mv[58]
    hold   15.8  u_fetch/capture[62] -> u_fetch/capture[72]
    hold   15.8  u_fetch/job_tag[10] -> u_fetch/job_tag[8]
    hold   16.0  u_bipred/tag[10] -> u_bipred/tag[8]
    hold   16.0  u_interp/g_column[0].u_column/history[4][9] -> ...history[4][6]
    hold   16.1  u_corr/g_lane[0].g_term[7].carry_q[31] -> ...carry_q[27]

The sign-off's report lists five paths of the ``clk`` group; the other
five of its ten are crossing paths with over 600 ps. The grade was met,
but with 16.95% of the cells in SLVT, more than twice the 7.72% of release
1.2, since the divider loop and the other families were closed by the
fastest cells wherever the repairs saw them pay. Run 019 takes the divider
loop at its cause and SLVT back to where a path needs it.

3. What was not run
===================

No whole sign-off ran on this build, and the 889 ps grade was not timed.
The power figures are the project's power check at 800 ps on the routed
netlist, with the macros' typical view, so the block figures are
estimates.
