.. ===========================================================================
.. spec.rst : Meaford-AME block specification
.. ===========================================================================

###############################
Meaford-AME block specification
###############################

1. Design
=========

Meaford-AME refines the affine control points of one coding unit (CU) at a
time for an 8K VVC encoder. A descriptor gives the CU size, two 4-parameter
control-point vectors per reference list and a uni or bi flag. The block
takes one 96x64-sample reference window per list and the CU's original
samples, predicts the CU from the current control points, measures the
residual, accumulates gradient-residual correlations and updates the control
points by one Gauss-Newton step. It runs up to three iterations and returns
the control points of the iteration with the lowest SATD, with that SATD.

The block is one flat ASAP7 level, top module ``ame_top``, with nine SRAM
macros and about 50,000 standard cells. The core clock ``clk`` runs at
1.125 GHz (889 ps), or at 1.25 GHz (800 ps) in the faster speed grade of
the same layout (section 9), and the APB clock ``pclk`` at 100 MHz,
asynchronous to it. Ports, formats and registers are specified in the interface
specification (``doc/interface.rst``). The encoder carries eight instances.

The block is delivered in two layouts of one synthesized netlist:
``ame_top`` on the outline of section 7, in both speed grades, and the
compact derivative ``ame_top_compact``, on a smaller outline and at 889 ps
only (section 10).

2. Throughput and clock
=======================

8K60 is 7680 x 4320 x 60 = 1.99 Gpixel/s, or 249 Mpixel/s for each of eight
instances. A 32x32 bi CU with three iterations must therefore take at most
1024 x 1.125 GHz / 249 Mpixel/s = 4,626 cycles. The table gives the budget
of one such CU in cycles.

==========================================================  ======
Step                                                        Cycles
==========================================================  ======
Reference fill, 1,024 words at one a cycle                   1,024
Three iterations of 64 subblocks at 18 cycles                3,456
Last fill word to first reference read                           6
Two gaps between iterations, 57 cycles each                    114
Last SATD and result, overlapped with the next fill              0
Total, against 4,626                                         4,600
==========================================================  ======

A gap runs from the last reference read of one iteration to the first of the
next: 33 cycles to the last accumulate (SRAM read, three fetch stages, four
interpolator stages, two stages of bi-prediction, record write, record read,
16 pixels and five correlation stages) and at most 24 more through the
update and the first subblock vector. The requirement bounds the second part
at 40 cycles. The original fill runs beside the reference fill. The next
CU's reference fill starts in the cycle after the current CU's last
reference read, and its original fill after the current CU's last residual.

The testbench reports ``FIGURE cu_cycles N``, the mean interval between
results over at least eight back-to-back 32x32 bi CUs with three
iterations, with the fill ports always valid and the result port always
ready.

3. Number formats
=================

Samples are 10-bit unsigned. Vectors are signed 1/16-sample offsets. All
right shifts in this section are arithmetic (rounding toward minus
infinity), ``clip(lo, hi, v)`` limits ``v`` to ``[lo, hi]``, and ``sat10``
is ``clip(-512, 511, v)``. These rules make the result bit-exact against the
reference model (``model/ame_model.py``).

3.1 Window and subblocks
------------------------

A CU is W wide and H high, each 16 or 32. It is split into 4x4 subblocks
``(i, j)``, ``i`` in ``0 .. W/4-1`` across and ``j`` in ``0 .. H/4-1`` down,
processed in raster order (index ``n = j * W/4 + i``). Each list's window
is 96 samples wide and 64 high. A zero vector places the CU's top-left
sample at window position ``(X0, Y0) = ((96 - W) / 2, (64 - H) / 2)``, which
is (32, 16) for 32x32 and (40, 24) for 16x16, because the reference cache
centres every window on the CU.

3.2 Subblock vectors
--------------------

The control points of one list are ``(mv0x, mv0y)`` at the CU's top-left
corner and ``(mv1x, mv1y)`` at its top-right corner, 12-bit signed. With
``L = log2(W)``, the subblock vector at the centre ``(xc, yc) = (4i + 2,
4j + 2)`` follows the 4-parameter affine rule of Versatile Video Coding
(ITU-T H.266), derivation process for motion vector arrays from affine
control point motion vectors. Its rounding process for motion vectors
takes half-way values toward zero::

    dhx = (mv1x - mv0x) << (7 - L)
    dhy = (mv1y - mv0y) << (7 - L)
    tx  = (mv0x << 7) + dhx * xc - dhy * yc
    ty  = (mv0y << 7) + dhy * xc + dhx * yc
    mvx = (tx + 64 - (tx >= 0)) >> 7
    mvy = (ty + 64 - (ty >= 0)) >> 7

The vector is then placed in the window and clamped so that the 9x9 sample
fetch stays inside it::

    px = clip(32, 1424, (X0 + 4i) * 16 + mvx)
    py = clip(32,  912, (Y0 + 4j) * 16 + mvy)
    ix = px >> 4          fx = px & 15
    iy = py >> 4          fy = py & 15

3.3 Interpolation
-----------------

The filter is the 6-tap luma filter for affine motion of ITU-T H.266,
luma sample interpolation filtering process, for 4x4 subblocks. Its
coefficients ``f[p][t]`` for the fractional position ``p`` apply to the
samples at offsets ``t - 2``, ``t`` in ``0 .. 5``.

===  =======================  ===  =======================
p    f[p][0 .. 5]             p    f[p][0 .. 5]
===  =======================  ===  =======================
0    0, 0, 64, 0, 0, 0        8    3, -11, 40, 40, -11, 3
1    1, -3, 63, 4, -2, 1      9    3, -10, 34, 45, -11, 3
2    1, -5, 62, 8, -3, 1      10   3, -10, 31, 47, -9, 2
3    2, -8, 60, 13, -4, 1     11   2, -8, 26, 52, -11, 3
4    3, -10, 58, 17, -5, 1    12   1, -5, 17, 58, -10, 3
5    3, -11, 52, 26, -8, 2    13   1, -4, 13, 60, -8, 2
6    2, -9, 47, 31, -10, 3    14   1, -3, 8, 62, -5, 1
7    3, -11, 45, 34, -10, 3   15   1, -2, 4, 63, -3, 1
===  =======================  ===  =======================

For one list and one subblock the fetch reads nine rows ``r`` in ``0 .. 8``,
window row ``iy - 2 + r``, and aligns the nine samples ``s[r][0 .. 8]`` at
window columns ``ix - 2 .. ix + 6``. The two filter passes give the
prediction ``P[x][y]``, ``x`` and ``y`` in ``0 .. 3``, at 14-bit
intermediate precision::

    h[r][x] = (sum over t of f[fx][t] * s[r][x + t]) >> 2
    P[x][y] = (sum over t of f[fy][t] * h[y + t][x]) >> 6

The coefficient sums bound ``h`` to [-5627, 21994] and ``P`` to
[-15122, 31488], so both are held in 16 bits signed.

3.4 Gradients
-------------

Gradients are central differences on a 6x6 array ``Q`` made of the
prediction and a ring of integer reference samples, in the manner of the
prediction refinement with optical flow process of ITU-T H.266. The ring
takes the aligned sample at the integer part of the position::

    Q[x][y]  = P[x][y]                x, y in 0 .. 3
    Q[-1][y] = s[y + 2][1] << 4       Q[4][y] = s[y + 2][6] << 4
    Q[x][-1] = s[1][x + 2] << 4       Q[x][4] = s[6][x + 2] << 4

    gx[x][y] = sat10((Q[x + 1][y] - Q[x - 1][y]) >> 5)
    gy[x][y] = sat10((Q[x][y + 1] - Q[x][y - 1]) >> 5)

A gradient is about the sample slope per pixel. Filter overshoot on a
pattern of 0 and 1023 takes a difference past 511 before saturation, so the
saturation is part of the function, not a guard.

3.5 Prediction and residual
---------------------------

With ``P0`` and ``P1`` the two lists' predictions and ``o`` the original
sample, the prediction and residual of a pixel are::

    uni:  pred = clip(0, 1023, (P0 + 8) >> 4)
    bi:   pred = clip(0, 1023, (P0 + P1 + 16) >> 5)
    res  = o - pred                              11 bits signed

Bi-prediction uses equal weights. In uni mode list 1 is not fetched and its
gradients are taken as 0.

3.6 Correlation
---------------

For every pixel at CU column ``u`` and row ``v`` the positions from the CU
centre are ``x = u - W/2`` and ``y = v - H/2``, both in [-16, 15]. For each
list in use the four terms of the 4-parameter model and their sums over the
CU are::

    t0 = gx     t1 = gy     t2 = gx * x + gy * y     t3 = gy * x - gx * y
    C[k] = sum of t[k] * res        (signed, 40 bits)
    E[k] = sum of t[k] * t[k]       (unsigned, 40 bits)

``|t2|`` and ``|t3|`` are at most 16,384, so ``E[2]`` and ``E[3]`` stay below
2^38 over 1,024 pixels and no accumulator can overflow. In uni mode the
list-1 accumulators take the pixels of odd ``u`` and the list-0 accumulators
those of even ``u``, and the two halves are added before the update, which
gives the same sums.

3.7 Control-point update
------------------------

Each list in use gets one diagonal Gauss-Newton step, by the same rule in
uni and bi mode. With ``L = log2(W)``, the energy threshold ``T`` (register
``THRESHOLD``) and::

    q(num, den) = 0                                  if den <= T
                = sign(num) * min(127, |num| / den)  otherwise, truncated

