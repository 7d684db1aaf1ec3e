.. ===========================================================================
.. 030_margins_by_class.rst : attempt 2, hold margins by class and stage
.. ===========================================================================

#################################################################
Run 030: attempt 2, hold margins by class and stage (ame_top)
#################################################################

The second attempt, on top of run 029, sets the margins from the loss
that run 028 measured for each class of path, and keeps the later stages
from buffering paths that the routed layout meets.

1. Changes and their steps
==========================

Each step was built to the final layout from the tree's stage on. Steps B to D each add to the step above; the figures are hold-repair cells.

======  ==================================================  ======  ======  =====  ======
Step    Change                                              Tree    Routes  ECO    Final
======  ==================================================  ======  ======  =====  ======
A       Attempt 1 (run 029)                                 3,435   1,512   1,239  6,186
B       SRAM margin, no swaps on global routes, ECO order   2,961   1,536   1,288  5,757
C       Swaps allowed again, global routes' margin 13 ps    2,961   1,509   1,223  5,672
D       Global routes' margin 5 ps, a probe                 2,961   1,471   1,398  5,800
======  ==================================================  ======  ======  =====  ======

- The SRAM inputs' 95th percentile of loss is 16 ps, so they keep the ECO
  stage's 11 ps and 16 ps, 27 ps in all, 10 ps more than the register
  paths (clock uncertainty of 18 ps on the macros' clock pins in the
  tree's repair, in place of 28 ps). This took 474 cells off the tree's
  repair.
- The global routes' setup repair was run with ``SKIP_VT_SWAP``. It then
  sized 2,424 cells up and inserted 1,664 setup buffers, and the hold
  repair behind it still inserted 1,536 cells, so the swaps are not what
  the hold repair there answers. The setting was dropped.
- At a hold margin of 13 ps on the global routes, against 17 ps, the
  repair there inserted about as many cells (1,509), and at 5 ps still
  1,471, on 158 ends at first. Those ends are real misses on the global
  routes: SRAM inputs of the reference macros (-15 ps at a 5 ps margin)
  and the registers behind them, each needing several buffers. A lower
  margin there only moved cells to the ECO stage (1,398 at 5 ps).
- The ECO stage now takes SLVT cells with 30 ps back to LVT before it
  repairs, so that its hold repair sees the slower cells; its recovery ran
  after its repair before. Its effect was not measured apart from the
  other changes of the same step.

2. Result
=========

With the SRAM margin, the global routes' margin of 13 ps and the ECO
stage's recovery first (``make cell-growth``):

==================================  ========================  ========================
Figure                              Release 1.4               Attempt 2
==================================  ========================  ========================
Hold-repair cells                   10,036                    5,672
Tree / global routes / ECO          6,899 / 1,791 / 1,346     2,955 / 1,494 / 1,223
Area                                823.4 um2                 476.8 um2
Leakage (TT)                        16.69 uW                  9.79 uW
Standard cells, area                55,478, 7,523 um2         51,147, 7,181 um2
==================================  ========================  ========================

By cause: SRAM inputs 823, scan links 600, ports 935, register to register
3,314. The count is 654 over the target, the area 65 um2 over and the
leakage 1.4 uW over. The build of this step was not kept; its figures are
those of the stage logs and of ``make cell-growth`` on it.

3. What limits it
=================

The register-to-register cells are now the largest share, and a third of
them come from the repair on the global routes on paths that the tree's
repair had left at 20 to 37 ps. The hold cells are BUFx2 and BUFx4, which
give 11 to 18 ps each at FF, so a path that needs 50 ps takes three to
five of them.

4. Timing
=========

The builds of these steps were not kept, and no timing read-out or
sign-off ran on them. Each step's ECO stage reached its margins (setup
28 ps, hold 11 ps) in both modes at both corners, which its report
states.
