.. ===========================================================================
.. 022_release.rst : release 1.3 signed off with the release bars, both grades
.. ===========================================================================

###############################################################
Run 022: release 1.3 signed off with the release bars at both grades
###############################################################

A clean checkout of commit 9835589, the release commit, with an empty build
folder, built the layout and ran ``make signoff SIGNOFF_ARGS=--release``:
synthesis to GDS, the views and their checks, the scan shift, the whole
sign-off of ``ame_top`` and ``ame_top_g125`` with the release bars, the
project's own checks and the power check at each grade. The layout was
built by ``make`` in the checkout at commit 494b4e1, whose build inputs
equal the release commit's (the commits between change documents and the
run records only), and the checkout was then moved to 9835589 before
``make signoff``, which found every stage up to date. The build gave the
final DEF ``e2a55d4d118e`` (md5) of runs 019 and 020 and the committed
views byte for byte. The checkout stood beside the locked limits, so the
lock was compared in both runs.

1. Result
=========

Both whole runs ended SIGNOFF PASS with the release bars, every recorded
figure within 2% of run 020's row in ``runs/signoff.csv``::

    PASS  faults       4 of 4 items passed, 937 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ame_top: 31 passed; not applicable: frozen, antenna, levels

    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ame_top_g125: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal run 020's: setup +118.6 ps at 889 ps and +29.6 ps at
800 ps at SS, hold +15.5 ps at FF, workload power 40.516 and 42.970 mW,
40,836 synthesized cells, cell area 7,523.4 um2 and 336.4 mm of wire. The
project's own checks passed on the build, the power check at each grade
with the figures of run 020.

CI (``.ci/run``, a fresh clone of 9835589 with an empty ``HOME``) ended
with 10 steps passed and none failed in 8.0 minutes, the lock, design and
bench checks and the early check of both grades among them.

2. What was not run
===================

The power reports count no glitch power, and every figure that rests on
the SRAM macros is an estimate, since their views are typical only. The
planted faults run in the 889 ps configuration only.
