.. ===========================================================================
.. 047_repairs.rst : three function repairs and their first layouts
.. ===========================================================================

###############################################################
Run 047: three function repairs and their first layouts
###############################################################

Three faults of the released RTL were seen at the block's ports. Each was
mended in the RTL, the model and the specification (commit 8873dd8), and
each got a run of the sleep and wake testbench that fails on the release
1.7 RTL and passes on the repaired one (commits 2a4630e, 5fcbf48). The
locked cases' results were recomputed for repairs 2 and 3, and the repaired
model writes them byte for byte.

1. Faults and repairs
=====================

Counts after a short core reset. A core reset cleared the status request
and the core's acknowledge synchronizer whatever the APB side held. With
the request at 1 before the reset, the core toggled it back to 1 within the
reset's release, shorter than a ``pclk`` period, so the APB side never saw
a request. Two cycles later the core saw the real acknowledge, equal to its
new request, and took the transfer as complete. ``CU_COUNT`` and
``ERROR_COUNT`` then kept their old values until the next result. The core
now sends no status for 63 cycles after its reset ends, long after the APB
side has answered the cleared request (block specification, section 5), so
the first transfer after the reset is a real one. The configuration
crossing was read for the same pattern and does not have it, because an
APB reset lasts at least two ``pclk`` periods and the core answers the
cleared request within a few core cycles.

Bi-mode update. Each list's step carried a factor ``2^b``, so both lists
stepped by the whole error of the bi-average and the pair overshot by the
error and swung back. Both modes now use ``q(C << 4, E)`` and
``q(C << (4 + L), E)``, and the dividers take 49-bit numerators.

Subblock vector rounding. The shift by 7 added 64, so a positive half-way
term rounded up. It now adds ``64 - (t >= 0)``, which is H.266's rounding
process for motion vectors, with the sign taken from the vector term before
the window origin joins the sum.

2. Tests
========

The three runs of ``tests/sleep/ame_sleep_tb.sv`` failed on the release 1.7
RTL, in the simulator and in Verilator, at 889 and 800 ps, on both the
nine-macro and the seven-macro RTL::

    ERROR ...: core reset of 2 edges: counts not 0 from 100 ns after its end at 5 of 8 phases
      end 3.057 ns after a rising pclk edge: 10 reads not 0, first CU_COUNT read 0x00000002 126.9 ns after the end
    ERROR ...: core reset of 7 edges: ... at 2 of 8 phases
    ERROR ...: bi CU returned SATD 9526 from iteration 0, not below the 9526 of its own control points
    ERROR ...: instance 0 (CU 1) result mismatch
      expected l0 (0,0)(4,0) l1 (0,0)(0,0) satd 0 iterations 3 best 0 error 0 bi 0
      got      l0 (0,0)(4,0) l1 (0,0)(0,0) satd 376 iterations 3 best 0 error 0 bi 0

At 800 ps ``short_core_reset`` failed for reset lengths of 2 to 8 edges.
On the repaired RTL all three passed at both periods and on both RTL
variants, and the bench passed its 12 locked runs with ``cu_cycles`` at
4,586. A probe of the repaired RTL over the 56 resets of
``short_core_reset`` put the last acknowledge of the status crossing at
most 86.8 ns (889 ps) and 80.8 ns (800 ps) after the reset's end. The bi
case returns SATD 1,769 from iteration 2, against 9,526 at its own control
points.

3. First layouts
================

The repaired RTL was synthesized and laid out in all three layouts from the
working tree of commit 8873dd8 with the settings comment of commit 85cd7b2,
and timed with ``signoff run --only slack,electrical`` or ``slack,clocks``.
Every configuration met its timing limits at once.