the steps, in 1/16 sample, are::

    s0 = q(C[0] << 4, E[0])                translation, x
    s1 = q(C[1] << 4, E[1])                translation, y
    sa = q(C[2] << (4 + L), E[2])          change of mv1x - mv0x
    sb = q(C[3] << (4 + L), E[3])          change of mv1y - mv0y

The numerators stay below 2^48, so each divider takes 49 bits.

The translation steps act at the CU centre, so they are moved to the top-left
corner with ``k = 1 + log2(W) - log2(H)`` (0, 1 or 2)::

    d0x = s0 - (sa >> 1) + (sb >> k)
    d0y = s1 - (sb >> 1) - (sa >> k)
    mv0x' = clip(-2048, 2047, mv0x + d0x)
    mv0y' = clip(-2048, 2047, mv0y + d0y)
    mv1x' = clip(-2048, 2047, mv1x + d0x + sa)
    mv1y' = clip(-2048, 2047, mv1y + d0y + sb)

In bi mode each list's correlation sees the whole error of the bi-average,
and both lists step at once, so neither step is scaled up. A flat CU gives
energies at or below the threshold, so its steps are 0 and never a quotient
of zeros, and a striped CU does so for the component along its stripes. The
subblock clamp of section 3.2 keeps every fetch inside the window, whatever
the control points.

3.8 SATD and iterations
-----------------------

