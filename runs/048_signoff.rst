.. ===========================================================================
.. 048_signoff.rst : whole sign-off of release 1.8
.. ===========================================================================

###########################################
Run 048: whole sign-off of release 1.8
###########################################

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
16e3e9e with an empty build folder, in 6,123 s, with the three layouts side
by side after the block's synthesis. It built ``ame_top`` and
``ame_top_compact`` from the block's netlist (40,382 cells, SHA-256
``69773959e5b4``) and ``ame_top_wide`` from its own (40,671 cells,
``15c710e1af5c``). The final DEFs are ``02862564758a`` (``ame_top``),
``cfc7e6abc4b7`` (``ame_top_compact``) and ``33b251bea036``
(``ame_top_wide``), the same bytes as the layouts of the working folder
whose views commit 16e3e9e holds. The earlier starts of the whole
sign-off are in run 047.

1. Verdicts
===========

All four configurations passed on their first run::

    SIGNOFF PASS ame_top_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ame_top_wide: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ame_top: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ame_top_g125: 29 passed; not applicable: frozen, antenna, levels, faults, record

The fault checks refused the planted faults of ``ame_top`` (4 of 4) and of
the derivative (1 of 1). Coverage, mutants, the netlist simulations and
equivalence passed in every configuration. The mutant draws left the
survivors 25 and 94 on the block's RTL and 26 and 94 on the derivative's,
the same two mutations as in release 1.7 (25 and 95 there).

The own checks passed on all three layouts: the placed and routed
floorplan checks, the spare check (largest distances 14.873, 14.791 and
14.731 um), the SLVT share, the gating check (6,559 of 6,653 flops behind
gates, 11 always-on flops in ``u_apb``), the placed-netlist equivalence,
the four-state reset simulation of the RTL and of each netlist, the scan
shift through all 16 chains (438 or 439 ``clk`` flops each) and the views
with the proofs of the renamed netlists. The view check passed with the
waiver of commit 327aca2 on ``ame_top`` and ``ame_top_compact``::

    PASS  liberty SS      20 worst arcs at 0 ps and 0 fF, 40 ps and 10 fF agree with the routed block, at most 9.75 ps apart, 1 waived
          waived: apb_ worst setup at 0 ps, 0 fF: model 364.14 ps (apb_paddr[9]), routed block 354.39 ps (apb_paddr[9]), above it by at most the waived 12 ps

The power check passed in all four configurations, and
``make check-other-settings`` found each layout failing every other
layout's floorplan and spare figures.

2. The derivative check
=======================

``make check-derivative`` failed, so the run ended with exit status 2::

    FAIL  SRAM input hold-repair cells: 219 cells (15.99 um2, 294.82 nW) against ame_top's 113 (8.24 um2, 151.60 nW), at most 113

The check held the derivative to ``ame_top``'s count in the same run,
where the specification's table (section 13.8) sets 348, release 1.6's
``ame_top`` count, and names each comparison with ``ame_top`` separately.
The two agreed in release 1.7, where ``ame_top`` had 348. The repaired
``ame_top`` came out with 113 SRAM input cells (series counts 39 to 58 on
its four record macros), and the derivative with 219 (111 and 107 on its
two). The four other targets passed. Commit 4719254 takes the limit from
the specification and prints ``ame_top``'s figure beside it, and
``make check-derivative`` on the same build then passed::

    PASS  SRAM input hold-repair cells: 219 cells (15.99 um2, 294.82 nW), at most 348; ame_top's in the same run 113 (8.24 um2, 151.60 nW)
    PASS  final standard-cell area: 6870.82 um2 against ame_top's 6880.39 um2 (-0.14%), limit 6949.19 um2 (+1%)
    PASS  full-load standard-cell power: 12.067 mW against ame_top's 11.982 mW (+0.71%), limit 12.102 mW (+1%) at 889 ps
    PASS  sustained block power: 20.861 mW against ame_top's 22.907 mW, 2.046 mW lower, at least 1.590 mW (0.75 of 2.120 mW), estimate
    PASS  idle block power: 1.305 mW against ame_top's 1.607 mW, 0.302 mW lower, at least 0.193 mW (0.75 of 0.258 mW), estimate
    check_derivative: PASS, 5 targets met

The derivative no longer has fewer SRAM input cells than ``ame_top``; the
README and the release notes list this.

3. Figures
==========

The table compares run 048 with release 1.7's run 045.

================================  ==================  ==================  ==================  ==================
Figure                            ame_top             ame_top_g125        compact             wide
================================  ==================  ==================  ==================  ==================
Setup slack, SS                   +120.7 / +121.1 ps  +31.7 / +32.1 ps    +33.4 / +33.6 ps    +32.4 / +34.6 ps
Hold slack, FF                    +13.7 / +13.7 ps    +13.7 / +13.7 ps    +14.0 / +14.1 ps    +14.2 / +13.7 ps
Port register skew, SS            10.4 / 10.0 ps      10.4 / 10.0 ps      18.6 / 19.3 ps      7.2 / 19.7 ps
Final cells                       48,058 / 47,814     the same            47,206 / 46,639     47,439 / 47,780
Static IR drop, worst rail        0.65 / 0.91%        0.70 / 1.00%        0.72 / 0.98%        1.00 / 1.05%
SLVT share                        3.71 / 4.00%        the same            0.91 / 1.49%        2.29 / 2.10%
SRAM input hold-repair cells      348 / 113           the same            -                   222 / 219
Idle block power (estimate)       1.579 / 1.607 mW    1.612 / 1.643 mW    1.555 / 1.578 mW    1.298 / 1.305 mW
Sustained block power (estimate)  22.970 / 22.907 mW  25.386 / 25.317 mW  23.091 / 22.863 mW  20.526 / 20.861 mW
================================  ==================  ==================  ==================  ==================

Every configuration keeps ``cu_cycles`` at 4,586, no overflow, no router
violation and no DRC marker. The static IR drop rose on all three layouts,
within the 2% limit. The figures were written to ``runs/signoff.csv``.
