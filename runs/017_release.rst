.. ===========================================================================
.. 017_release.rst : sign-off of release 1.2 with the release bars
.. ===========================================================================

##############################################
Run 017: sign-off of release 1.2, release bars
##############################################

A clean checkout of commit bb43a10, the release commit with the records of
runs 013 to 016, ran ``make signoff SIGNOFF_ARGS=--release`` with an empty
build folder: synthesis to GDS with the ECO stage, the views and their
checks, the scan shift, the whole sign-off run with the release bars at
``-j 8``, and the project's own checks, in 47 minutes. The checkout stood
beside the locked limits, so the lock comparison ran. The build gave the
same final DEF (md5 ``e5b001447fbd``), netlists, SPEF and views as run 015.
The run ended::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  slack        42 of 42 items passed, 200 s
    PASS  ir           2 of 2 items passed, 827 s
    PASS  clocks       16 of 16 items passed, 937 s
    PASS  drc          3 of 3 items passed, 1018 s
    PASS  mutants      2 of 2 items passed, 1064 s
    PASS  faults       4 of 4 items passed, 1173 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ame_top: 31 passed; not applicable: frozen, antenna, levels

The lock check found 0 of 86 locked files missing or changed and no pending
row off the locked list. The record check found every figure of run 015
within its bar. With the release bars, coverage and mutants count the
design's own testbench alone: 99.7% of lines, 99.5% of branches, 28 of 30
mutants (93.3%) and 19 of 20 in control logic (95%). The survivors are 15,
which only the sleep and wake testbench catches, 25 and 95
(``doc/verification.rst``, section 3.1).

The own checks then passed as in run 015: the floorplan check on the placed
and the routed layout (7 of 7 and 8 of 8), the cluster and revision-cell
check (5 of 5, byte 0x01), the shift through all 16 chains, SLVT 4,125 of
53,436 cells (7.72%), the gating plan, the placed netlist proved equal to
the RTL, the four-state reset simulation on the RTL and on the final
netlist, and the power check with the same figures (idle 3.563%, partial
18.866%, idle block 1.604 mW, sustained block 23.366 mW). Nothing was left
out.
