.. ===========================================================================
.. 027_release.rst : release 1.4 under the release bars
.. ===========================================================================

########################################################
Run 027: release 1.4 under the release bars
########################################################

``signoff run --release`` ran each configuration on the build folder of
run 026, in a clean checkout whose ``build`` link pointed to that folder,
six jobs each. ame_top's two configurations ran at commit e06ad8c and the
compact configuration at commit 5d3e83d, which adds the compact layout's
committed Liberty and SDC views (b2b1152) and its recorded figures. Neither
change is read by ame_top's configurations, and no input of the build
changed. The runs ended::

    SIGNOFF PASS ame_top: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ame_top_g125: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ame_top_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Each configuration's record check compared its figures with run 026's rows
in ``runs/signoff.csv`` and found them equal (22 of 22 items for the
compact configuration), and nothing was open. The own checks and the
power checks are those of run 026 on the same build; they were not run
again.

Release 1.4 is the design at commit 5d3e83d.
