.. ===========================================================================
.. release.rst : contents and limits of each release
.. ===========================================================================

#####################
Meaford-AME releases
#####################

Each release is named by the commit from which ``make signoff`` builds it.
Release 1.3 adds a 1.25 GHz grade of the same layout, signed off beside the
mission's 1.125 GHz. Release 1.2 added spare cells, a metal-programmable
revision byte and the metal-only change stage, and took the SRAM clocks
from earlier in the tree. Release 1.1 added the core sleep gate and the
macro clock gates for idle and full-load power. Release 1.2 still builds
from commit bb43a10, release 1.1 from commit 385aed6 and release 1.0 from
commit 02bd02a.

1. Release 1.3
==============

1.1 What changed and why
------------------------

Release 1.2 closed the mission's 889 ps at SS with +47.8 ps of setup slack,
so the block is offered in a faster grade. Release 1.3 is one netlist, one
layout and one set of views, built and closed against 800 ps and signed off
as ``ame_top`` at 889 ps and as ``ame_top_g125`` at 800 ps (block
specification, section 9). The outline, pins, macro places, floorplan,
power grid, M7 reservation, spare clusters and revision cells are those of
release 1.2. The changes:

* the constraints read the core period from ``CLK_PERIOD_PS``; each grade
  has its locked limits, its own design description and its own SDC views;
* the update's dividers take non-restoring steps, since the restoring step
  was the worst path family at the first placement at 800 ps (runs 018 and
  019); function, quotient and cycle count are unchanged;
* the port buffers go back to LVT after the clock tree, and the ECO stage
  takes every other SLVT cell back to LVT on the routed wires wherever the
  worst path through it keeps 30 ps, with its setup margin at 28 ps;
* the global route counts M6 in full (run 019, section 3);
* a metal-only change has a sign-off configuration per grade, and the
  stage's M7 obstruction, supply shape and antenna comparisons are seen to
  fail on a bad input;
* the sleep and wake testbench takes its locked results at least 10,000
  cycles apart at any period, and offers the first descriptor after
  power-on in the cycle after ``rst_n`` rises (run 020).

1.2 Sign-off
------------

A clean checkout of commit f6d0618, with an empty build folder, built the
layout by ``make signoff SIGNOFF_ARGS=--record`` (run 020, final DEF
``e2a55d4d118e``), and the whole sign-off of the 889 ps grade ended::

    SIGNOFF PASS ame_top: 30 passed; not applicable: frozen, antenna, levels, record

The 800 ps grade failed twice on the sleep and wake testbench, which took
its locked results and its first descriptor after power-on at the 889 ps
grade's timing; after the testbench's two fixes (commits 1d8bf91 and
494b4e1, no input of the build) the whole run of the same build ended::

    SIGNOFF PASS ame_top_g125: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks passed on the build, the power check at each
grade. Release 1.3 is the design at commit 9835589. A clean checkout, with
an empty build folder filled at commit 494b4e1 and moved to 9835589 (the
commits between change documents only), ran ``make signoff
SIGNOFF_ARGS=--release``, and both grades ended SIGNOFF PASS with the
release bars (run 022)::

    SIGNOFF PASS ame_top: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ame_top_g125: 30 passed; not applicable: frozen, antenna, levels, faults

It gave the same final DEF as run 020, and its figures lie within the
record's bars. CI (``.ci/run``, a fresh clone of 9835589, empty ``HOME``)
passed its 10 steps in 8.0 minutes. The commits after 9835589 change
documents and run records only. The rehearsed metal-only change passed the
whole sign-off at both grades (run 021). The table sets the release's
targets against run 020 at each grade; the block figures are estimates.

=============================================  ==========  ============  ============
Target                                         Limit       889 ps        800 ps
=============================================  ==========  ============  ============
Setup slack, SS                                +20 ps      +118.6 ps     +29.6 ps
Hold slack, FF                                 +10 ps      +15.5 ps      +15.5 ps
Port register skew, SS                         5% of the   34.0 ps       34.0 ps
                                               period