Each subblock's 4x4 residual ``R`` is transformed by the unnormalised
Hadamard matrix ``Hd`` (rows ``1 1 1 1``, ``1 -1 1 -1``, ``1 1 -1 -1``,
``1 -1 -1 1``)::

    satd_sb = (sum of |Hd * R * Hd'| + 1) >> 1
    SATD    = sum of satd_sb over the CU          at most 2,095,104

Iteration 0 uses the descriptor's control points, and iteration ``m + 1``
those that the update of iteration ``m`` gives. The block runs
``N = max(1, ITERATIONS)`` iterations, with ``ITERATIONS`` sampled when the
CU's first iteration starts. The update after the last iteration is not
computed. The result carries the control points of the iteration with the
lowest SATD, the earlier one on a tie, with that SATD and iteration index.

4. Architecture
===============

4.1 Units
---------

The block has six units. The table gives the modules, their pipeline stages
and the first synthesis estimate at four interpolator columns.

==========================  ========================================  ======
Unit                        Modules                                   Stages
==========================  ========================================  ======
1 Window fill and fetch     ``ame_fetch``                             3
2 Subblock vectors          ``ame_sbvec``                             2
3 Interpolator              ``ame_interp``, ``ame_interp_column``     4
4 Bi-prediction             ``ame_bipred``                            2
5 Correlation and update    ``ame_corr``, ``ame_update``              5
6 SATD, sequencer, APB      ``ame_satd``, ``ame_seq``, ``ame_apb``    3
Wrappers                    ``ame_sram_256x128``,
                            ``ame_sram_256x64``, ``ame_clock_gate``,
                            ``ame_sync``, ``ame_reset_sync``
==========================  ========================================  ======

A subblock is processed one list at a time, list 0 first, and a list takes
nine cycles: one reference row a cycle from both banks of the list. The
fetch aligns nine samples, the four horizontal filter columns produce four
intermediate samples a row, and each vertical column keeps a six-row shift
register and produces one output row a cycle from the sixth row on.
Coefficient and phase selects are registered in every column, so no select
fans out beyond one column. Unit 4 holds list 0's sixteen predictions and
gradients until list 1 arrives, forms the prediction and residual against
the original row, and packs one record word per output row. The gradients
of rows 2 and 3 complete in the same cycle, so a one-word buffer keeps the
record store to one write a cycle. Unit 6 transforms each residual subblock
as it leaves unit 4.

Unit 5 reads a subblock's four record words once all four are written,
takes one pixel a cycle in bi mode (two in uni mode), and forms the
products over two stages in carry-save form ahead of 40-bit accumulators
that close in one cycle. The update divides by non-restoring steps, one
quotient bit a cycle with early saturation, in eight parallel dividers. A
non-restoring step adds or subtracts the energy by the sign of the partial
remainder, which is known at the clock edge, and gives the same quotient
bits as restoring division, whose select after the subtraction did not fit
in the 800 ps loop (section 9.4).

``INTERP_WIDTH`` (4 or 2) sets the number of interpolator columns. At 2 an
iteration takes 36 cycles a subblock, about 8,050 cycles for a 32x32 bi CU,
which misses the throughput limit, so the delivered design uses 4. The first
synthesis counts both widths with the same settings, as a record of area.

4.2 Memories
------------

All nine macros are single-port, so a read and a write never share a cycle
on one macro. The table gives their roles.

=================================================  =======  =====================================
Instances                                          Macro    Content
=================================================  =======  =====================================
``u_ref_l0_even``, ``u_ref_l0_odd``,               256x128  two windows, 8 words a row, even and
``u_ref_l1_even``, ``u_ref_l1_odd``                         odd words in separate banks
``u_rec_a_lo``, ``u_rec_a_hi``,                    256x128  records, a 256-bit word a pair, side
``u_rec_b_lo``, ``u_rec_b_hi``                              = parity of the subblock index
``u_org``                                          256x64   the original, a 4-sample row a word
=================================================  =======  =====================================

A reference word ``w`` of window row ``y`` is stored in bank ``w & 1`` at
address ``4y + (w >> 1)``. A record word of subblock ``n``, row ``v``, is
stored on side ``n & 1`` at address ``4 (n >> 1) + v``; pixel ``x`` of the
row takes bits ``61x + 60 .. 61x`` of the 256-bit pair, as listed below. An
original word of subblock ``n``, row ``v``, is stored at address ``4n + v``.

=========  =============================
Bits       Field of one pixel's record
=========  =============================
9:0        pred
20:10      res
30:21      gx, list 0
40:31      gy, list 0
50:41      gx, list 1
60:51      gy, list 1
=========  =============================

The kit's behavioural SRAM model ORs write data into the array, so the
project keeps its own model of each macro (``rtl/models``). The macros have
a typical view only, so every figure that rests on their timing is an
estimate, and sign-off derates them by 10%.

5. Clocks, resets and test
==========================

``clk`` runs at 889 ps (800 ps in the faster grade) and ``pclk`` at 10 ns,
asynchronous to each other.
The sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run
at 10 ns with ``scan_en`` and ``test_mode`` at 1. Setup uncertainty is
27 ps and hold 8 ps for every clock in both modes.

Each clock domain has a reset synchronizer (``ame_reset_sync``), asserted
asynchronously and released synchronously. All other flops take a
synchronous reset or none, because the kit's scan flops have no
asynchronous reset. Every ready and valid output is its register ANDed with
the synchronized reset, so it falls as the reset asserts. Every clock-gate
enable is forced on while its domain is in reset, so gated flops take their
reset.

Configuration crosses from ``pclk`` to ``clk`` by a toggle request and
acknowledge through two-flop synchronizers (``ame_sync``). The APB side
marks the configuration as pending after its reset and on every register
write. While it is pending and the previous transfer has been acknowledged,
the APB side loads a holding register from the current registers, clears
the mark and toggles the request. The core copies the holding register on
each request and toggles the acknowledge. The holding register is stable
from request to acknowledge, so the data needs no synchronizer. Status
(result and error counts) crosses back the same way, sent whenever the
counts differ from those last sent.

Each side also holds a level, ``config_wanted`` in the core and
``status_wanted`` on the APB side, that is set by its own reset and cleared
when the next transfer towards it arrives. The other side sees the level
through a synchronizer and sends a transfer for it. A reset of one domain
alone therefore refills that domain's copy from the other, whatever the
state of the toggles that the reset has left. Transfers run only when there
is something to send, so that an idle block sees no crossing traffic and
can sleep.

A core reset clears the status request and the core's acknowledge
synchronizer, whatever the APB side holds, and a request from before the
reset can still be on its way. The core therefore sends no status for 63
cycles after its reset ends, over 50 ns at either grade. The APB side
answers the cleared request within three ``pclk`` periods (30 ns) and its
acknowledge takes two core cycles more to come back, so the first transfer
after the reset is a real one and carries the current counts, and a copy
that the reset disturbed is overwritten by it. The six-bit count of that
wait runs on the core clock behind ``u_cg_core``, which the unsent status
keeps awake. The configuration crossing needs no such wait. An APB reset
lasts at least two ``pclk`` periods, so the core always sees the cleared
request and answers it before the APB side sends again.

Every crossing path and both asynchronous resets carry a ``set_max_delay``
of one core period without clock latency, with their hold checks removed.

Full scan uses 16 chains built from the kit's scan flop: 15 of 438 or 439
``clk`` flops and one of the 70 ``pclk`` flops, in order of clock arrival
within each chain (section 11.2). Clock gates are the kit's
ICG behind ``ame_clock_gate``, with the test enable driven by ``scan_en``.
In ``test_mode`` each reset port asserts its domain's reset directly,
bypassing the synchronizer, and the release still follows the synchronizer.
The bypass is a kept AND of ``test_mode`` and the reset, which is constant 0
in functional mode, so that neither timing nor crossing analysis sees the raw
reset pass it.

6. Power
========

Clock gates sit per pipeline stage, per list and per interpolator column,
each enable from a register one cycle ahead, because an enable must arrive
early at 889 ps. At least 90% of flops are behind a gate. Operand isolation
holds the inputs of the filter columns, the correlation products and the
SATD adders constant while the unit is idle, by register-driven
masks ahead of the unit's first stage, as in the register-driven masking of
"A Runtime-Reconfigurable Operand Masking Technique for Energy-Efficient
Approximate Processor Architectures", section III-B. The masks act only on
idle units, and no result bit is dropped. The gated registers ahead of a
mask keep their last value and the mask forces its operands to 0, so every
operand of the correlation products (gx, gy, the residual and both model
terms of each list) is 0 from the end of an iteration's accumulation to
the next record read, and every SATD adder input is 0 from an iteration's
SATD to the next residual row. The same paper, section IV-D,
shows flops dominating a deep pipeline's switching power, which is why the
clock gates, not the isolation, carry the idle target.

Each SRAM wrapper gates its macro's clock with its own ``ame_clock_gate``,
enabled by the chip enable that the macro samples on the same edge, with
``scan_en`` as the test enable. The macro keeps its ``ce`` pin, and its
outputs hold their last value while its clock is stopped, as they do when
``ce`` is low. The gate's clock pin is earlier than the macro's, so its
enable must come straight from a register. The reference banks take their
enables from the fetch unit's macro registers. The record store's enables
are the OR of a write and a read register for each side, kept in
bi-prediction and correlation next to the registers that they copy. The
original store's enable is the AND-OR of its write register and the
interpolator's output valid and list bit. A simulation assertion in each
wrapper checks that every cycle with chip enable high has a clock edge at
the macro.

The core sleep gate ``u_cg_core`` stands next to the ``clk`` pin and drives
every ``clk`` sink except the always-on group listed below. Its enable is
``awake`` or the core reset, and its test enable is ``scan_en``. The wake
logic (``ame_wake``) registers the three input valids, counts idle cycles
and keeps ``awake`` as the interface specification, section 3.5, defines.
The core's own gates stay as they were, below ``u_cg_core``. ``ref_ready``
and ``org_ready`` are ANDed with ``awake``, so neither fill port takes a
word while the logic behind it is stopped.

``desc_ready`` is not ANDed with ``awake``. The release 1.0 transfer rules
keep ``desc_ready`` high whenever the slot is empty, and the release 1.0
testbench checks this in every run, so a ready that fell during sleep would
fail every locked run. The descriptor slot therefore keeps its gate, open
while the slot is empty, on the free ``clk``: it captures a descriptor on
the edge that takes it, also during sleep. An enable that opened the slot
only on the accepting edge would need ``desc_valid`` of the same cycle,
350 ps after the edge, so the slot is clocked at idle, 99 flops at about
1.4 uW each. A descriptor taken during sleep sets ``desc_held`` in
``u_wake``, which closes the slot gate, holds ``desc_ready`` low and wakes
the core. On the core's first edge the sequencer accepts it from the slot
as if it had just been offered, and ``desc_held`` clears.

Every ``clk`` flop is behind ``u_cg_core`` or another gate, except the
always-on group in the table below.

=============================================  =====  ===================================================
Flops                                          Count  Why they see every clock edge
=============================================  =====  ===================================================
``u_core_reset``                               2      the reset must release a sleeping core; off the
                                                      chains and bypassed in ``test_mode``
``u_wake`` valid inputs                        3      they see a transfer offered to a sleeping block
``u_wake`` ``awake``, idle count, held flag    6      they open the core gate and hold a descriptor
                                                      taken during sleep
``u_apb`` request and wanted synchronizers     6      they see a crossing request during sleep
``u_apb`` core toggles and levels              5      they answer a crossing during sleep
=============================================  =====  ===================================================

The core side's configuration copy and status holding register are behind
gates of their own on ``clk``, enabled by the transfers that load them. The
descriptor slot's data are behind the slot gate on ``clk``, as above.

The specification sets idle standard-cell power at most 15% and partial
load (uni 16x16 CUs at half the descriptor rate) at most 50% of full load.
Release 1.1 adds its own targets: idle standard-cell power at most 5% of
full load, idle block power with the macros at most 3.0 mW, and sustained
block power with the macros at most 32.7 mW. The testbench's idle,
partial-load and sustained runs give the activity for the three power
reports on the routed netlist with its parasitics. The macros' figures rest
on their typical view and are estimates. The cells are LVT, with SLVT
allowed up to 28% of cells.

Release 1.2 holds the block, with its spare and revision cells, to these
targets: setup slack at SS of +20 ps or better, hold slack at FF of +10 ps
or better, no global-route overflow, no DRC marker, static IR drop at most
2% per rail, SLVT at most 28% of cells, at most 100,000 cells and at most
4,626 cycles for a 32x32 bi CU. Its power targets are idle standard-cell
power at most 5% and partial-load power at most 50% of full load, idle
block power at most 3.0 mW and sustained block power at most 32.7 mW, both
with the macros and with the spares' leakage counted, and at least 90% of
functional flops behind clock gates. Unused spare flops are left out of
that share (section 8.1).

7. Floorplan and power grid
===========================

7.1 Outline
-----------

The outline is a 1.6:1 rectangle, wide east-west, sized for 53% utilization
of the standard cells and macros at the floorplan. Each flop is counted at
the size of the scan flop that replaces it right after the floorplan. For the
frozen RTL the measured areas are 6,141.9 um2 of cells and 11,938.1 um2 of
macros, so the core must hold (6,141.9 + 11,938.1) / 0.53 = 34,113 um2. With
a margin of about 2 um round the core, snapped to the site and row grid, the
outline is:

===============================  ========================
Figure                           Value
===============================  ========================
Die width x height               238.842 x 149.310 um
Die area                         35,661 um2
Aspect                           1.600
Core width x height              234.846 x 144.990 um
Core area                        34,050 um2
Utilization at the floorplan     53.1%
===============================  ========================

The RTL is frozen at these areas, and the outline is fixed from here on. A
change of the RTL now needs a reason from a report, a review or a failing
test. The layout's settings state the die (0, 0) to (238.842, 149.310) and
the core (1.998, 2.160) to (236.844, 147.150) as coordinates, which the
floorplan script applies, so that a rebuild cannot move them, and the
floorplan check fails on any other die.
A 256x128 macro is 16.72 x 84 um,
so the nine macros fit one row along the south edge, under 58% of the core
height, and leave a logic band of about 60 um above them.

7.2 Macros and pins
-------------------

The macros stand in one row along the core's south edge, in data-flow order
from west to east. A macro's pins all lie on its west face, and each pair of
macros turns its pin faces towards a shared channel of 12 um, which holds the
pin buffers and the capture registers. The channels, from west to east, are
listed below.

=======  ==================================  ===================================
Channel  Macros, west and east               Why they share it
=======  ==================================  ===================================
1        list-0 even and odd banks           a row's two words are aligned there
2        list-1 even and odd banks           a row's two words are aligned there
3        original (alone)                    own channel on its west face
4        record sides A and B, low halves    same write data, read side select
5        record sides A and B, high halves   same write data, read side select
=======  ==================================  ===================================

Sides A and B of the record store take the same write data and the read
data of one side or the other, so pairing the same half of both sides keeps
both 128-bit buses inside one channel. Paired by side, every write bit and
every read select crossed a macro on M6, the only free horizontal layer over
the macros.

Every macro is flipped north to south (R180 for the west member of a pair,
MX for the east member and the original). The read data pins, at the bottom
of an unflipped face, then lie next to the logic band, where the list select
after alignment and the record readers sit, and the address, control and
clock pins lie at the bottom of the row. Flipped, the M4 pins fall half a
pitch off the track grid at the core's south edge, so the row stands 24 nm
above that edge. Each macro has a 1 um halo, and a soft placement blockage
fills the top 8 um of each channel, the mouth through which its buses leave.

Fill and descriptor pins sit on the west edge and result pins on the east
edge, both at the height of the logic band, and the APB, clock, reset and
test pins on the north edge.

7.3 Routing and power grid
--------------------------

Signals route on M2 to M7. One M7 track in three is obstructed over the whole
outline for the encoder top's routes, so the wide buses cross the macro row
on M5 and M6. The grid has M1 and M2 rails, M5 straps centred between
reserved M7 tracks, M6 straps, and M8 and M9 straps of 1.6 um. The M5 straps
reach the macros' M4 supply pins. M7 carries power only in the landings of
the M5 to M8 stacks, each one minimum-width column of cuts on a free track,
so that no power shape narrows the space to a reserved track. Each stack has
two rows of cuts, so that its M6 landing blocks few M6 tracks under the M8
straps, since over the macros M6 carries every horizontal wire. The block's
supply pins are its M9 straps. The static IR drop must stay within 2% per
rail, counting 2.0 mW for each 256x128 macro and 1.2 mW for the 256x64
macro.

Global routing keeps a quarter of each layer's capacity back for pin access
and vias, and a fifth on M6. Over the macro row M6 carries only wires that
pass over the macros, and with a quarter kept back the read bus of
``u_ref_l1_even`` overflowed four gcell edges at that macro's pin face by
one track each, with physical tracks free (run 010).

7.4 Timing closure
------------------

Placement, the clock tree and global routing repair setup and hold at the
slow and the fast corner together, with the functional constraints and the
scan controls freed, so that the scan links get hold repair too. Hold is
repaired beyond the constraints by a margin for each class of path and
stage (section 11.3), because extraction of the routed layout takes some
of it back and the ECO stage below holds 11 ps. At a single margin of
15 ps the layout of run 010 came out of routing at +10.3 ps, and the ECO
stage added 1,294 hold buffers.

An ECO stage then times the routed database in both modes (``func`` and
``shift``) at both corners, each mode with its own constraints, on the
routed layout's extracted parasitics, with the derates of the constraints
(5%, and 10% on the SRAM macros). It repairs any path under its margins
(setup 28 ps, aimed at 30 ps, and hold 11 ps) and any slew, capacitance or
fanout violation by sizing and buffering, and routes the changed nets
incrementally. Before it repairs, it takes every SLVT cell of the data
paths back to LVT wherever the worst path through it keeps 30 ps
(section 9.4), so that its hold repair sees the slower cells. It
extracts and times the result again and lists every added and resized cell
in its report. The stage fails if anything is still under its margins.
Its result replaces the routed database for the final stages. The
extraction rules have one corner, so both corners take the same
parasitics. On the layout of run 005 the stage's extraction gave setup
12.2 ps worse than the sign-off's and hold 0.5 ps better, so the hold
margin is 11 ps, one more than the +10 ps that the block keeps at FF. At
800 ps the sign-off read the worst port path 4.6 ps worse than the stage
(run 019), so the setup margin is 28 ps for the +20 ps that both grades
keep at SS, and the stage's hold repair cannot take a path's setup slack
below it.

8. Spare cells and metal-only changes
=====================================

A fault found after the base layers are fixed can only be mended in the
metal layers. The block therefore carries clusters of unused cells over the
whole core, and the revision byte of the ``ID`` register is set by metal, so
that software can tell a part changed in this way from the release.

8.1 Spare clusters
------------------

A cluster holds 19 unused logic cells and the two tie cells that hold their
inputs, all LVT, as the table lists.

=======  =========================  =====  ============================
Kind     Cell                       Count  Inputs on
=======  =========================  =====  ============================
nand     ``NAND2x1_ASAP7_75t_L``    4      TIELO
nor      ``NOR2x1_ASAP7_75t_L``     4      TIEHI
inv      ``INVx1_ASAP7_75t_L``      2      TIELO
aoi      ``AOI22x1_ASAP7_75t_L``    2      TIELO
oai      ``OAI22x1_ASAP7_75t_L``    2      TIEHI
xor      ``XOR2x1_ASAP7_75t_L``     1      TIELO
buf      ``BUFx2_ASAP7_75t_L``      2      TIELO
flop     ``SDFHx1_ASAP7_75t_L``     2      TIELO (CLK, D, SE and SI)
tielo    ``TIELOx1_ASAP7_75t_L``    1      none
tiehi    ``TIEHIx1_ASAP7_75t_L``    1      none
Total                               21
=======  =========================  =====  ============================

The flop is the design's own register type after the scan swap. The cells
of one cluster take 2.51 um2.

Every input of a spare is on a tie cell of its own cluster and never on a
rail. The NOR2 and OAI22 inputs are on its TIEHI, and all other inputs on
its TIELO. Outputs are left open. A spare therefore never toggles, and the
spare flops put no load on the clock tree.

The floorplan stage places the clusters after the power grid and before any
logic, with status FIXED, and no later stage moves, resizes or removes them.
At the floorplan the flow removes cells that drive nothing and gives every
tie load a tie cell of its own. Either step would undo the clusters, so the
spares, their tie cells and their tie nets are protected from both and stand
unchanged in the routed database. Unused spare flops are left off the scan
chains and out of the share of flops behind clock gates.

A cell counts as an unused spare when every input is on its cluster's tie
net and every output is open, whatever its name. The scan stitching,
the gating count and the cluster check tell spares apart in this way,
because a spare that a metal change puts to use keeps its name and must then
count as logic.

8.2 Cluster grid
----------------

Every standard-cell site of the core must lie within 15 um of a cluster
centre, measured from the centre of the site to the mean of the centres of
the cluster's cells. The sites are those of every row, as the rows are cut
round the macros and their halos. Cells sit on sites and rows, so a
cluster's centre can stand up to about 0.3 um from its grid point, and the
grid is laid out for a radius of 14.7 um.

The logic band above the macro row spans x 1.998 to 236.844 um and y 87.184
to 147.150 um, which is 234.846 x 59.966 um. A grid of nx columns and ny rows
divides it into tiles of (234.846 / nx) x (59.966 / ny) um with a cluster
at the centre of each, and covers the band when half the diagonal of a tile
is at most 14.7 um. The grids with the fewest clusters are compared below.

======  ========  =============  ===================
Grid    Clusters  Tile (um)      Half-diagonal (um)
======  ========  =============  ===================
10 x 3  30        23.48 x 19.99  15.42
8 x 4   32        29.36 x 14.99  16.48
11 x 3  33        21.35 x 19.99  14.62
======  ========  =============  ===================

The band takes the 11 x 3 grid, the smallest that covers it.

Below the band, rows remain only in the free regions between the macros,
bounded by the macros' 1.0 um halos. Macros that stand back to back are two
halos apart and leave no row between them. Each region takes one column of
clusters on its centre line, as many as bring every site of the region
within 14.7 um of a cluster, the band's clusters included. The top of a
region is its highest site that the band's clusters do not reach, and its n
clusters stand at the middles of n equal parts of the span from its south
edge to that top. The regions are listed from west to east.

================================  ==================  ==========  ========  ========
Region                            x (um)              South (um)  Top (um)  Clusters
================================  ==================  ==========  ========  ========
West end slot                     1.998 to 10.181     2.160       86.805    3
Channel 1, list-0 banks           28.901 to 38.901    2.160       83.295    3
Channel 2, list-1 banks           76.341 to 86.341    2.160       85.995    4
Channel 3, west of the original   105.061 to 115.061  2.160       86.805    4
Rows over the original            115.061 to 133.781  45.184      86.805    2
Channel 4, record low halves      152.501 to 162.501  2.160       85.995    4
Channel 5, record high halves     199.941 to 209.941  2.160       83.295    3
East end slot                     228.661 to 236.844  2.160       86.805    3
================================  ==================  ==========  ========  ========

The block holds 33 + 26 = 59 clusters, which is 1,239 cells and 148 um2 of
cell area, 0.4% of the core. With every cluster on its grid point, the
largest distance from a site to the nearest cluster is 14.68 um, at the
north-west corner of the west end slot. The cluster check expects 59
clusters and measures the largest distance on the routed layout, from the
placed clusters' centres, against 15 um.

8.3 Names
---------

A spare cell is named ``spare_<column>_<row>_<kind><n>``, with the kind of
the table in section 8.1 and ``n`` counting from 0 within the kind, for
example ``spare_07_2_nand3`` or ``spare_07_2_flop1``. Columns are numbered
with two digits from 00, west to east over the whole core by the x of the
cluster centre, the band's columns and the regions' together. Rows are
numbered from 0, south to north within a column. The tie nets of a cluster
are ``spare_<column>_<row>_low`` and ``spare_<column>_<row>_high``.

8.4 Revision byte
-----------------

Bits 7:0 of ``ID`` come from eight pairs of tie cells in ``ame_revision``
(instance ``u_apb/u_revision``), one generate block per bit holding a
``TIEHIx1_ASAP7_75t_L`` named ``u_high`` and a ``TIELOx1_ASAP7_75t_L`` named
``u_low``. The cell of the bit's value drives the bit's net, and its partner
stands beside it with its output unconnected, so any bit can be flipped by
metal alone. The two states of a bit are shown below.

=====  ==============  ===========
Bit    Drives the net  Output open
=====  ==============  ===========
1      ``u_high``      ``u_low``
0      ``u_low``       ``u_high``
=====  ==============  ===========

Release 1.2 sets the byte to 0x01, so ``ID`` reads 0x414D4501 as before.
Synthesis keeps all sixteen cells, and the floorplan protects them as it
protects the spares' ties. They are placed FIXED beside the APB register
block in eight pairs, the two cells of a pair abutting in one row. The
revision-cell check finds them on the routed layout by the instance path
``u_apb/u_revision`` and their masters, and reads each bit from the cell
that drives its net.

8.5 Metal-only changes
----------------------

A change after the base layers are fixed is kept under ``eco/NAME/`` in
three parts: the RTL patch, the change to this specification and the
interface specification, and a change list that names the spare or
revision cells, their pins and the nets they join. A changed part also
moves the revision byte.

The metal-only stage applies the change list to a copy of a release's
routed database. It removes the wires of every net that the list touches
and routes those nets again incrementally on M2 to M7, as the base flow
routes, with the M7 reservation kept. It writes the changed block's
database, netlists, SPEF and GDS. Cells, places, orientations, fill and the
power grid stay exactly as in the start database, and the stage fails if any
of them differs. The incremental router can also move wires of neighbouring
nets, clock nets among them, so the stage reports every net whose wires
changed and the setup and hold of the whole block at both corners, before
and after the change.

A spare flop put to use is stitched by metal into the nearest scan chain,
between two of its flops, and the scan check runs on the changed chain.
Where shift timing does not allow this, the flop is listed as unscanned,
with the reason.

A changed block has a sign-off configuration of its own with the release's
limits and a frozen table that holds its base layers, pins and outline to
the release's routed database. Its function differs from the release, so its
testbench carries the patched expectations and the locked copy of the
release's testbench does not apply. The changed block counts as signed off
only when the whole sign-off run of that configuration ends SIGNOFF PASS and
the project's routed checks pass on the changed database: the M7
reservation, floorplan, gating and scan checks, the four-state reset
simulation, and the cluster and revision-cell checks.

9. Speed grades
===============

The block is offered in two grades of one layout: the mission grade at
1.125 GHz (889 ps) and a faster grade at 1.25 GHz (800 ps). Both grades
share one netlist, one GDS and one set of views. The layout is built and
closed against 800 ps and signed off twice on the same build, as
``ame_top`` at 889 ps and as ``ame_top_g125`` at 800 ps, each under its own
limits and its own design description, whose ``clk`` period sets the
testbench, the power workload and the IR analysis of that grade.

9.1 Clock and throughput
------------------------

Only the core period and the bound on the crossings and the asynchronous
resets (one core period) differ between the grades. The constraints read
the period from ``CLK_PERIOD_PS`` (``constraints/ame_top_period.sdc``), so
every other line is shared. The slow corner, the derates, the setup and
hold uncertainty, ``pclk``, the shift mode and the margins (setup +20 ps at
SS, hold +10 ps at FF) are the same at both grades. The table gives the
pixel rate of one instance at the measured 4,586 cycles a 32x32 bi CU.

=================  =======  ==============  ==========================
Grade              Period   Pixel rate      Against 249 Mpixel/s
=================  =======  ==============  ==========================
1.125 GHz          889 ps   251 Mpixel/s    +0.9%
1.25 GHz           800 ps   279 Mpixel/s    +12.1%
=================  =======  ==============  ==========================

At 4,626 cycles, the limit of both grades, the faster grade still gives
277 Mpixel/s.

9.2 Port paths
--------------

The port budgets stay in absolute picoseconds from the register mean,
because the encoder top's flops and wires outside the block do not speed
up with the grade. The block's own share of each port path is the period
less the outside budget, and it shrinks with the period.

==================================  ========  ===============  ===============
Interface                           Outside   Block, 889 ps    Block, 800 ps
==================================  ========  ===============  ===============
Descriptor in                       350 ps    539 ps           450 ps
Reference and original fill in      400 ps    489 ps           400 ps
Results out                         445 ps    444 ps           355 ps
APB (``pclk``)                      4 ns      6 ns             6 ns
==================================  ========  ===============  ===============

Every port register stays within 5% of the period of the register mean at
every corner, 40 ps at 800 ps, and takes no useful skew.

9.3 Power
---------

The power runs of the testbench are analysed at each grade's period, and
every power target holds at both: idle standard-cell power at most 15% of
full load (the release's own bar 5%), partial load at most 50%, idle block
power at most 3.0 mW, sustained block power at most 32.7 mW, and at least
90% of the functional flops behind clock gates. Dynamic power rises with
the clock, by 11% from 1.125 to 1.25 GHz, and an SLVT cell leaks about ten
times as much as its LVT twin at the typical corner, so SLVT is used only
where a path needs it. The measured figures of each grade stand in the
run records and in ``views/power/``; block figures that rest on the macros'
typical view are estimates.

9.4 Closure at 800 ps
---------------------

The layout is read by path family at its first placement at 800 ps, before
any change, and each family is closed at its cause (run 018). The update's
dividers are a loop of their own: a restoring step subtracts the energy and
then selects the difference or the shifted remainder by the borrow, the
last bit of the subtraction, across 47 register inputs. At the first
placement this was the worst family (43 endpoints, -46.4 ps). The
non-restoring step keeps the step count and the quotient, and leaves a
42-bit addition in the loop. The other families close by sizing and
threshold voltage. The repairs of the flow draw on SLVT wherever it is
faster, so the ECO stage takes every SLVT cell back to LVT on the routed
wires wherever the worst path through it keeps 30 ps, and the port buffers
go back to LVT after the clock tree wherever their port paths keep 30 ps.
No register takes useful skew.

10. Compact derivative
======================

``ame_top_compact`` is a second layout of the synthesized netlist of
``ame_top``, on the smallest 1.6:1 outline that holds the macro row of
section 7.2 as it is. It is laid out and signed off at 889 ps only. The
layout of ``ame_top`` (sections 7 and 8) and its two grades (section 9)
stay as they are. The derivative is signed off under limits of its own,
which are those of this specification at 889 ps with a die area of at most
30,500 um2 in place of the outline of section 7.1.

10.1 Outline
------------

The width of the core is set by the macro row, whose parts are listed
below.

===================  =====  ==========  ==========
Part                 Count  Width (um)  Total (um)
===================  =====  ==========  ==========
Macros               9      16.72       150.48
Pin channels         5      12          60.00
Back-to-back gaps    3      2           6.00
Row                                     216.48
===================  =====  ==========  ==========

A back-to-back gap is the two 1 um halos of the macros on either side. The
channels keep their 12 um, because the buses that leave each channel
northwards set that width. The core of ``ame_top`` is 234.846 um wide and
holds the row with an end slot of 9.18 um at each end. The derivative has
no end slots, and its core is the row rounded up to the site grid, 4,009
sites of 0.054 um or 216.486 um. With the margins of ``ame_top`` (1.998 um
east and west, 2.160 um south and north) the die is 220.482 um wide, which
is 4,083 sites. At 1.6:1 on the 0.27 um row grid the die is 510 rows or
137.700 um high. One row more (137.970 um, 30,420 um2) would also meet the
area goal, and the lower height is taken. The two outlines compare as
follows.

============================  ========================  ========================
Figure                        ``ame_top_compact``       ``ame_top``
============================  ========================  ========================
Die width x height            220.482 x 137.700 um      238.842 x 149.310 um
Die area                      30,360 um2                35,661 um2
Aspect                        1.601                     1.600
Core, lower left              (1.998, 2.160)            (1.998, 2.160)
Core, upper right             (218.484, 135.540)        (236.844, 147.150)
Core width x height           216.486 x 133.380 um      234.846 x 144.990 um
Core area                     28,875 um2                34,050 um2
Utilization at the floorplan  62.98%                    53.4%
============================  ========================  ========================

The derivative's die is 14.9% smaller. The floorplan script measures both
layouts in the same way, each flop at the size of its scan twin (section
7.1), and finds 6,248.4 um2 of cells and 11,938.1 um2 of macros in the
netlist of release 1.3.

The derivative's utilization target is 63%, within the floorplan check's
tolerance of 1 point. It is the derivative's own target and answers no
requirement at RTL freeze. ``ame_top`` keeps the 53% at RTL freeze of
section 7.1. The floorplan check and the cluster check read the die, the
utilization target and the cluster count from each layout's settings, so
each layout is held to its own figures.

10.2 Logic band and pins
------------------------

The macro row stands 0.024 um above the core's south edge, at y 2.184 um,
and is 84.0 um tall. With its 1 um halo the logic band starts at y
87.184 um and runs to the core's top. The west and east pins keep the rule
of ``ame_top``: they span the edge from 4 um above the tallest macro (y
90.16 um) to 2 um below the core's top. The band and the pin edges compare
as follows.

============================  ========================  ========================
Figure                        ``ame_top_compact``       ``ame_top``
============================  ========================  ========================
Band, y                       87.184 to 135.540 um      87.184 to 147.150 um
Band width x height           216.486 x 48.356 um       234.846 x 59.966 um
Band area                     10,468 um2                14,083 um2
West and east pins, y         90.16 to 133.54 um        90.16 to 145.15 um
Pin edge                      43.38 um                  54.99 um
============================  ========================  ========================

The pins stand on the same edges in the same order as on ``ame_top``: 303
on the west edge, 130 on the east edge and 119 on the north edge.

10.3 Placement density
----------------------

At global placement the derivative places 6,423 um2 of cells. If the
regions below the band took the 255 um2 that a first estimate gave them,
the band would have to take about 6,170 um2, 59% of its area, before the
placer inflates cells for routability by about 10 to 15%, and a target
density of 0.66 to 0.70 would follow. The derivative's placement density
is 0.68 from that share, against the 0.60 of ``ame_top``.

The first layout of the derivative showed that the regions below the band
take far more than that estimate. The band held 46% of its area at global
placement and 50% at global route, and the channels held 1,396 um2 of
cells at global placement, 33% of their rows (``ame_top``: 36% and 23%).
The cells below the band that drive a load in the band stayed at about
460 on both layouts, so the channel cells add no crossings over the
macros. These figures, M6 usage over the macros and the band's horizontal
usage are recorded in run 023.

10.4 Spare grid
---------------

The cluster grid follows the rules of section 8.2 for a radius of 14.7 um,
so that every site lies within 15 um of a cluster centre. The band is
216.486 x 48.356 um, and the grids with the fewest clusters are compared
below.

======  ========  =============  ===================
Grid    Clusters  Tile (um)      Half-diagonal (um)
======  ========  =============  ===================
12 x 2  24        18.04 x 24.18  15.08
13 x 2  26        16.65 x 24.18  14.68
9 x 3   27        24.05 x 16.12  14.48
======  ========  =============  ===================

The band takes the 13 x 2 grid. Below the band the derivative has no end
slots, and each remaining region takes one column of clusters as in
section 8.2, as listed below.

================================  ====================  ========
Region                            x (um)                Clusters
================================  ====================  ========
Channel 1, list-0 banks           19.721 to 29.721      4
Channel 2, list-1 banks           67.161 to 77.161      4
Channel 3, west of the original   95.881 to 105.881     4
Rows over the original            105.881 to 124.601    2
Channel 4, record low halves      143.321 to 153.321    4
Channel 5, record high halves     190.761 to 200.761    4
================================  ====================  ========

The rows over the original run from y 45.184 to 87.184 um, and the
channels from the core's south edge. The derivative holds 26 + 22 = 48
clusters, which is 1,008 spare cells, against the 59 clusters of
``ame_top``. The cluster check expects 48 clusters on the derivative.
Clusters are named as in section 8.3, and the revision pairs stand under
the APB read data pins as on ``ame_top``.

10.5 Power grid and IR
----------------------

The power grid of section 7.3 is placed from the track grid, so the
derivative carries the same pattern: M1 and M2 rails, M5 straps between
reserved M7 tracks, M6, M8 and M9 straps, and the M5 to M8 stacks. One M7
track in three is reserved, 1,149 of the outline's 3,445 tracks.

The static IR drop must stay within 2% per rail, with the macro powers of
section 7.3. Scaled from the 0.66% of ``ame_top`` at 889 ps by the ratio
of the areas, about 0.8% is expected. The sign-off measures it.

10.6 Period, flow and netlist
-----------------------------

Synthesis runs once, at the synthesis period of the settings of
``ame_top`` (800 ps), and both layouts take its netlist, whose SHA-256
each layout's build record states. The derivative's placement, clock tree,
routing, ECO stage and SLVT recovery run at 889 ps with the margins of
``ame_top``, which are listed below.

=====================================  ======
Step                                   Margin
=====================================  ======
Setup repair, placement to routing     25 ps
Hold repair, before routing            17 ps
ECO stage, setup                       28 ps
ECO stage, hold                        11 ps
SLVT back to LVT, worst path kept      30 ps
=====================================  ======

The clock tree takes one step of its own. On the compact outline the tree
builder hung the register gates and leaves in the channels deep in the
tree, and their registers came 60 to 80 ps after the band's, port
registers among them. After the tree, each register gate and leaf buffer
whose registers are more than 20 ps after the register mean moves up the
tree, one buffer at a time, and stops before it would be 20 ps early, as
the SRAM clock gates do within 40 ps. This took the port register
skew from 62.5 ps to 22.1 ps at SS (run 024). ``ame_top`` does not take
the step (section 11.5). Section 11.3 gives the hold margins of release
1.5, which replace the single hold margin in the table.

The derivative carries no 1.25 GHz grade, and no 800 ps constraints are
written for it. It is signed off as module ``ame_top``, because the locked
testbench and the sign-off's netlist runs instantiate that name. Its
hand-off views carry the cell name ``ame_top_compact``, so that a chip
library can hold both blocks (integration notes, section 8.7).

10.7 Targets
------------

The derivative is held to the targets in the table at 889 ps. The measured
figures stand in the README and the release notes.

=================================================  ============================
Target                                             Limit
=================================================  ============================
Setup at SS (0.63 V, 100 C, 5% OCV)                +20 ps or better
Hold at FF                                         +10 ps or better
Scan shift at 100 MHz                              met
Port register skew at SS, from the register mean   44 ps (5% of the period),
                                                   no useful skew
Throughput, 32x32 bi CU, three iterations          at most 4,626 cycles
Cells                                              at most 100,000
SLVT share of cells                                at most 28%
Die area                                           at most 30,500 um2
Utilization at the floorplan                       63%, within 1 point
Spare clusters                                     48, every site within 15 um
                                                   of a cluster centre
Global route                                       no overflow
Router violations and DRC markers                  none
Static IR drop, worst rail                         at most 2%
Idle standard-cell power, of full load             at most 15% (release: 5%)
Partial-load standard-cell power, of full load     at most 50%
Idle block power, macros included                  at most 3.0 mW
Sustained block power, macros included             at most 32.7 mW
Functional flops behind clock gates                at least 90%
=================================================  ============================

The block powers rest on the macros' typical view and are estimates.

11. Hold repair
===============

Release 1.5 keeps the RTL, the synthesized netlist (SHA-256
``4ba0df570fed``), the outlines, macro rows, pins, power grid, M7
reservation, spare grid and revision cells of both layouts, and changes
the layout from the scan order onwards so that the hold repair inserts
fewer cells. A hold-repair cell is any cell that a stage's hold repair
inserts, whatever its name: the clock tree's repair, the repair on the
global routes and the ECO stage. ``make cell-growth`` counts them by stage
and cause, with the area and the leakage of the kit's TT Liberty, and ties
each stage's count to the insertions that its log reports.

11.1 Causes
-----------

Release 1.4 carries the hold-repair cells in the table, counted by the
same script (run 028). A cell counts for the first cause that its chain of
hold cells leads to: an SRAM input, a scan input, a port, else a register.

=================================  =====================  =====================
Cells                              ``ame_top``            ``ame_top_compact``
=================================  =====================  =====================
Into SRAM macro inputs             962                    1,259
On scan links                      4,909                  5,011
At ports                           927                    1,464
Register to register               3,238                  4,121
Total                              10,036                 11,855
Area                               823.4 um2              1,007.1 um2
Leakage (TT)                       16.69 uW               20.85 uW
Tree, global routes, ECO stage     6,899, 1,791, 1,346    9,749, 2,106, 0
=================================  =====================  =====================

A scan link has no logic, and at the fast corner its hold slack without
hold cells is 15 to 16 ps whenever the capturing flop is clocked no later
than the launching one once the derate of the tree's unshared part is
counted (1% of the links of ``ame_top`` under 14.8 ps, the median 20.3 ps).
The chains were stitched by location before the tree, so 25% of the links
joined flops of different branches, with 8 to 24 ps of derate, and half of
them captured later than they launched. The tree's repair kept 17 ps on
every path and so buffered half of the 6,600 links.

11.2 Scan order
---------------

The chains are stitched again after the clock tree, before its repair
(``flow/scan_order.tcl``). The ``clk`` flops of the 15 ``clk`` chains are
grouped by the tree's leaf net that clocks them, the leaves are taken from
west to east by their centres, and the flops are cut into 15 chains of the
placement's lengths, so that only the leaves at a cut are split. Within a
chain the leaves follow each other in order of their mean clock arrival,
latest first, and within a leaf the flops follow in order of their own
arrival, latest first. A link inside a leaf then shares all of the tree
but the leaf's wire, and a link between two leaves passes from the later
to the earlier. A synchronizer's second stage follows its first stage, and
a chain neither starts nor ends on either. The flop nearest each chain's
``scan_in`` pin goes first and the flop nearest its ``scan_out`` pin last,
so both ends stay at the north edge, where ``scan_out`` is timed in
functional mode. The ``pclk`` chain keeps its flops and is ordered the
same way. The chain file that the scan check and the metal-only stage read
is written by this step.

11.3 Margins
------------

The repairs keep a margin of hold slack beyond the constraints for the
slack that later stages lose. Each margin is the ECO stage's 11 ps and the
95th percentile of the loss that the first read measured for its class of
path, from the tree's stage (estimated wires) to sign-off, at FF.

=====================  ==============  =============  =========================
Class                  Loss, 95th pct  Margin         Where
=====================  ==============  =============  =========================
Register paths, ports  6.3 ps          17 ps          tree
Scan links             2.8 ps          14 ps          tree, second pass
SRAM inputs            9.2 ps          20 ps          tree, 3 ps more clock
                                                      uncertainty on the macros
                                                      (section 12.4)
Every class            a few ps        13 ps          global routes
=====================  ==============  =============  =========================

The tree's repair runs setup first, then hold with the scan links left out
by a false path on the scan inputs, then hold again on the links alone to
their margin. The repair on the global routes replaces the stock one
(``flow/post_global_route.tcl``): design rules, setup, then hold to 13 ps
with the scan links left out, which the ECO stage holds to 11 ps on the
routed layout. The ECO stage takes SLVT cells with slack back to LVT
before it repairs, so that its hold repair sees the slower cells.

11.4 Hold cells
---------------

The kit's hold cells are left out of every repair by the flow's don't-use
list, and the hold repairs alone now draw on them. HB4xp67 gives about
29 ps at FF in 0.102 um2 and leaks 0.36 nW at TT, where a BUFx2 gives
12 ps in 0.073 um2 and leaks 1.34 nW. Their drive is weak: at SS an
HB4xp67 takes 50 to 62 ps, and HB3xp67 38 to 49 ps. A hold repair inserts
a cell only where the path's setup slack keeps its setup margin, and no
other repair may use them. ``ame_top``, closed at 800 ps, takes HB4xp67
alone. The derivative at 889 ps also takes HB3xp67. On ``ame_top`` the two
together drove the ECO stage's setup repair to 560 new cells and 14% SLVT
(run 032).

11.5 Clock arrival of the channel groups
----------------------------------------

The derivative's step that moves late register gates and leaf buffers up
the tree (section 10.6) was run on ``ame_top`` at 800 ps with the port
registers and the registers that launch into SRAM inputs kept in place
(run 031). It inserted 192 more hold cells at the tree's stage than
without it, and the gates that it hung on the upper nets of the tree made
``u_fetch/ref_filling`` 78 ps later than the register mean at SS. The
step is not used on ``ame_top``. On the derivative the step stays, and
keeping its SRAM launch registers in place added 310 hold cells at the
tree's stage, so they move with their gates as in release 1.4.

11.6 Targets
------------

On each layout the hold-repair cells must be at most half of release
1.4's in count (5,018 on ``ame_top``, 5,927 on the derivative), in area
(411.7 and 503.5 um2) and in leakage (8.35 and 10.42 uW). The final
standard-cell area, leakage and full-load standard-cell power must each
fall below release 1.4's, and every target of sections 7 to 10 holds as
before.

12. SRAM clock schedule
=======================

Release 1.6 keeps release 1.5's RTL, synthesized netlist (SHA-256
``4ba0df570fed``), outlines, macro rows, pins, power grid, M7
reservation, spare grid, revision cells, scan order, repair margins by
class and hold cells, and changes both layouts from the clock tree
onwards. The macros ask 50 ps of hold at every input at every corner (their
view is typical only), and release 1.5 clocked each macro at about the
time of the registers that launch into it, so the hold repair put one to
five cells ahead of most macro inputs. Release 1.6 clocks the nine macros
early, so that the clock meets that hold instead of cells. The registers
that launch into the macros keep their clocks.

12.1 Counting rule
------------------

A hold-repair cell counts as an SRAM input cell when it lies on any path
to a macro input pin, through any logic but flops, latches, clock gates
and macros. A launch register is usually a scan flop whose output also
feeds the next flop of its chain, so a cell on that shared wire counts
here. The series count of a macro is the sum over its input pins of the
hold-repair cells in series ahead of the pin, walking back through
buffers, inverters and hold cells, so a cell ahead of two pins counts for
each. ``make cell-growth`` gives both counts. Releases 1.4 and 1.5 under
this rule are given in the table (run 036).

=================================  ===============  ===============
SRAM input cells                   ``ame_top``      ``ame_top_compact``
=================================  ===============  ===============
Release 1.4                        2,511            4,485
Release 1.5                        1,827            2,937
Release 1.6 target, a quarter      456              734
Release 1.5 series count           4,139            3,813
=================================  ===============  ===============

12.2 Amounts
------------

The amount of a macro is its launch registers' mean clock arrival less
its own, at FF on the tree's stage, each the mean of the early and the
late arrival. Each macro's amount is derived from release 1.5's routed
layouts on the sign-off's parasitics (run 036): the hold slack that each
input pin would have without its hold-repair cells, the early shift that
brings 95% of the pins to the 27 ps that the SRAM class is repaired to,
and the amount that release 1.5 had. Under the derate of 5% the clock
paths that a macro and its launch registers do not share lose hold, so the
flow adds 5% of both unshared paths to each amount. A branch of buffers
and wire is slower at SS than at FF, so the schedule also gives the
amount at SS that the same branch gives on the tree's stage. That figure
comes off the setup of the write paths and of the gate's enable path.
Without their hold cells the write paths keep 212 ps or more at SS at
800 ps on ``ame_top`` (264 ps on the derivative), and the enable paths
204 ps or more.

=================  ======  ======  ======  ======  ======  ======
Macro              ``ame_top``             ``ame_top_compact``
-----------------  ----------------------  ----------------------
\                  amount  FF      SS      amount  FF      SS
=================  ======  ======  ======  ======  ======  ======
``u_org``          53      67.1    109.2   52      61.2    99.4
``u_rec_a_hi``     68      35.8    62.4    71      37.2    60.9
``u_rec_a_lo``     66      38.7    66.6    70      41.3    67.2
``u_rec_b_hi``     69      35.7    62.3    70      37.1    60.7
``u_rec_b_lo``     71      37.1    64.8    68      39.6    65.3
``u_ref_l0_even``  56      73.3    111.8   68      70.4    104.1
``u_ref_l0_odd``   55      73.2    111.6   73      70.3    104.0
``u_ref_l1_even``  54      69.7    107.8   69      68.0    101.4
``u_ref_l1_odd``   53      67.8    105.9   64      66.5    99.8
=================  ======  ======  ======  ======  ======  ======

The amount is the specification's figure at FF, to which the flow adds 5%
of both unshared paths. FF and SS give what the trunk of section 12.3
reaches at the tree's stage (run 039). The record macros fall short at
FF, and the SS figures stay within the write and enable setup.

12.3 Trunk
----------

The nine macro gates take their clock from one trunk of their own, built
after the tree (``flow/cts_repair.tcl``). A tap buffer stands beside the
core gate and drives a wire down to a repeater 2 um above the macro row's
top edge. From there repeaters run along that edge each way, one wherever
the next macro lies more than 80 um beyond the last, and a drop buffer
above each macro's channel drives the wire down to its gate, which stands
beside the macro's clock pin. The gates stay behind the core sleep gate
with ``scan_en`` as their test enable, and are sized for the macros' 25 fF
clock pins. The tree's own nets take no load but the tap's input pin on
the core gate's output. The derivative's step that moves late gates and
leaves up the tree runs first, so a macro whose launch registers it moved
is measured against their new arrival. The always-on group is brought to
the core registers' mean latency after the trunk, because the tap delays
every core register by about 9 ps at SS.

============================  ================================
Item                          Setting
============================  ================================
Tap and trunk repeaters       BUFx12f, at most 80 um apart
Drop buffers                  BUFx6f
Macro gates                   ICGx5
============================  ================================

The trunk starts at the core gate's output because nothing lower gives
the amounts: branches of their own that climbed the tree from each
macro's nearest leaf ended there for all nine macros on both layouts
(runs 037 and 038). Those nine separate branches, about 2,000 um of
repeated wire, raised the full-load standard-cell power at 889 ps from
12.109 to 12.323 mW (clock tree 2.333 to 2.685 mW), more than the hold
cells saved. The macro clock pins stand at the bottom of the macro row,
up to 300 um of wire from the core gate, and a repeater stage covers
about 75 um in 23 ps at FF, so the record macros at the east end get
about 36 to 39 ps at FF against 80 to 85 ps wanted and keep about one
hold cell on most of their inputs.

12.4 SRAM margin
----------------

On separate branches the hold at the SRAM inputs lost 9.2 ps at the 95th
percentile from the tree's stage to the routed layout (run 037), against
16.2 ps in release 1.5, whose macro clocks came through long, slow wires.
The SRAM class is repaired to 20 ps, the ECO stage's 11 ps and that loss,
by 3 ps of extra hold uncertainty on the macro clock pins where release
1.5 had 10 ps.

12.5 Targets
------------

On each layout the SRAM input cells must be at most a quarter of release
1.5's under the rule of section 12.1, and every macro's series count must
fall below release 1.5's. All hold-repair cells, their area and their
leakage must fall below release 1.5's (4,391, 374.9 um2 and 6.17 uW on
``ame_top``, 5,407, 468.8 um2 and 4.31 uW on the derivative), and so must
the final standard-cell area, leakage and full-load standard-cell power.
The trunk's cells count in the clock tree, which is reported beside
release 1.5's 645 and 689 cells. Every target of sections 7 to 11 holds as
before.