===============================  ===========  ============  ===========  ===========
Figure                           ame_top      ame_top_g125  compact      wide
===============================  ===========  ============  ===========  ===========
Synthesized cells, release 1.7   40,836       40,836        40,836       40,833
Synthesized cells, repaired      40,535       40,535        40,535       40,595
Setup slack, SS                  +117.8 ps    +28.8 ps      +34.9 ps     +34.8 ps
Hold slack, FF                   +14.3 ps     +14.3 ps      +13.8 ps     +14.0 ps
Clock checks (port skew)         not run      16 of 16      16 of 16     16 of 16
===============================  ===========  ============  ===========  ===========

The narrower dividers account for most of the 301 cells fewer. Global
routing of ``ame_top`` ended without overflow.

4. First starts of the whole sign-off
=====================================

The whole sign-off ran in a clean checkout with an empty build folder. Its
first start (commit 63d043f) stopped at once. Its layouts ran side by side,
each layout's own steps inherited the parallel jobs, and the scan check
looked for the scan chains before the place stage had written them. Commit
6beff87 runs each layout's steps in order.

The second start (commit 6beff87) ran through. The compact and seven-macro
configurations failed only ``rebuilt``, because the committed views were
release 1.7's. Two own checks failed, and ``ame_top``'s sign-off did not run
because its view check failed first::

    clock_gating: FAIL, u_apb has 17 always-on clk flops, specified 11
    FAIL  liberty SS      1 fault(s)
            apb_ worst setup at 0 ps, 0 fF: model 379.32 ps (apb_paddr[9]), routed block 368.91 ps (apb_paddr[9])
    FAIL  liberty FF      1 fault(s)
            apb_ worst setup at 0 ps, 0 fF: model 195.70 ps (apb_paddr[9]), routed block 189.64 ps (apb_paddr[9])

The six flops of the status wait ran on the free ``clk``, outside the
always-on group that the specification lists. They now run behind the core
sleep gate (commit a90df0a), which the unsent status keeps open, and the
group is 11 flops again. The sleep and wake bench passed on the changed RTL.

The view check compares each interface's worst setup arc of the Liberty
model with the routed block's timing of the same ports. The APB ports that
reach the registers through the address decode (``apb_paddr``, ``apb_psel``,
``apb_penable``) stood 10.4 to 11.0 ps above the timed block at SS, the
write data ports 0.2 to 0.3 ps. The difference follows the decode's drive:
with its AO21x2 made an AO21x1 in a trial session the model stood 15.2 ps
above, and with the following INVx1 made an INVx3 9.8 ps. Reading the
parasitics with the couplings at 0 or doubled moved the timed figure to
344.05 or 393.15 ps, and input slews, delay calculators and the constraints'
tree setting did not move the model. OpenROAD's model writer, given the
same database as DEF, wrote 368.57 ps against its own 368.57 ps and the
layout's 368.91 ps, so the error lies in the layout tool's model writer,
and it is pessimistic. OpenROAD's model has scalar setup arcs without slew
tables, so it was not taken for the views. The check now takes a waiver
for setup arcs above the routed block, bounded to 12 ps, on the APB
interface of the two layouts of the block's netlist, whose models stood
9.75 and 10.59 ps above at SS (commits 327aca2, d95c82a). The seven-macro
netlist's model agrees within 0.99 ps and has no waiver.

Building the compact layout beside a view run of ``ame_top`` in the working
folder failed once on the shared synthesis stamp, which both makes
rewrote, so a stamp is now written through a file of its writer's own
(commit 3009b02). With it all three layouts were built again, and
``ame_top``'s final DEF came out byte for byte as before (SHA-256
``5a526094df2c``). The views that they gave were committed (commit
16e3e9e), and the three configurations other than ``ame_top`` met their
timing limits again: ``ame_top_g125`` +32.1 ps setup and +13.7 ps hold,
``ame_top_compact`` +33.6 and +14.1 ps, ``ame_top_wide`` +34.6 and
+13.7 ps. A third start of the whole sign-off was stopped within a minute,
because the checkout still held the second start's recorded table and a
synthesis of the second start was still running. The whole sign-off then
ran from a clean checkout of commit 16e3e9e (run 048).