Static IR drop, worst rail                     2%          0.66%         0.72%
Idle standard-cell power, of full load         5%          3.46%         3.35%
Idle block power, macros included              3.0 mW      1.594 mW      1.626 mW
Sustained block power, macros included         32.7 mW     23.464 mW     25.934 mW
Partial-load standard-cell power, of full      50%         18.32%        18.25%
load
Flops behind clock gates                       90%         98.6%         98.6%
SLVT share of cells                            28%         3.92%         3.92%
Largest distance from a site to a spare        15 um       14.873 um     14.873 um
cluster centre
=============================================  ==========  ============  ============

1.3 Contents and views
----------------------

The release holds the items of release 1.2 (section 2.3) with the grade's
configuration (``signoff/ame_top_g125.toml``, its locked limits and
``design_g125.json``), the shared configuration parts
(``signoff/ame_top_block.toml``, ``signoff/ame_top_change.toml``) and the
rehearsal's configuration at each grade. ``views/`` holds the LEF, the
Liberty models at SS and FF, which serve both grades, and the SDC of each
mode at each grade; ``views/`` and ``views/power/`` were rebuilt from the
release 1.3 layout, and ``views/power/`` holds the three power reports of
each grade. The built views of run 020 have these checksums (SHA-256); the
GDS holds its stream-out time, so its checksum changes with every build.

=============================  ==================================================================
File                           SHA-256
=============================  ==================================================================
``ame_top.gds``                2626e9b1480e723ae37271cfb77b46d8f5b9abff0a276449fdece6d62e41bfad
``ame_top.v``                  5f7623a15cfaf0edf8f86c6b06239e63c4bfb81d6a70b39aa6daa74b0eba3ea7
``ame_top_physical.v``         2dd0b4cf8b3228c00aad9d03b72aa3213ef0ecb24cc59636397986a649e01a7c
``ame_top_SS.spef``            3d17c3f451ed311c2c6766afdab41433ae53735bc69397bebc2c56c07348c243
``ame_top_FF.spef``            3d17c3f451ed311c2c6766afdab41433ae53735bc69397bebc2c56c07348c243
=============================  ==================================================================

1.4 Checks that ran
-------------------

The sign-off command ran every check of section 4.3 on the release 1.3
layout at each grade, the planted faults in the 889 ps configuration. The
project's own checks ran on the same layout: the floorplan and M7
reservation, the placed core and macro gates, the spare clusters and
revision pairs, the shift through all 16 scan chains, the SLVT share, the
gating plan, the proof of the placed netlist against the RTL, the
four-state reset simulation on the RTL and on the final netlist, the power
check at each grade's period and the view checks. The metal-only change
path was rehearsed on a copy at both grades (run 021) and is not part of
the release's function.

1.5 Known limits
----------------

* The limits of release 1.2 (section 2.5) hold, except that the metal-only
  stage's comparisons are now seen to fail, the SLVT share is 3.92% and
  hold at FF is +15.5 ps.
* The port register skew is 34.0 ps against the 40 ps of the faster grade.
* The ECO stage adds about 1,400 hold buffers after routing, and reads the
  worst port path at 800 ps 5 to 7 ps better than the sign-off.
* The global route counts M6 in full while the placement's estimate keeps
  a fifth of it back.

2. Release 1.2
==============

2.1 What changed and why
------------------------

Release 1.1 had no spare cells, and the revision byte of ``ID`` was a
constant that synthesis folded into the read multiplexer. A fix found after
the base layers were fixed would have needed every layer again, and a
changed part could not have been told from the old one by software.
Release 1.2 keeps the function, the outline, the pins, the floorplan and
the clock structure of release 1.1 and adds:

* 59 spare clusters of 21 LVT cells, placed and fixed at the floorplan on a
  grid derived so that every standard-cell site lies within 15 um of a
  cluster centre (block specification, section 8.2), with inputs on their
  cluster's ties and outputs open;
