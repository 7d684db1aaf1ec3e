.. ===========================================================================
.. 049_release.rst : release 1.8 under the release bars
.. ===========================================================================

########################################################
Run 049: release 1.8 under the release bars
########################################################

``signoff run --release`` ran each configuration on the build folder of
run 048, in a checkout moved to commit e604135, each with its own output
folder and four jobs, all four side by side. Commit e604135 adds to the
commit that run 048 built (16e3e9e) its recorded figures, the derivative
check's limit from the specification (commit 4719254), power reports,
pictures, run records and documents, so no input of the layouts changed.
The runs ended::

    SIGNOFF PASS ame_top: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ame_top_g125: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ame_top_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ame_top_wide: 31 passed; not applicable: frozen, antenna, levels

Each configuration's record check compared its figures with run 048's rows
in ``runs/signoff.csv`` and found them equal (22 of 22 items in each), and
nothing was open. The planted faults of ``ame_top`` and of the derivative
were refused again. The own checks, the power checks and the derivative's
comparison are those of run 048 on the same build; they were not run
again.

Earlier starts of the same runs, at commits 542cc55 (compact and
seven-macro layouts) and fb3d36b (``ame_top`` and its 1.25 GHz grade),
which held run 048's records but not yet the derivative check's change and
the documents, were stopped, apart from the compact configuration's, which
had passed at 542cc55 with the same verdict.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 23 checks
and failed none on commit e604135 (1,269 s).

Release 1.8 is the design at commit e604135.
