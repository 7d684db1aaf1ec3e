.. ===========================================================================
.. 042_release.rst : release 1.6 under the release bars
.. ===========================================================================

########################################################
Run 042: release 1.6 under the release bars
########################################################

``signoff run --release`` ran each configuration on the build folder of
run 040, in a clean checkout of commit 61d9bfc whose ``build`` link pointed
to that folder, each with its own output folder. ``ame_top`` and
``ame_top_g125`` ran side by side with six jobs each, and the compact
configuration with eight once ``ame_top`` had reached its fault check. Commit 61d9bfc adds run 040's
recorded figures, power reports, pictures and record to the commit that
run 040 built (bf05284, with the records of runs 039 and 041 between), so
no input of the build changed. The runs ended::

    SIGNOFF PASS ame_top: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ame_top_g125: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ame_top_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Each configuration's record check compared its figures with run 040's rows
in ``runs/signoff.csv`` and found them equal (22 of 22 items in each), and
nothing was open. The own checks and the power checks are those of run 040
on the same build; they were not run again.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 16 checks and
failed none on commit 61d9bfc (788 s).

Release 1.6 is the design at commit 61d9bfc.