13. Seven-macro derivative
==========================

``ame_top_wide`` is a second product derived from ``ame_top``. Each side of
its record store is one 256x256 single-port macro of the kit
(``fakeram7_256x256``) in place of a lo and hi pair of 256x128 macros (bits
127:0 and 255:128), which share ``ce``, ``we`` and the address in every
cycle. The block then holds seven macros instead of nine, with two fewer
macro clock gates, clock pins and sets of address and control inputs, two
fewer memory test collars in the encoder, and one macro access instead of
two for each record read or write. The derivative leaves ``ame_top``, its
1.25 GHz grade ``ame_top_g125`` and ``ame_top_compact`` as they are.

At 889 ps the derivative keeps everything of ``ame_top``, from the function,
model, testbench and port timing through the clocks, modes, corners,
derates, uncertainties, scan chains, gating, sleep gate, operand isolation,
revision cells, M7 reservation, repair margins by class and hold cells to
every limit and release bar, and it has no 1.25 GHz grade.

13.1 Record macros
------------------

The record sides are the instances ``u_rec_a`` and ``u_rec_b`` of the
wrapper ``ame_sram_256x256``, whose macros are ``u_rec_a/u_ram`` and
``u_rec_b/u_ram``. The record word keeps the bit order of section 4.2. The
record store of ``ame_top`` takes the wide macros when the define
``AME_WIDE_RECORD`` is set, and only the derivative's design description
(``design_wide.json``) sets it. The wrapper gates its macro's clock with its
own ``ame_clock_gate`` and carries the same assertion on the macro's clock
edges as the 256x128 wrapper (section 6). Its simulation model writes the
word into the array instead of ORing it, as the project's other macro models
do. The wide macro compares with the 256x128 macro as follows.

