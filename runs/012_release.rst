.. ===========================================================================
.. 012_release.rst : sign-off of release 1.1 with the release bars
.. ===========================================================================

##############################################
Run 012: sign-off of release 1.1, release bars
##############################################

A clean checkout of commit 385aed6, the release commit with the records of
run 011, ran ``make signoff SIGNOFF_ARGS=--release`` with an empty build
folder: synthesis to GDS with the ECO stage, the views and their checks,
the scan shift, the whole sign-off run with the release bars at ``-j 8``,
and the project's own checks, in 40 minutes. The checkout stood beside the
locked limits, so the lock comparison ran. The build gave the same final
DEF (``52f528ca2123``), netlists, SPEF and views as run 011. The run
ended::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  clocks       16 of 16 items passed, 456 s
    PASS  ir           2 of 2 items passed, 670 s
    PASS  drc          3 of 3 items passed, 760 s
    PASS  mutants      2 of 2 items passed, 813 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 914 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ame_top: 31 passed; not applicable: frozen, antenna, levels

The lock check found 0 of 86 locked files missing or changed and no pending
row off the locked list. The record check found every figure equal to the
one that run 011 recorded. With the release bars, coverage and mutants
count the release 1.0 testbench alone: 99.7% of lines, 99.5% of branches,
and 28 of 30 mutants (93.3%), 19 of 20 in control logic (95%). The own
checks then passed as in run 011: the floorplan check on the placed and the
routed layout (7 of 7 and 8 of 8), the shift through all 16 chains, SLVT
4.46%, the gating plan, the four-state reset simulation on the RTL and on
the final netlist, and the power check with the same figures (idle 3.457%,
partial 19.188%, idle block 1.594 mW, sustained block 23.467 mW).

The sleep and wake testbench does not count at a release, so mutant 15,
which only it catches, is one of the two that the release bench leaves
(``doc/verification.rst``, section 3.1). Nothing else was left out.
