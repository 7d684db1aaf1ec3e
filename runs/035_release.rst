.. ===========================================================================
.. 035_release.rst : release 1.5 under the release bars
.. ===========================================================================

########################################################
Run 035: release 1.5 under the release bars
########################################################

``signoff run --release`` ran each configuration on the build folder of
run 033, in a clean checkout of commit 1d00a38 whose ``build`` link pointed
to that folder, each with its own output folder. ``ame_top`` and
``ame_top_g125`` ran side by side with six jobs each, and the compact
configuration after them with eight. Commit 1d00a38 adds run 033's
recorded figures, its power reports and the records of runs 033 and 034
to the commit that run 033 built, so no input of the build changed. The
runs ended::

    SIGNOFF PASS ame_top: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ame_top_g125: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ame_top_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Each configuration's record check compared its figures with run 033's rows
in ``runs/signoff.csv`` and found them equal (22 of 22 items in each), and nothing was open. The own checks and the power checks are
those of run 033 on the same build; they were not run again.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 16 checks and
failed none on commit 39474e1, which changes documents only after
1d00a38 (574 s).

Release 1.5 is the design at commit 1d00a38.