================================  ====================  ====================
Figure                            ``fakeram7_256x256``  ``fakeram_256x128``
================================  ====================  ====================
Width x height                    33.25 x 84.0 um       16.72 x 84.0 um
Footprint                         2,793.0 um2           1,404.48 um2
Signal pin pitch, west face, M4   0.144 um              0.288 um
================================  ====================  ====================

Both have the same pin names and timing and a typical view only. The 523
signal pins of the wide macro keep the order of the 256x128 face, from the
read data at the bottom through the write data and the address to ``we``,
``ce`` and ``clk`` at the top. Its Liberty area is 2,751.9 um2, and the
figures of this section count its footprint. The seven macros cover
11,906.2 um2 against 11,938.1 um2 for nine, so with the cell area of section
7.1 the outline gives about 53.0% utilization at the floorplan against
53.1%. The floorplan measures 6,232.3 um2 of cells in the derivative's own
netlist and 53.27% utilization.

13.2 Macro row
--------------

The outline of section 7.1 is kept, with the die of 238.842 x 149.310 um and
the core from (1.998, 2.160) to (236.844, 147.150). Every pin of the LEF of
``ame_top`` keeps its place, layer and size, so the derivative can stand in
the slot of any of the encoder's eight instances. The macros stand in one
row along the core's south edge in data-flow order from west to east: the
list-0 bank pair, the list-1 bank pair, ``u_org``, ``u_rec_a`` and
``u_rec_b``. Five macros of 16.72 um and two of 33.25 um take 150.10 um of
the row against 150.48 um. Every macro is flipped north to south as in
section 7.2, with its read data facing the logic band and its address,
control and clock pins at the bottom of the row.