* the revision byte from eight tie-cell pairs beside the APB registers, one
  cell of each pair driving its bit and the other open (interface
  specification, section 4); ``ID`` still reads 0x414D4501;
* the metal-only change stage, ``make eco-metal ECO_NAME=NAME``, with its own
  sign-off configuration per change and the project's routed checks
  (integration notes, section 9).

Release 1.1's final netlist had 3,678 cells more than release 1.0's, 2,523
of them hold buffers on the SRAM inputs, because each SRAM clock arrived
126 to 151 ps after the registers' mean at SS. The macro gates now take
their clock from a point of the tree early enough that the SRAM clocks
arrive 29 to 41 ps after the mean, and the SRAM input hold buffers fell
from 5,211 to 2,164. The repairs aim at 25 ps of setup slack, and every
port net is cut back to one buffer after the first global placement
(runs 013 and 014).

2.2 Sign-off
------------

Release 1.2 is the design at commit bb43a10. A clean checkout of it, with
an empty build folder, built the layout by ``make signoff`` with the release
bars, and the whole sign-off run ended::

    SIGNOFF PASS ame_top: 31 passed; not applicable: frozen, antenna, levels

That run is run 017 in ``runs/``; its figures lie within the record's bars
of run 015, and it gave the same final DEF. Before it, a clean checkout of
commit 1822e9a, with an empty build folder, built the
layout by ``make signoff`` and the whole recorded sign-off run ended::

    SIGNOFF PASS ame_top: 30 passed; not applicable: frozen, antenna, levels, record

That run is run 015 in ``runs/``, with the final DEF ``e5b001447fbd`` (md5).
The project's own checks passed on both runs. The commits after bb43a10
change documents only.

The table sets the release's targets against run 015; the block figures are
estimates and count the spare clusters' leakage.

=============================================  ==========  ===============
Target                                         Limit       Run 015
=============================================  ==========  ===============
Setup slack, SS                                +20 ps      +47.8 ps
Hold slack, FF                                 +10 ps      +11.5 ps
Idle standard-cell power, of full load         5%          3.56%
Idle block power, macros included              3.0 mW      1.604 mW
Sustained block power, macros included         32.7 mW     23.366 mW
Partial-load standard-cell power, of full      50%         18.87%
load
Flops behind clock gates                       90%         98.6%
Largest distance from a site to a spare        15 um       14.873 um
cluster centre
=============================================  ==========  ===============

2.3 Contents and views
----------------------

The release holds the items of release 1.0 (section 4.2), with the sleep
and wake testbench of release 1.1, the metal-only change stage
(``tools/eco_metal.mk``, ``flow/eco_metal.tcl``), the rehearsed change
(``eco/rehearsal/``) and its sign-off configuration
(``signoff/ame_top_rehearsal.toml``), and the spare cluster list
(``doc/spare_clusters.rst``), which the encoder's integration needs for a
later metal-only change. ``views/`` and ``views/power/`` were rebuilt from
the release 1.2 layout. The built views of run 015 have these checksums
(SHA-256); the GDS holds its stream-out time, so its checksum changes with
every build.

=============================  ==================================================================
File                           SHA-256
=============================  ==================================================================
``ame_top.gds``                5c201fefdffbac344fbeda5740abf3059bb3d14b2f75379f92b2d6b04decaf74
``ame_top.v``                  303a098b3783087be78fb428871f031a7b3981ba3a1c60943af26ae9e220a4dd
``ame_top_physical.v``         c66cefb374bb85e47772e90597b3c62c3f43af8691e01314aac00271a40056bc
``ame_top_SS.spef``            9a2bfdc1b18d32cfc143bc7890c92b4886d59a3a43d1fe1757ea6fe8030fa586
``ame_top_FF.spef``            9a2bfdc1b18d32cfc143bc7890c92b4886d59a3a43d1fe1757ea6fe8030fa586
=============================  ==================================================================

2.4 Checks that ran
-------------------

