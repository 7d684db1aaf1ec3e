.. ===========================================================================
.. release.rst : contents and limits of release 1.0
.. ===========================================================================

##########################
Meaford-AME release 1.0
##########################

1. Release
==========

Release 1.0 hands ``ame_top`` to chip integration as a hard macro: the
frozen RTL, its routed layout at 238.842 x 149.310 um with nine SRAM macros,
and the views that the encoder top needs to place it eight times. The
release is tagged ``v1.0``. The layout was built by ``make signoff`` from a
clean checkout of commit 02bd02a with an empty build folder, and the whole
sign-off run on it, with the release bars applied, ended::

    SIGNOFF PASS ame_top: 31 passed; not applicable: frozen, antenna, levels

That run is run 009 in ``runs/``. Its figures lie within 2% of those that
run 008, the recorded whole run on the same layout, wrote to
``runs/signoff.csv``. The commits after 02bd02a change documents only.

2. Contents
===========

The release holds the following, all built from the repository by
``make signoff`` (which runs ``make views``).

=============================  ================================================
Item                           Where
=============================  ================================================
RTL and testbench              ``rtl/``, ``tb/``, bench runs in ``design.json``
Reference model and vectors    ``model/``, ``tests/cases/``
Constraints by mode            ``constraints/``
Flow scripts                   ``flow/``, ``tools/``
Sign-off configuration         ``signoff/``
Views, committed               ``views/``: LEF, Liberty SS and FF, SDC by mode
Views, built                   ``build/ame_top/views/``: GDS, netlists, SPEF
Power reports                  ``views/power/``
Documents                      ``doc/``: specification, interface,
                               integration notes, verification, review
=============================  ================================================

The built views are not committed. Their checksums for this release, from
the build of run 009, are listed below (SHA-256). The GDS holds its
stream-out time, so its checksum changes with every build even where the
layout does not; the netlists and SPEF repeat byte for byte.

=============================  ==================================================================
File                           SHA-256
=============================  ==================================================================
``ame_top.gds``                859c25a6ff2709699a1844c0172a3c85f89ec6c32f33abdfe6b532a9fa252e4b
``ame_top.v``                  b9f9bf1b2e7697b2f06571de7a7e37024848124c4b775f98cfc50d962d9fdbee
``ame_top_physical.v``         6dcf370b5f1954b91def454f74b33bbe604c19fb4410c899309a1daf11ad190e
``ame_top_SS.spef``            6ad438fc21d5981d0c964e42975aa9f81fda1af80961c8696e7d121fcc16a108
``ame_top_FF.spef``            6ad438fc21d5981d0c964e42975aa9f81fda1af80961c8696e7d121fcc16a108
=============================  ==================================================================

The GDS is the flow's final stream-out of the routed database, merged with
the kit's cell layouts. The netlist without physical cells is the final
netlist for timing and simulation, and the one with physical cells adds the
taps, fill and decap cells with their supply connections. The SPEF of both
corners is extracted from the final DEF with the kit's RC rules and the
sign-off's cut resistances; the kit has one set of rules, so the two files
are equal.

3. Checks that ran
==================

The sign-off command ran every check on the routed block: function (bench,
coverage, mutants, gate-level simulation), logic (size, equivalence with the
synthesized netlist and with the RTL, structure, crossings), layout
(placement, macros, grid, routing, power, IR drop, DRC, LVS), timing (both
modes at SS and FF with extracted parasitics and 5% OCV, slew, capacitance,
clock skew at the port registers, the constraints themselves, exceptions),
the rebuilt views, the goals and the planted faults of this design. The
project's own checks ran on the same layout: the floorplan and M7
reservation on every routed wire, the shift through all 16 scan chains, the
SLVT share, the gating plan and the gated share, the proof of the placed
netlist against the RTL, the four-state reset simulation on the RTL and on
the final netlist, the three power reports and the view checks. Each own
check has a test that shows it failing on a bad input
(``doc/verification.rst``, section 4).

4. Known limits
===============

* The SRAM macros have a typical view only, at both corners. Every timing,
  power and IR figure that rests on them is an estimate, and the sign-off
  derates them by 10%.
* Power is counted from the testbench's activity with zero-delay
  simulation, so glitch power is not counted. The macros' power is what
  their Liberty states.
* The static IR drop of the block is 1.20% on ``VSS`` and 0.96% on ``VDD`` of the 2% per rail that the
  specification allows, leaving the rest to the encoder top's grid down to
  the block's M9 straps (integration notes, section 4).
* The timing models carry no derates, clock uncertainty or driver, which the
  top applies itself, and model no test mode; scan shift is timed flat. The
  setup tables add the effects of clock and data slew separately, which is
  exact only at zero slew (about 2 ps optimistic at 40 ps on ``res_ready``).
* The rtl check proves the final netlist against the RTL except 213 of its 21,238
  compare points, which rest on random cycles.
* The sign-off's DRC and LVS on ASAP7 trace metal and vias to the cells'
  pins; no devices are extracted, and the macros are black boxes.
* Mutants 24 and 95 of the sign-off draw survive. 24 is believed
  equivalent, but the equivalence checker ended undecided on it; 95 is not
  seen at any port (``doc/verification.rst``, section 3).
* Idle power is 14.1% of full load against the 15% target.
* The power reports use the flow's own extraction, which gives about 9%
  more wire capacitance than the sign-off's.
* The M7 check reads no pins or macro obstructions on M7 and no end-of-line
  rule, and the gating plan is checked by gate name.