In ``ame_top`` each record channel serves the lo (or hi) macros of both
sides and carries about 404 nets north in 12 um (128 shared write-data bits,
256 read-data bits and two sets of address and control), which is 33.7 nets
per micron. Two rows are sized at that density. In the shared row
``u_rec_a`` is turned (R180), and both wide macros face one channel that
carries the shared write data, both sides' read data and both sets of
control. In the other row both wide macros face west (MX). The channel of
``u_rec_a`` carries the write data of both sides and side A's read data and
control, and the channel of ``u_rec_b`` its own read data and control. Side
B's 256 write-data bits then cross ``u_rec_a`` on M5 and M6 under the M7
reservation. The two rows compare as follows.

=================================  ==================  ==================
Figure                             Shared channel      Channel for each
=================================  ==================  ==================
Macros                             150.10 um           150.10 um
Bank and original channels         3 x 12 um           3 x 12 um
Record channels                    24 um               16 and 8 um
Back-to-back gaps of 2 um          2                   1
Row                                214.10 um           212.10 um
End slot at each end               10.37 um            11.37 um
Orientation of ``u_rec_a``         R180                MX
Nets in the record channels        788                 522 and 266
Pin stubs in the record channels   1,046               523 and 523
=================================  ==================  ==================

Both rows fit the core of 234.846 um. The choice rests on the fill of the
record channels, the M5 and M6 usage over the record macros against that of
``ame_top``, and the hold and write slack into the record macros, which run
044 gives for both rows. Neither row overflows at global route, and the
figures compare as follows.

