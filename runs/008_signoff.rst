.. ===========================================================================
.. 008_signoff.rst : whole sign-off of the closed layout, recorded
.. ===========================================================================

##############################################
Run 008: whole sign-off of the closed layout
##############################################

A clean checkout of commit 49dd56e, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record``: synthesis to GDS at 8 threads with
the ECO stage, the views and their checks, the scan shift, the whole
sign-off run at ``-j 8`` and the project's own checks. The build reproduced
the final DEF ``b4530feeb042`` and the committed views byte for byte. The
sign-off run ended::

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  clocks       16 of 16 items passed, 919 s
    PASS  slack        42 of 42 items passed, 226 s
    PASS  ir           2 of 2 items passed, 1172 s
    PASS  drc          3 of 3 items passed, 1355 s
    PASS  mutants      2 of 2 items passed, 1405 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 1659 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ame_top: 30 passed; not applicable: frozen, antenna, levels, record

The goals include the outline (``die_area_um2`` 35,661.5 um2). The own
checks then passed: the floorplan check on the placed and on the routed
layout (7 of 7 each; the M7 reservation measured 17,726 routed shapes, the
nearest 0.032 um from a reserved track, the rule's value), SLVT 4.45% of
51,229 cells, 43 of 43 planned clock gates with 95.10% of 6,614 flops
gated, the placed netlist proved equal to the RTL, the four-state reset
simulation on the RTL and on the final netlist, and the three power
reports (``views/power/``): 12.324 mW at full load, 1.734 mW idle (14.1%,
limit 15%) and 2.503 mW at partial load (20.3%, limit 50%).

1. Figures
==========

The table compares the figures with run 004, the last recorded run.

==============================  ===============  ===============
Figure                          Run 004          Run 008
==============================  ===============  ===============
Setup slack, SS, func           +22.2 ps         +34.6 ps
Hold slack, FF                  +11.9 ps         +13.8 ps
Setup slack, SS, shift          +354 ps          +317 ps
Global route overflow           44 edges         0
Port register skew, SS          \-               19.8 ps
Static IR drop, worst rail      0.73%            1.20% (VSS)
Power, sustained workload       57.8 mW          57.9 mW
Idle / full std-cell power      13.4%            14.1%
Partial / full std-cell power   19.7%            20.3%
Cell area                       7,024 um2        7,121 um2
Placed cells                    50,063           51,229
Wire length                     339.3 mm         328.2 mm
Mutants killed, all / control   \-               96.7% / 85%
==============================  ===============  ===============

2. Timing read-out
==================

``make timing-readout`` on the same layout, with the sign-off's own SS and
FF parasitics, one corner a session, gave the worst paths below (slack in
ps; depth counts logic cells between the registers, buf their buffers and
inverters)::

    Setup at SS, functional mode, ten worst endpoints
       slack  group       depth  buf  limit                       start -> end
        34.5  reg to reg     17    4  slowest stage FAx1 62 ps    u_satd/active -> u_satd/block[0][2][14]
        36.5  reg to reg     19    5  slowest stage FAx1 62 ps    u_satd/active -> u_satd/block[2][2][12]
        37.9  reg to reg     21    3  slowest stage BUFx6f 45 ps  u_sbvec/wide -> u_sbvec/vec_ix[1]
        38.8  reg to reg     18    8  slowest stage OA331x1 50 ps u_seq/cu_bi -> u_bipred/record_word[77]
        39.0  reg to reg     22    2  slowest stage AND4x1 38 ps  u_corr/g_lane[1].g_term[1].value[0]
                                                                  -> u_update/g_list[1].g_divider[1].remainder[38]
        39.3  reg to reg     19    4  slowest stage FAx1 62 ps    u_satd/active -> u_satd/block[2][2][13]
        41.1  reg to reg     19    4  slowest stage FAx1 61 ps    u_satd/active -> u_satd/block[2][2][14]
        42.2  reg to reg     17    2  slowest stage AO32x1 50 ps  u_corr/g_lane[0].g_term[7].value[4]
                                                                  -> u_update/g_list[0].g_divider[3].remainder[31]
        43.1  reg to reg     21    3  slowest stage OA331x2 50 ps u_corr/g_lane[1].g_term[0].sum_q[1]
                                                                  -> u_corr/g_lane[1].g_term[0].value[39]
        43.1  reg to reg     18    1  slowest stage XOR2x2 47 ps  u_update/g_list[1].g_divider[2].remainder[10]
                                                                  -> u_update/g_list[1].g_divider[2].remainder[31]

    Hold at FF, functional mode, five worst endpoints
        13.8  reg to reg  0  0  data 31 ps, capture clock +24 ps  u_bipred/held[0][32] -> u_bipred/held[0][30]/SI
        14.0  reg to reg  0  0  data 32 ps, capture clock +24 ps  u_bipred/held[0][78] -> u_bipred/held[0][76]/SI
        14.1  reg to reg  0  0  data 31 ps, capture clock +26 ps  u_corr/g_lane[0].g_term[3].carry_q[24]
                                                                  -> u_corr/g_lane[0].g_term[7].sum_q[30]/SI
        14.5  reg to reg  0  0  data 29 ps, capture clock +24 ps  u_corr/g_lane[0].g_term[1].value[9]
                                                                  -> u_corr/g_lane[0].g_term[1].value[8]/SI
        14.5  reg to reg  0  0  data 30 ps, capture clock +23 ps  u_seq/error_count[4] -> u_seq/cu_count[2]/SI

All ten setup paths are register to register, inside the SATD, the subblock
vectors, the record write of the bi-prediction and the correlation to
update path. No path into or out of an SRAM, from an input, to an output or
to a clock-gate enable is among them; the worst of those groups in the
sign-off's report are the output paths (+137 ps, ``res_valid``) and the
reset recovery (+822 ps). The SATD paths start at ``u_satd/active``, the
operand isolation mask of the Hadamard adders, which fans out to every
adder input of the first stage, and then run through a chain of full
adders. The next fix for this group is to copy the mask register for each
group of adders (the repair's register copying,
``set_opt_config -copy_registers``), so that the mask arrives early and the
full-adder chain alone sets the path. The five hold paths are scan links from
a flop's output straight to the next flop's scan input, met by the hold
buffers of the ECO stage; the capture clock arrives 23 to 26 ps after the
launch there.

Scan shift, at 10 ns: setup +317 ps at SS (``rst_n`` through the test
bypass to ``u_fetch/ref_count[6]``) and hold +13.8 ps at FF (the same scan
link as in the functional mode).

Clock latency and skew, read by the same script (``report_clock_latency``
and ``report_clock_skew`` of the router's timer), are given below in ps.
Latency counts every clock pin of the clock, the SRAM macros' included.

=====  ======  ==============  ===============  ============  ============
Clock  Corner  Latency         Spread           Setup skew    Hold skew
=====  ======  ==============  ===============  ============  ============
clk    SS      220.8 to 320.9  100.2            197.7         124.9
clk    FF      134.3 to 198.7  64.4             122.9         66.3
pclk   SS      71.8 to 85.2    13.4             32.5          -13.6
pclk   FF      40.7 to 48.2    7.4              30.4          -11.4
=====  ======  ==============  ===============  ============  ============

The latest ``clk`` pin at both corners is the clock pin of the SRAM
``u_rec_a_hi``. Setup and hold skew are the largest, with uncertainty and
common-path pessimism, between two registers that a path joins.
The largest setup skew is the expected one of a clock-gate enable: the gate
sits ahead of its registers in the tree, so its clock pin is 100 ps earlier
than the launching register. The sign-off's own figures are a clock skew of
35.5 ps between registers joined by a path and 19.8 ps at the port
registers (limit 44.45 ps).

3. What was not run
===================

The release bars were not applied in this run; the sign-off command refuses
``--record`` together with ``--release``, so the release run is a run of its
own. The power reports count no glitch power, and every figure that rests on
the SRAM macros is an estimate, since their views are typical only.
