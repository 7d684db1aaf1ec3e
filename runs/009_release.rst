.. ===========================================================================
.. 009_release.rst : sign-off of release 1.0 with the release bars
.. ===========================================================================

#############################################
Run 009: sign-off of release 1.0, release bars
#############################################

A clean checkout of commit 02bd02a, the release candidate with the survivor
tests of the testbench, ran ``make signoff SIGNOFF_ARGS=--release`` with an
empty build folder: synthesis to GDS with the ECO stage, the views and their
checks, the scan shift, the whole sign-off run with the release bars at
``-j 8``, and the project's own checks. The sign-off command takes
``--record`` and ``--release`` only in separate runs, so this run compares
its figures with those that run 008 recorded. The build gave the same final
DEF (``b4530feeb042``), netlists, SPEF and views as run 008. The run
ended::

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  slack        42 of 42 items passed, 267 s
    PASS  clocks       16 of 16 items passed, 1009 s
    PASS  drc          3 of 3 items passed, 1440 s
    PASS  mutants      2 of 2 items passed, 1460 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 1817 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ame_top: 31 passed; not applicable: frozen, antenna, levels

The own checks then passed as in run 008: the floorplan check on the placed
and the routed layout (7 of 7 each), SLVT 4.45%, the gating plan and
95.10% of flops gated, the placed netlist proved equal to the RTL, the
four-state reset simulation on the RTL and on the final netlist, and the
power check with the same figures as run 008 (12.324 mW full load, idle
14.1%, partial load 20.3%). ``make signoff`` took 72 minutes in all.

A first attempt on commit 2634537 stopped at once with ``SIGNOFF ERROR:
there are two lists of open items, tb/pending and signoff/pending; keep
one``, and so did the sign-off steps of CI. Commit 02bd02a keeps only
``signoff/pending``, which is empty.

The release bars differ from run 008 in that nothing may stand open and the
figures must lie within 2% of the record. What was not run: the planted
ECO miss (run 007) and the timing read-out (run 008) were not repeated on
this build, whose layout is the same.