==============================================  ==============  ================  ===========
Figure at global route                          Shared channel  Channel for each  ``ame_top``
==============================================  ==============  ================  ===========
Usage of the busiest record channel             24.6%           21.7%             26.8%
M6 usage over ``u_rec_a``                       16.4%           38.1%             19.7%
M5 usage over ``u_rec_a``                       3.7%            2.9%              7.7%
M6 usage over all macros                        14.2%           18.4%             17.1%
Worst bare hold into a record macro at FF       3.7 ps          11.8 ps           0.3 ps
Hold cells into the macros                      377             209               342
Worst address setup of a record macro at SS     +193.9 ps       +219.5 ps         +202.7 ps
==============================================  ==============  ================  ===========

For ``ame_top`` the record figures are those of its worst record macro,
whose channels carry 12 um each. The
shared channel puts the record word's registers a few microns from both
macros' write pins, and the short wires leave little hold delay, so the
repair adds nearly twice the cells. The row with a channel for each macro
is taken. Side B's write data then loads M6 over ``u_rec_a`` to 38%, with
no global-route overflow and no router violation. Routed, the two rows
carry 377 and 222 SRAM input hold cells, and the taken row's end slots are
11.37 um wide.

The cluster columns of ``ame_top`` in its fourth and fifth channels would
fall on the wide macros. The spare grid, the cluster count, the end slots
and the logic band are therefore derived again from the chosen row by the
same spare-cell script, under the rules of sections 8.2 and 8.3. The
floorplan check reads the channels, widths, macro names and orientations
from the layout's settings (``MACRO_CHANNELS`` and
``MACRO_CHANNEL_WIDTHS``), so each layout is held to its own row.
``scripts/check_lef_pins.py`` holds the derivative's LEF outline and pins to
those of ``ame_top``, and its test shows it failing on a moved pin.

