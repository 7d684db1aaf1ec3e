.. ===========================================================================
.. 026_signoff.rst : whole sign-off of release 1.4, both layouts
.. ===========================================================================

####################################################################
Run 026: whole sign-off of release 1.4, three configurations
####################################################################

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
92705b2 with an empty build folder (6,079 s). It built both layouts from
one synthesis, signed off ``ame_top`` and ``ame_top_g125`` on the first
and ``ame_top_compact`` on the second, and ran each layout's own checks and
each configuration's power check. The build records read::

    layout ame_top at 800 ps
    synthesized netlist SHA-256 4ba0df570fed5ef7ef73c4417cf6f2ec904851556c763b8cc5992a7cfc86731f
    final DEF MD5 e2a55d4d118e7952b0c9015e7afd37a9
    FIGURE slvt_pct 3.92

    layout ame_top_compact at 889 ps
    synthesized netlist SHA-256 4ba0df570fed5ef7ef73c4417cf6f2ec904851556c763b8cc5992a7cfc86731f
    final DEF MD5 c9bd3698e2ddadecbc9e1cb3c1a9f3be
    FIGURE slvt_pct 0.90

The netlist is release 1.3's, both layouts took it, and ame_top's final
DEF is run 020's. The compact layout's final DEF is that of run 024's
second attempt.

1. Verdicts
===========

The configurations of ame_top ended::

    SIGNOFF PASS ame_top: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ame_top_g125: 29 passed; not applicable: frozen, antenna, levels, faults, record

The compact configuration failed one check, because commit 0bbb797 had
committed the compact layout's LEF alone and left the Liberty and SDC views
of run 023's layout in ``views/``::

    FAIL  rebuilt      1 of 5 items passed, 1 s
        fail views/ame_top_compact_SS.lib: 1 entries differ from build/ame_top_compact/views/ame_top_compact_SS.lib: (its groups)
        fail views/ame_top_compact_func.sdc: differs from build/ame_top_compact/views/ame_top_compact_func.sdc
    SIGNOFF FAIL ame_top_compact (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The views that the build wrote equal those of the working tree from which
run 024 was committed. Commit b2b1152 committed them, with no input of the
build changed, and the compact configuration ran whole again on the same
build with ``--record`` (814 s)::

    SIGNOFF PASS ame_top_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks passed on both layouts: scan shift through 16 chains, the
routed floorplan with the clock gates (8 passed), spares (5 passed), SLVT,
gating (98.58%), the equivalence of the placed netlist, the four-state
reset on the RTL and on each final netlist, the views with the proof of
the compact layout's renamed netlists, and ``check-other-settings``::

    ame_top with ame_top_compact's settings: FAIL  utilization: 53.96% against 63% +- 1.0
    ame_top with ame_top_compact's settings: FAIL  outline: die 238.842 x 149.310 um against the layout's 220.482 x 137.700 um
    ame_top with ame_top_compact's settings: FAIL  clusters: 59 clusters, the grid asks 48
    ame_top_compact with ame_top's settings: FAIL  utilization: 63.44% against 53% +- 1.0
    ame_top_compact with ame_top's settings: FAIL  outline: die 220.482 x 137.700 um against the layout's 238.842 x 149.310 um
    ame_top_compact with ame_top's settings: FAIL  clusters: 48 clusters, the grid asks 59
    check-other-settings: PASS, each layout fails the other's floorplan and spare figures

The power check passed in each configuration (``views/power/``, generated
by ``make power-reports POWER_RUN=026``).

2. Figures
==========

The table gives the main figures of each configuration; the block power
figures are estimates, because the macros have a typical view only.

======================================  ===========  ============  ===============
Figure                                  ame_top      ame_top_g125  ame_top_compact
======================================  ===========  ============  ===============
Period                                  889 ps       800 ps        889 ps
Setup slack, SS                         +118.6 ps    +29.6 ps      +34.1 ps
Hold slack, FF                          +15.5 ps     +15.5 ps      +10.5 ps
Shift setup slack, SS                   +238 ps      +149 ps       +328 ps
Port register skew, SS                  34.0 ps      34.0 ps       22.1 ps
Static IR drop, VDD / VSS               0.66 / 0.66% 0.72 / 0.71%  0.85 / 0.83%
Die area                                35,661 um2   35,661 um2    30,360 um2
Cell area (sign-off)                    7,523 um2    7,523 um2     7,624 um2
Wire length                             336.4 mm     336.4 mm      330.7 mm
Cells in the final netlist              55,478       55,478        56,347
SLVT share                              3.92%        3.92%         0.90%
Full-load std-cell power, TT            12.543 mW    13.928 mW     12.813 mW
Idle / full std-cell power              3.46%        3.35%         3.19%
Partial / full std-cell power           18.32%       18.25%        18.93%
Idle block power                        1.594 mW     1.626 mW      1.568 mW
Sustained block power                   23.464 mW    25.934 mW     23.733 mW
Largest spare distance                  14.873 um    14.873 um     14.791 um
======================================  ===========  ============  ===============

3. Worst paths
==============

Both final DEFs equal those of earlier runs, so the timing read-outs of
those runs hold: run 020, section 2, for ame_top at 889 ps and 800 ps, and
run 024, section 4, for the compact layout, each on the sign-off's
parasitics. The compact layout's ten worst setup endpoints at SS start at
``u_bipred/history_far[48]`` to ``u_bipred/record_word[200]`` at +33.9 ps
on the read-out (+34.1 ps at sign-off), and its five worst hold endpoints at
FF at ``u_interp/g_column[3].u_column/pred[12]`` to
``u_bipred/history_near[60]`` at +10.5 ps.

4. What was not run
===================

The release bars were not applied in this run. The compact configuration's
recorded run is a second run on the same build folder, after a change to
committed views alone. The planted faults run in the ame_top configuration
only. No metal-only change was rehearsed on the compact layout. The power
reports count no glitch power.
