.. ===========================================================================
.. 036_sram_first_read.rst : SRAM clocks and paths of release 1.5, first read
.. ===========================================================================

##########################################################################
Run 036: SRAM clocks, hold and write paths of release 1.5, first read
##########################################################################

The routed layouts of release 1.5 (run 033's build: ``ame_top`` final DEF
MD5 ``5e5059a818ff``, ``ame_top_compact`` ``780ae080ed20``) and of
release 1.4 (run 026's build) were read before any change, with the
scripts of commits c1df20e and a4c78c2. Nothing was rebuilt.

- ``make sram-paths`` (``scripts/sram_readout.tcl``, ``scripts/sram_paths.py``)
  on the final layouts with the sign-off's own parasitics: clock arrivals
  at SS and FF, hold at FF in both modes, setup at SS at 889 and 800 ps.
  The sign-off writes one parasitics file for every corner (SS, FF and TT
  are the same file).
- ``make cell-growth`` under the counting rule of the specification,
  section 12.1, on both releases.

1. Counting rule
================

Under the rule a cell on any path to a macro input counts there. The
cells that moved were register-to-register cells whose chain of hold
cells ends at an inverter, a setup buffer or a gate ahead of the macro
(on ``ame_top`` 1.5: 361 behind inverters, 235 behind setup buffers, 13
other); no cell moved from the scan links. The totals stay.

===========================  =========  =========  =========  =========
Hold-repair cells            top 1.4    cmp 1.4    top 1.5    cmp 1.5
===========================  =========  =========  =========  =========
SRAM inputs, old rule        962        1,259      1,220      2,699
SRAM inputs, rule of 12.1    2,511      4,485      1,827      2,937
Scan links                   4,904      4,992      364        445
Ports                        927        1,464      622        845
Register to register         1,694      914        1,578      1,180
Total                        10,036     11,855     4,391      5,407
Series count, all macros     5,666      8,870      4,139      3,813
===========================  =========  =========  =========  =========

The series counts of release 1.5 by macro:

=================  ===========  ===================
Macro              ``ame_top``  ``ame_top_compact``
=================  ===========  ===================
``u_org``          69           175
``u_rec_a_hi``     310          710
``u_rec_a_lo``     331          674
``u_rec_b_hi``     310          586
``u_rec_b_lo``     310          557
``u_ref_l0_even``  671          386
``u_ref_l0_odd``   748          275
``u_ref_l1_even``  696          224
``u_ref_l1_odd``   694          226
=================  ===========  ===================

Run 033's one-off series table (2,053 and 3,009) walked back through hold
cells only and stopped at the first other buffer. The committed walk also
passes synthesized inverters and setup buffers, which reach more pins.

2. Clock arrivals
=================

Arrivals are the mean of early and late, against the mean of the 6,571
register clock pins. The launch registers of a macro are the flops that
start a path to any of its inputs.

=================  ==================  ==================  ==================  ==================
Macro              top, macro - launch                     cmp, macro - launch
-----------------  --------------------------------------  --------------------------------------
\                  FF                  SS                  FF                  SS
=================  ==================  ==================  ==================  ==================
``u_org``          -2.6                +19.3               +44.1               +100.6
``u_rec_a_hi``     +6.2                +15.0               +67.4               +118.0
``u_rec_a_lo``     -14.5               +6.4                +64.1               +111.9
``u_rec_b_hi``     +5.5                +13.6               +41.0               +70.7
``u_rec_b_lo``     +3.8                +11.3               +39.3               +67.7
``u_ref_l0_even``  +35.3               +47.2               +21.8               +42.8
``u_ref_l0_odd``   +35.8               +48.1               -8.5                -4.5
``u_ref_l1_even``  +32.1               +44.2               -10.0               -5.5
``u_ref_l1_odd``   +31.1               +43.2               -11.5               -7.5
=================  ==================  ==================  ==================  ==================

On ``ame_top`` the macro gates' clock pins stand 70 to 150 ps before the
macro pins at SS: each ICGx1 gate drives the macro's 25 fF clock pin
(70 ps at FF, 145 ps of slew), and seven of the nine gates hang with long
wires on one net near the top of the tree, whose slew at the gate pins
reached 244 ps at FF. The macro clock pins sit at the bottom of the macro
row, 85 um or more below the logic band.

3. Hold at the macro inputs
===========================

The bare slack of a pin is its hold slack less the delay of the hold
cells on its worst path (wires not estimated again), at FF, the worse of
the two modes. The last column is the shift of the macro clock that
brings the 95th percentile of its pins to the SRAM class's repair target
of 27 ps.

=================  =========  =========  =========  =========  =========  =========
Macro              top worst  top p5     top shift  cmp worst  cmp p5     cmp shift
=================  =========  =========  =========  =========  =========  =========
``u_org``          -23.3      -20.8      50.3       -69.4      -62.2      96.4
``u_rec_a_hi``     -47.1      -45.9      74.2       -111.8     -108.4     138.8
``u_rec_a_lo``     -24.9      -23.2      51.9       -106.9     -105.6     133.9
``u_rec_b_hi``     -47.5      -46.4      74.5       -84.1      -80.1      111.1
``u_rec_b_lo``     -47.3      -45.5      74.3       -80.7      -79.1      107.7
``u_ref_l0_even``  -64.5      -61.8      91.5       -63.2      -51.1      90.2
``u_ref_l0_odd``   -63.9      -61.0      90.9       -37.2      -14.6      64.2
``u_ref_l1_even``  -58.4      -55.5      85.4       -32.1      -19.0      59.1
``u_ref_l1_odd``   -57.2      -54.3      84.2       -25.6      -14.0      52.6
=================  =========  =========  =========  =========  =========  =========

The amount of the specification, section 12.2, is the shift plus the
amount that the macro had (launch less macro at FF): on ``ame_top`` 50 to
71 ps, on the derivative 52 to 73 ps. With every macro clock shifted by
the same amount at FF, the read-out counts the hold cells that no pin
needs any more (each cell once):

=====================  ======  ======  ======  ======  ======  ======
Shift at FF (ps)       40      50      60      70      80      90
=====================  ======  ======  ======  ======  ======  ======
``ame_top``            147     349     545     1,022   1,471   1,734
``ame_top_compact``    141     189     415     621     719     824
=====================  ======  ======  ======  ======  ======  ======

Hold cells on these paths: 1,809 on ``ame_top``, 2,937 on the derivative.
Pins driven by ties (``wd_in[40:63]`` of ``u_org``, ``addr_in[7]`` of the
record macros and ``wd_in[116:127]`` of two of them) have no hold path.

4. Setup of the write, enable and read paths
============================================

Worst setup at SS at 800 ps; the 889 ps figures are 89 ps higher. Write is
the worst of ``addr_in``, ``ce_in``, ``we_in`` and ``wd_in``, bare adds
back the hold cells' delay on that path, enable is the gate's enable
input, read is from ``rd_out`` to its capture register.

=================  =======  =======  =======  =====  =======  =======  =======  =====
Macro              top                                cmp
-----------------  --------------------------------  --------------------------------
\                  write    bare     enable   read    write    bare     enable   read
=================  =======  =======  =======  =====  =======  =======  =======  =====
``u_org``          189.2    238.6    288.9    467.0  87.6     181.8    278.1    365.5
``u_rec_a_hi``     148.1    276.3    258.0    267.6  28.4     267.9    406.7    163.8
``u_rec_a_lo``     150.3    331.1    290.6    248.0  35.6     276.9    410.8    124.2
``u_rec_b_hi``     204.7    212.0    203.8    265.2  -9.1     264.2    375.2    211.3
``u_rec_b_lo``     200.8    297.4    371.6    231.1  -15.5    272.1    379.8    169.0
``u_ref_l0_even``  280.5    311.0    402.5    214.7  309.4    412.2    463.0    212.2
``u_ref_l0_odd``   231.8    329.4    420.3    213.2  295.6    406.1    470.3    266.8
``u_ref_l1_even``  233.3    339.0    424.5    243.3  323.6    349.9    409.0    312.5
``u_ref_l1_odd``   356.5    366.9    376.7    234.9  320.3    360.6    458.8    309.2
=================  =======  =======  =======  =====  =======  =======  =======  =====

The derivative closes at 889 ps, where its write paths keep +73.5 ps and
more. Its record macros' address paths carry six to eight hold cells of
405 to 468 ps, which an early clock removes along with the need.

5. Findings
===========

- The hold that the macro inputs lack is set by the clock, as the
  specification expected: the macros are clocked with or after their
  launch registers, and the gate adds 70 ps at FF.
- The shifts that clear 95% of the pins (50 to 92 ps at FF on
  ``ame_top``, 53 to 139 ps on the derivative) fit within the write and
  enable setup at SS once the hold cells on those paths go.
- The read paths keep 213 ps or more at 800 ps; an earlier macro clock
  adds to them.