The sign-off command ran every check of section 4.3 on the release 1.2
layout. The project's own checks ran on the same layout: the floorplan and
M7 reservation, the placed core and macro gates, the spare clusters and
revision pairs, the shift through all 16 scan chains, the SLVT share, the
gating plan, the proof of the placed netlist against the RTL, the
four-state reset simulation on the RTL and on the final netlist, the power
check and the view checks. The metal-only change path was rehearsed on a
copy (run 016) and is not part of the release's function.

2.5 Known limits
----------------

* The limits of release 1.1 (section 3.5) hold, except that setup at SS is
  now +47.8 ps and the SRAM clocks arrive 29 to 41 ps after the registers'
  mean; hold at FF is +11.5 ps against the +10 ps that the block keeps.
* The largest distance from a site to a spare cluster is 14.873 um against
  the 15 um rule, at the top of the west end slot.
* The SLVT share rose to 7.72%, since the port buffers that the flow now
  keeps are SLVT.
* A changed block's netlist is proved against its patched RTL by the
  sign-off's own checks; the project's ``make equiv`` on it ends undecided
  with the release synthesis's hints (run 016).
* The metal-only stage's comparisons of M7 obstructions, supply shapes and
  antennas before and after a change have not been seen to fail on a bad
  input.

3. Release 1.1
==============

3.1 What changed and why
------------------------

The power reports of release 1.0 (run 008) showed where the block's power
went. At idle the block drew 30.1 mW, 28.4 mW of it in the nine macros,
whose clock pins switched every cycle, and the standard cells drew 14.1% of
their full-load power against the 15% limit, mostly in the clock tree and
the 256 ``clk`` flops that no gate covered. Release 1.1 changes the clock
structure and nothing else of the function:

* each SRAM wrapper gates its macro's clock with its chip enable;
* the core sleep gate ``u_cg_core`` beside the ``clk`` pin stops every
  ``clk`` sink but a small always-on group after 16 idle cycles
  (interface specification, section 3.5);
* the configuration and status crossings run only when there is something
  to send, so an idle block sees no crossing traffic;
* ``desc_ready`` keeps its release 1.0 behaviour, and a descriptor taken
  during sleep is held until the core wakes (design review, case T4).

The outline, the pins, the floorplan and the power grid are those of
release 1.0. The clock-tree scripts place the core gate at the pin and each
macro gate beside its macro's clock pin, M6 keeps a fifth of its capacity
back at global routing, and hold is repaired to 17 ps before routing
(run 010).

3.2 Sign-off
------------

Release 1.1 is the design at commit 385aed6. A clean checkout of it, with
an empty build folder, built the layout by ``make signoff`` with the
release bars, and the whole sign-off run ended::

    SIGNOFF PASS ame_top: 31 passed; not applicable: frozen, antenna, levels

That run is run 012 in ``runs/``. Its figures equal those that run 011, the
recorded whole run on the same layout (final DEF ``52f528ca2123``), wrote to
``runs/signoff.csv``. The project's own checks passed on both runs. The
commits after 385aed6 change documents only. The table sets the release's
power targets against run 011; the block figures are estimates.

=============================================  ==========  ===============
Target                                         Limit       Run 011
=============================================  ==========  ===============
Idle standard-cell power, of full load         5%          3.46%
Idle block power, macros included              3.0 mW      1.594 mW
Sustained block power, macros included         32.7 mW     23.467 mW
Partial-load standard-cell power, of full      50%         19.19%
load
Flops behind clock gates                       90%         98.6%
=============================================  ==========  ===============


3.3 Contents and views
----------------------

The release holds the items of release 1.0 (section 4.2), with the sleep
and wake testbench (``tests/sleep``) and its vectors added. ``views/`` and
``views/power/`` were rebuilt from the release 1.1 layout. The built views
of the release run have these checksums (SHA-256); the GDS holds its
stream-out time, so its checksum changes with every build.