13.3 Macro clocks
-----------------

The SRAM clock trunk of section 12.3 carries over and serves seven macro
gates. Each gate stands at the bottom of its macro's channel, within 10 um
of the macro's clock pin, which the flip puts about 0.3 um above the row's
south edge. A gate at the top of the channel would be about 84 um from the
pin, so the drop from the trunk runs down the channel to the gate. The early
amounts of the seven macros come from the derivative's own first read at the
tree's stage, derived as in section 12.2.

13.4 Macro selection
--------------------

Every list or pattern that selects macros either takes the layout's macros
from its design description or matches every macro cell of the kit
(``fakeram*``). This holds for the 10% derate of the typical view in the
constraints, the SRAM hold margin at the tree's stage, the Liberty and LEF
lists of synthesis, views, read-outs and power, the macro models of the scan
and reset checks, and the macro patterns of the cell growth, gating and
floorplan checks. A pattern that missed a wide macro would time its 218 ps
access at 5% (228.9 ps) instead of 10% (239.8 ps), and the tree's hold
repair would leave its inputs 3 ps short. The derivative's sign-off
configuration therefore carries a planted fault, one wide macro derated at
5%, which the sign-off's constraint check must refuse.

Synthesis, the equivalence of the placed netlist and of the views, the
four-state reset simulation, the scan shift check, the mutant proofs and the
power runs take the RTL's files and defines from the layout's design
description. Every macro model names itself when elaborated, and each run's
record names the macro cell of ``u_rec_a/u_ram`` and ``u_rec_b/u_ram``.

13.5 Power grid and IR
----------------------

The power grid keeps the pattern of section 7.3, and its M5 and M6 straps
cross the M4 supply stripes of the wide macros as they cross those of the
256x128 macros. The IR analysis counts 4.0 mW for each 256x256 macro, the
figure of the two 256x128 macros that it replaces, because the kit's view
gives no basis for less. The seven macros then draw the same 17.2 mW as the
nine over nearly the same area. IR drop is measured on the derivative.

13.6 Power
----------

The kit's views give every macro the same clock-pin energy (1.345 pJ per
``clk`` transition) and the same leakage (128.9 uW), whatever its size. On
these views the derivative saves the leakage of two macros and half of the
record macros' clock energy. A compiled 256x256 macro would draw more per
access than one 256x128 macro and less than two. On release 1.6's
``ame_top`` at 889 ps (run 040, read in run 043) the nine macros draw
10.922 mW at full load (9.654 mW internal, 0.108 mW switching and 1.160 mW
leakage), 2.000 mW at partial load and 1.160 mW idle. Each of the four
record macros takes 0.931 mW of internal power at full load and 0.074 mW at
partial load. The expected saving in each power run is given below.

============  ===========  ===========  ==================  ==========
Run           Nine macros  Leakage of   Half of the record  Saving
                           two macros   macros' internal
============  ===========  ===========  ==================  ==========
Full load     10.922 mW    0.258 mW     1.862 mW            2.120 mW
Partial load  2.000 mW     0.258 mW     0.148 mW            0.406 mW
Idle          1.160 mW     0.258 mW     0                   0.258 mW
============  ===========  ===========  ==================  ==========

Release 1.6's ``ame_top`` draws 22.970 mW of sustained and 1.579 mW of idle
block power. In the same run the derivative must draw less than ``ame_top``
by at least three quarters of the full-load and idle savings. Every macro
figure, saving and block power here is an estimate on the kit's
typical-only, abstract macro views, and no standard-cell figure rests on
them.

13.7 Flow and views
-------------------

The derivative has its own synthesis at its 889 ps (``ame_top`` is
synthesized at 800 ps), its own scan insertion and its own netlist.
Placement, the clock tree, routing, the ECO stage and the SLVT recovery run
at 889 ps with the margins of ``ame_top``.
The derivative is signed off as module ``ame_top``, as in section 10.6, and
delivered as cell ``ame_top_wide`` with its LEF, Liberty at SS and FF, GDS,
netlist, SPEF, SDC by mode and three power reports, and no 800 ps SDC is
written. The renamed netlist is proved equal to the signed-off one. The
metal-only change of section 8.5 is not rehearsed on the derivative.

13.8 Targets
------------

The derivative must end its sign-off SIGNOFF PASS under its own limits,
which are those of this specification with the macro powers of section 13.5
in the IR analysis. It is held to the targets in the table at 889 ps, and
every comparison with ``ame_top`` is made in the same run.

============================================  ========================================
Target                                        Limit
============================================  ========================================
Setup at SS                                   +20 ps or better
Hold at FF                                    +10 ps or better
Scan shift at 100 MHz                         met
Port registers at SS, from the register mean  44 ps (5% of the period), no useful skew
Throughput, 32x32 bi CU, three iterations     at most 4,626 cycles
Cells                                         at most 100,000
SLVT share of cells                           at most 28%, only where a path needs it
Global route                                  no overflow
Router violations and DRC markers             none
Static IR drop, worst rail                    at most 2%
Any site to the nearest cluster centre        at most 15 um
LEF outline and pins                          equal to ``ame_top``
SRAM input hold-repair cells (section 12.1)   at most 348, series count by macro
Final standard-cell area                      at most 1% above ``ame_top``
Full-load standard-cell power                 at most 1% above ``ame_top``
Sustained block power, macros included        at least 1.590 mW below ``ame_top``
Idle block power, macros included             at least 0.193 mW below ``ame_top``
============================================  ========================================

Every power target and release power bar of sections 6 and 9.3 holds, and so
do the project's own checks. The block powers are estimates.
