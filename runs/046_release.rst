.. ===========================================================================
.. 046_release.rst : release 1.7 under the release bars
.. ===========================================================================

########################################################
Run 046: release 1.7 under the release bars
########################################################

``signoff run --release`` ran each configuration on the build folder of
run 045, in its clean checkout moved to commit 1ae1313, each with its own
output folder, all four side by side (four jobs each for ``ame_top``,
``ame_top_g125`` and ``ame_top_wide``, three for the compact
configuration), in 5,234 s. The planted faults of ``ame_top`` and of the
derivative were refused again. Commit 1ae1313 adds run 045's recorded
figures, power reports, pictures, record and documents to the commit that
run 045 built (c2b3456), so no input of the build changed. The runs ended::

    SIGNOFF PASS ame_top: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ame_top_g125: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ame_top_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ame_top_wide: 31 passed; not applicable: frozen, antenna, levels

Each configuration's record check compared its figures with run 045's
rows in ``runs/signoff.csv`` and found them equal (22 of 22 items in
each), and nothing was open. The own checks, the power checks and the derivative's comparison
are those of run 045 on the same build; they were not run again.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 23 checks
and failed none on commit 1ae1313 (980 s).

Release 1.7 is the design at commit 1ae1313.