=============================  ==================================================================
File                           SHA-256
=============================  ==================================================================
``ame_top.gds``                221b771cf4afaed45d15a74c0977b20cc5df1d807d5df5b7720135ed0c89bd54
``ame_top.v``                  27d7dfb5f85c798c947b4f99ef2d00604096559b0ebb14d0bacf9c6ecb383776
``ame_top_physical.v``         0aae62730594323cd9c773c568ae0aa10ee1360acd7f5e549fb5837da121bca7
``ame_top_SS.spef``            f6a4f9cadb056b89259ae1220b1c67b65a19761ee7e4d0a2b480ad5a67103a4e
``ame_top_FF.spef``            f6a4f9cadb056b89259ae1220b1c67b65a19761ee7e4d0a2b480ad5a67103a4e
=============================  ==================================================================

3.4 Checks that ran
-------------------

The sign-off command ran every check of section 4.3 on the release 1.1
layout, with the sleep and wake testbench counted for coverage and mutants
in the recorded run. The project's own checks ran on the same layout: the
floorplan and M7 reservation, the placed core and macro gates, the shift
through all 16 scan chains, the SLVT share, the gating plan with the core
gate, the always-on group and the macro gates, the proof of the placed
netlist against the RTL, the four-state reset simulation from all-X with
both resets and with each reset alone, on the RTL and on the final netlist,
the power check against the release's targets, and the view checks.

3.5 Known limits
----------------

* The SRAM macros have a typical view only, at both corners. Every timing,
  power and IR figure that rests on them is an estimate, the block powers
  among them, and the sign-off derates the macros by 10%.
* Power is counted from the testbench's activity with zero-delay
  simulation, so glitch power is not counted.
* Setup at SS is +24.7 ps and hold at FF +11.3 ps, against the +20 ps and
  +10 ps that the block keeps. The SRAM clocks arrive up to about 185 ps
  after the registers' mean at SS, since each macro gate drives its macro's
  pin itself.
* M6 keeps a fifth of its capacity back at global routing and the other
  layers a quarter; with a quarter on M6, four gcell edges at the pin face
  of ``u_ref_l1_even`` overflowed by one track each (run 010).
* The descriptor slot stays clocked at idle (99 flops, 0.140 of the
  0.434 mW of idle standard-cell power), because ``desc_ready`` keeps its
  release 1.0 behaviour (design review, case T4).
* Mutant 15 of the sign-off draw is caught only by the sleep and wake
  testbench, which does not count at a release; mutants 25 and 95 survive
  every bench. No bench pins the idle count of 16 exactly
  (``doc/verification.rst``, section 3.1).
* The rtl check proves the final netlist against the RTL except 108 of its
  21,311 compare points, which rest on random cycles.
* The sign-off's DRC and LVS on ASAP7 trace metal and vias to the cells'
  pins; no devices are extracted, and the macros are black boxes.
* The timing models carry no derates, clock uncertainty or driver, and
  model no test mode; scan shift is timed flat.
* The M7 check reads no pins or macro obstructions on M7 and no end-of-line
  rule.
* The power reports use the flow's own extraction.

4. Release 1.0
==============

4.1 Release
-----------

Release 1.0 hands ``ame_top`` to chip integration as a hard macro: the
frozen RTL, its routed layout at 238.842 x 149.310 um with nine SRAM macros,
and the views that the encoder top needs to place it eight times. Release 1.0 is
the design at commit 02bd02a, with its records at 8a295bb; the tag that was
meant to name it did not reach the repository. The layout was built by ``make signoff`` from a
clean checkout of commit 02bd02a with an empty build folder, and the whole
sign-off run on it, with the release bars applied, ended::

    SIGNOFF PASS ame_top: 31 passed; not applicable: frozen, antenna, levels

That run is run 009 in ``runs/``. Its figures lie within 2% of those that
run 008, the recorded whole run on the same layout, wrote to
``runs/signoff.csv``. The commits after 02bd02a change documents only.

4.2 Contents
------------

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

4.3 Checks that ran
-------------------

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

4.4 Known limits
----------------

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
