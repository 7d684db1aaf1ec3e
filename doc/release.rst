.. ===========================================================================
.. release.rst : contents and limits of each release
.. ===========================================================================

#####################
Meaford-AME releases
#####################

Each release is named by the commit from which ``make signoff`` builds it.
Release 1.8 repairs three faults of the RTL and lays out and signs off all
four configurations again. Release 1.7 added a second product,
``ame_top_wide``, with one 256x256 macro for each record side, on
``ame_top``'s outline and pins. Release 1.6 clocks the SRAM macros early
through a trunk of their own and removes four fifths of the hold cells
ahead of their inputs. Release 1.5 removed more than half of the
hold-repair cells of both layouts. Release 1.4 added a compact second
layout of the same netlist at 889 ps. Release 1.3 added a 1.25 GHz grade
of the same layout, signed off beside the mission's 1.125 GHz. Release 1.2
added spare cells, a metal-programmable revision byte and the metal-only
change stage, and took the SRAM clocks from earlier in the tree. Release
1.1 added the core sleep gate and the macro clock gates for idle and
full-load power. Release 1.8 builds from commit e604135. Release 1.7 still
builds from commit 1ae1313, release 1.6 from commit 61d9bfc, release 1.5
from commit 1d00a38, release 1.4 from commit 5d3e83d and release 1.3 from
commit 9835589. Release 1.2 still builds from commit bb43a10, release 1.1
from commit 385aed6 and release 1.0 from commit 02bd02a.

1. Release 1.8
==============

1.1 What changed and why
------------------------

Release 1.8 repairs three faults of the RTL that were seen at the block's
ports, and changes nothing else of the function (run 047):

* after a core reset of two to seven cycles, ``CU_COUNT`` and
  ``ERROR_COUNT`` kept their old values on some phases of ``pclk``. The
  core now sends no status for 63 cycles after its reset, so the first
  transfer after it is a real one (block specification, section 5), and
  the reads reach 0 at most 86.8 ns after the reset ends;
* in bi mode each list stepped by twice its share of the error, so the
  pair swung about the answer and bi CUs seldom came back refined. Both
  modes now take the same step (block specification, section 3.7);
* subblock vectors now round half-way values toward zero, as H.266's
  rounding process for motion vectors does (block specification,
  section 3.2).

The model, the specification and the locked cases' results follow the
repairs, and the sleep and wake testbench has a run for each repair that
fails on release 1.7's RTL. The six flops of the status wait run behind
the core sleep gate, so the always-on group keeps its 11 flops in
``u_apb``. The interface specification and the integration notes also
state when a reset ends, the counts after either reset, the sleep timing
after a result, bit 120 of a reference word, the order of the two fill
ports across CUs, and the slot while a result waits.

Every configuration was synthesized and laid out again, with the flow,
settings, margins, outlines, macro rows, pins, power grid, M7 reservation,
spare grid and revision cells of release 1.7. The block's netlist has
40,373 cells (SHA-256 ``69773959e5b4``), the derivative's 40,664
(``15c710e1af5c``), and the final DEFs are ``02862564758a``
(``ame_top``), ``cfc7e6abc4b7`` (``ame_top_compact``) and
``33b251bea036`` (``ame_top_wide``). Two checks changed:

* the view check takes a bounded waiver for setup arcs above the routed
  block. The layout tool's model of the block's netlist puts the APB setup
  arcs through the register decode 9.75 ps (``ame_top``) and 10.59 ps
  (``ame_top_compact``) above the routed block at SS, where OpenROAD's
  model of the same database agrees to 0.33 ps. The APB interface of those
  two layouts may stand up to 12 ps above, never below (integration notes,
  section 8.6);
* the derivative check holds the SRAM input hold-repair cells to the
  specification's 348 (section 13.8) and prints ``ame_top``'s figure of
  the same run beside them, where it compared with ``ame_top``'s figure
  itself.

1.2 Sign-off
------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
16e3e9e with an empty build folder (run 048, 6,123 s) gave SIGNOFF PASS for
``ame_top`` (30 checks), ``ame_top_g125`` (29), ``ame_top_compact`` (29)
and ``ame_top_wide`` (30). The own checks, the power checks and
``make check-other-settings`` passed on all three layouts. The derivative
check failed on its rule of the time, 219 SRAM input cells against
``ame_top``'s 113, and passed on the same build under the specification's
limit after commit 4719254. ``signoff run --release`` then passed all four
configurations on the same build at commit e604135 with nothing open (run
049), and CI passed 23 checks on that commit. The figures of run 048:

================================  ==========  ============  ==========  ==========
Figure                            ame_top     ame_top_g125  compact     wide
================================  ==========  ============  ==========  ==========
Period                            889 ps      800 ps        889 ps      889 ps
Setup slack, SS                   +121.1 ps   +32.1 ps      +33.6 ps    +34.6 ps
Hold slack, FF                    +13.7 ps    +13.7 ps      +14.1 ps    +13.7 ps
Shift setup, SS                   +224.6 ps   +135.6 ps     +189.2 ps   +210.8 ps
Port register skew, SS            10.0 ps     10.0 ps       19.3 ps     19.7 ps
Cells, synthesized and final      40,373,     the same      40,373,     40,664,
                                  47,814                    46,639      47,780
Static IR drop, worst rail        0.91%       1.00%         0.98%       1.05%
SLVT share                        4.00%       4.00%         1.49%       2.10%
Idle, of full load                3.7%        3.6%          3.5%        3.3%
Partial load, of full load        19.6%       19.6%         19.9%       21.1%
Idle block power (estimate)       1.607 mW    1.643 mW      1.578 mW    1.305 mW
Sustained block power (estimate)  22.907 mW   25.317 mW     22.863 mW   20.861 mW
Spare sites, largest distance     14.873 um   14.873 um     14.791 um   14.731 um
================================  ==========  ============  ==========  ==========

Every configuration has no global-route overflow, no router violation and
no DRC marker, 98.6% of its flops behind clock gates and ``cu_cycles`` of
4,586. The derivative against ``ame_top`` in the same run:

==========================================  ==================  ==================
Figure                                      ``ame_top``         ``ame_top_wide``
==========================================  ==================  ==================
SRAM input hold-repair cells (at most 348)  113                 219
Standard-cell area                          6,880.4 um2         6,870.8 um2
Full-load standard-cell power               11.982 mW           12.067 mW
Idle block power (estimate)                 1.607 mW            1.305 mW
Sustained block power (estimate)            22.907 mW           20.861 mW
==========================================  ==================  ==================

The derivative's area is 0.14% below and its full-load standard-cell power
0.71% above ``ame_top``'s, within the 1% bars, and its idle and sustained
block powers are 0.302 and 2.046 mW lower (targets 0.193 and 1.590 mW).

The figures show the derivative and the compact layout, both of run 048.

.. figure:: images/ame_top_wide.png
   :width: 100%
   :alt: Seven-macro derivative after routing

   ``ame_top_wide``, routed layout of run 048

.. figure:: images/ame_top_compact.png
   :width: 100%
   :alt: Compact layout after routing

   ``ame_top_compact``, routed layout of run 048

1.3 Known limits
----------------

* The repaired ``ame_top`` layout came out with 113 SRAM input hold-repair
  cells, against 348 in release 1.7, while the derivative kept 219 (222).
  The derivative meets the specification's 348 but no longer has fewer
  such cells than ``ame_top``.
* The hand-off Liberty models of ``ame_top`` and ``ame_top_compact`` put
  the APB setup arcs through the register decode up to 10.6 ps (SS) and
  6.1 ps (FF) above the routed block, a pessimistic error of the layout
  tool's model writer that the view check waives up to 12 ps.
* The status wait after a core reset is sized for ``pclk`` at 100 MHz. A
  ``pclk`` slower than about 60 MHz would need a longer wait.
* The metal-only rehearsal (``eco/rehearsal``) changes the ``ame_top``
  layout of release 1.7 and builds at commit 1ae1313. Release 1.8 has no
  metal-only rehearsal.
* The mutant draw's survivors are 25 and 94, the survivors 25 and 95 of
  release 1.7 renumbered (26 and 94 on the derivative).
* The limits of release 1.7 stand otherwise (section 2.4).


2. Release 1.7
==============

2.1 What changed and why
------------------------

Release 1.7 adds a second product, ``ame_top_wide``, in which each record
side is one 256x256 macro of the kit (``fakeram7_256x256``, instances
``u_rec_a/u_ram`` and ``u_rec_b/u_ram``) in place of a lo and hi pair of
256x128 macros (block specification, section 13). The block then holds
seven macros instead of nine: two fewer macro clock gates, clock pins and
sets of control inputs, two fewer memory test collars in the encoder, and
one macro access for each record read or write. The derivative keeps
``ame_top``'s outline and every pin, so it can stand in any of the
encoder's eight slots, and it keeps the function, testbench, port timing,
clocks, modes, corners, derates, scan chains, gating, sleep gate, revision
cells, M7 reservation, repair margins and every limit and release bar of
``ame_top`` at 889 ps. It has no 1.25 GHz grade.

``ame_top``, ``ame_top_g125`` and ``ame_top_compact`` do not move. The
synthesized netlist of ``ame_top`` is release 1.6's (SHA-256
``4ba0df570fed``), the final DEFs are run 040's (``ame_top``
``054783decacf``, ``ame_top_compact`` ``5ce5e6db31e7``), and their
committed views pass the sign-off's rebuild comparison unchanged. The
changes:

* ``rtl/ame_sram_256x256.sv`` wraps the wide macro with its own clock
  gate and the 256x128 wrapper's assertion on the macro's clock edges.
  The record store in ``rtl/ame_top.sv`` takes it under the define
  ``AME_WIDE_RECORD``, which only the derivative's design description
  sets, and the record word keeps its bit order;
* every reader of the RTL (synthesis, the equivalence of the placed
  netlist and of the views, the four-state reset simulation, the scan
  shift check, the mutant proofs and the power runs) takes its files and
  defines from the layout's design description, and every macro model
  names its cell when elaborated;
* every selector of macros takes the layout's macros from its design
  description or matches every macro cell of the kit: the 10% derate of
  the typical view, the SRAM hold margin at the tree's stage, the Liberty
  and LEF lists, the scan and reset models and the cell growth, gating,
  floorplan, place and SRAM clock patterns (run 043). The derivative's
  sign-off configuration plants one wide macro derated at 5%, which the
  constraint check refuses;
* the derivative has its own synthesis at 889 ps (40,840 cells), scan
  insertion and netlist;
* its macro row keeps the data-flow order with a channel for each record
  macro, 16 um for ``u_rec_a`` and 8 um for ``u_rec_b``, chosen at global
  route over one shared 24 um channel (run 044). The spare grid is derived
  again from the row (61 clusters), and the trunk of release 1.6 feeds
  seven macro gates, each at its channel's bottom beside its macro's
  clock pin;
* the floorplan check reads the channels, widths and macro names from the
  layout's settings, ``scripts/check_lef_pins.py`` holds the derivative's
  LEF outline and pins to ``ame_top``'s, and ``scripts/check_derivative.py``
  compares its cells, area and power with ``ame_top``'s in the same run.

2.2 The derivative against ame_top
----------------------------------

The derivative and ``ame_top`` were built and signed off in the same run
(run 045), and ``scripts/check_derivative.py`` compared them. Block powers
rest on the kit's typical-only, abstract macro views and are estimates;
every standard-cell figure is counted without the macros.

==========================================  ==================  ==================
Figure                                      ``ame_top``         ``ame_top_wide``
==========================================  ==================  ==================
SRAM macros, macro clock gates              9, 9                7, 7
SRAM input hold-repair cells (at most 348)  348                 222
Series count ahead of the record macros     635                 218
All hold-repair cells                       2,330               2,094
Clock tree cells (trunk cells)              658 (12)            590 (10)
Setup repair cells                          1,935               639
Standard cells of the final layout          48,058              47,439
Standard-cell area                          6,919.9 um2         6,839.9 um2
Wire length                                 346,881 um          326,549 um
Full-load standard-cell power               12.048 mW           11.736 mW
Idle, partial standard-cell power           0.419, 2.320 mW     0.396, 2.240 mW
Macro power at full load (estimate)         10.922 mW           8.790 mW
Idle block power (estimate)                 1.579 mW            1.298 mW
Sustained block power (estimate)            22.970 mW           20.526 mW
==========================================  ==================  ==================

The standard-cell area is 1.2% and the full-load standard-cell power 2.6%
below ``ame_top``'s, against a bar of at most 1% above. The idle block
power is 0.281 mW lower (target 0.193 mW, three quarters of the expected
0.258 mW) and the sustained block power 2.444 mW lower (target 1.590 mW, of
2.120 mW expected). The macros alone save 2.132 mW at full load and
0.258 mW at idle, which matches the saving that the specification
(section 13.6) expects from two macros' leakage and half of the record
macros' clock energy. The rest is standard-cell power: the derivative
carries 236 fewer hold-repair cells, 1,296 fewer setup repair cells and
20.3 mm less wire. The record macros' series counts are 118 (``u_rec_a``) and
100 (``u_rec_b``), against 148 to 175 for each of ``ame_top``'s four.

2.3 Sign-off
------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
c2b3456 with an empty build folder (run 045) gave SIGNOFF PASS for
``ame_top`` (30 checks), ``ame_top_g125`` (29), ``ame_top_compact`` (29)
and ``ame_top_wide`` (30), and the own checks and power checks passed on
all three layouts. The block's synthesized netlist (``4ba0df570fed``) and
final DEFs (``054783decacf``, ``5ce5e6db31e7``) are release 1.6's, and the
derivative's final DEF is ``8ef0d0da08ae``. ``signoff run --release`` then
passed all four on the same build at commit 1ae1313, which adds run 045's
records, with nothing open (run 046). The figures of run 045:

================================  ==========  ============  ==========  ==========
Figure                            ame_top     ame_top_g125  compact     wide
================================  ==========  ============  ==========  ==========
Period                            889 ps      800 ps        889 ps      889 ps
Setup slack, SS                   +120.7 ps   +31.7 ps      +33.4 ps    +32.4 ps
Hold slack, FF                    +13.7 ps    +13.7 ps      +14.0 ps    +14.2 ps
Shift setup, SS                   +300.5 ps   +211.5 ps     +282.2 ps   +206.5 ps
Port register skew, SS            10.4 ps     10.4 ps       18.6 ps     7.2 ps
Static IR drop, worst rail        0.65%       0.70%         0.72%       1.00%
SLVT share                        3.71%       3.71%         0.91%       2.29%
Idle, of full load                3.5%        3.4%          3.2%        3.4%
Partial load, of full load        19.3%       19.2%         19.8%       19.1%
Idle block power (estimate)       1.579 mW    1.612 mW      1.555 mW    1.298 mW
Sustained block power (estimate)  22.970 mW   25.386 mW     23.091 mW   20.526 mW
Spare sites, largest distance     14.873 um   14.873 um     14.791 um   14.731 um
================================  ==========  ============  ==========  ==========

The figures show the derivative and its placement by threshold voltage,
both of run 045.

.. figure:: images/ame_top_wide_run045.png
   :width: 100%
   :alt: Seven-macro derivative after routing

   ``ame_top_wide``, routed layout of run 045

.. figure:: images/ame_top_wide_slvt_run045.png
   :width: 100%
   :alt: Seven-macro derivative by threshold voltage

   ``ame_top_wide`` placement by threshold voltage, run 045

2.4 Known limits
----------------

* The record macros keep one hold cell on 118 of ``u_rec_a``'s 266 inputs
  and 100 of ``u_rec_b``'s. Their clock pins stand at the east end of the
  row, farthest from the core gate, and the trunk brings their clocks
  45 and 42 ps early at FF at the tree's stage, short of the 60 and 55 ps
  set for them.
* Side B's write data crosses ``u_rec_a`` on M6 under the M7 reservation,
  which loads M6 over that macro to 38.1% at global route with 53 full
  gcells, against 19.7% on ``ame_top``. There is no overflow and no router
  violation, but a later change that adds wires over ``u_rec_a`` has
  little room.
* The IR drop of the derivative is 1.00% against 0.65% on ``ame_top``,
  because 4.0 mW stands at each wide macro's supply pins, where the kit's
  view gives no basis for a smaller figure.
* The power gains rest on the kit's macro views, which give every size the
  same leakage and clock-pin energy. A compiled 256x256 macro would draw
  more per access than one 256x128 macro, so the macro saving is an upper
  estimate.
* The derivative has no metal-only rehearsal and no metal-only sign-off
  configuration.
* The candidate rows of run 044 were built from the working tree and from
  settings given on the command line. Each was rebuilt afterwards to the
  same final DEF, the chosen one from committed settings.
* The limits of release 1.6 stand: the plan's 3 ps rule for port registers
  (case Y3), the SRAM class's margin from the flow's own extraction, the
  macros' typical-only views, the kit's weak hold cells near critical
  paths, the largest spare distance of 14.873 um on ``ame_top``, the
  undecided equivalence proof of a metal-only change with the release
  synthesis's hints, the kit without antenna rules, mutants 25 and 95,
  and the descriptor slot clocked at idle.


3. Release 1.6
==============

3.1 What changed and why
------------------------

Release 1.6 clocks the nine SRAM macros early, so that the 50 ps of input
hold that the macros ask at every corner is met by the clock instead of by
hold cells, and keeps every limit and release bar of release 1.5 (block
specification, section 12). The RTL, the synthesized netlist (SHA-256
``4ba0df570fed``, stated in each build record), the model, the locked
testbench and limits, the outlines, macro rows, pins, power grid, M7
reservation, spare grid, revision cells, scan order, repair margins by
class and admitted hold cells are unchanged, and no register that
launches into a macro moved earlier. Both layouts change from the clock
tree onwards, so neither final DEF is run 033's (``ame_top``
``5e5059a818ff``, ``ame_top_compact`` ``780ae080ed20``); release 1.5
still builds from commit 1d00a38. The changes:

* the nine macro gates are sized to ICGx5 and take their clock from one
  trunk of their own: a tap beside the core gate, a repeater 2 um above
  the macro row, BUFx12f repeaters along the row at most 80 um apart and
  a BUFx6f drop above each channel, 12 cells in all. The gates stay
  within 10 um of their macros' clock pins, behind the core sleep gate,
  with ``scan_en`` as their test enable (run 039);
* the SRAM inputs are repaired to 20 ps of hold at the tree's stage, the
  ECO stage's 11 ps and the 9.2 ps that they lost on the new clocks, where
  release 1.5 kept 27 ps for its slow macro clocks (run 038);
* the always-on group is balanced to the core registers after the trunk,
  whose tap on the core gate's output delays the core tree by about 9 ps
  at SS, with one more buffer in its delay chain;
* ``make cell-growth`` counts a hold-repair cell on any path to a macro
  input as an SRAM input cell and gives the series count by macro;
  ``make sram-paths`` reads out the macros' clocks, bare hold and write,
  enable and read slack, and ``make tree-paths`` the port registers, port
  and ``scan_out`` paths and clock slew at the tree's stage against
  another build (run 036);
* the clock gates' simulation models cover ICGx5, and the clock nets that
  the flow adds no longer share their cells' names, which the sign-off's
  netlist reader refused.

Two other schedules were built first. Nine branches of their own, each
climbing the tree from its macro's nearest leaf, all ended at the core
gate's output and left ``ame_top`` 48 cells over its target with the
SRAM class's old margin (run 037). With the margin measured again they
met the targets (run 038), but their 2,000 um of repeated clock wire raised
the full-load standard-cell power at 889 ps from 12.109 to 12.323 mW, so
the trunk replaced them (run 039).

3.2 Recovery
------------

The figures of each layout, counted by the same scripts on release 1.5's
layouts (run 036) and on release 1.6's (run 040), under the counting rule
of the block specification, section 12.1:

=================================  ==========================  ==========================
Figure                             ``ame_top``                 ``ame_top_compact``
=================================  ==========================  ==========================
SRAM input hold cells              1,827 to 348                2,937 to 334
Target, at most                    456                         734
Series count, all macros           4,139 to 635                3,813 to 627
All hold-repair cells              4,391 to 2,330              5,407 to 2,605
Their area                         374.9 to 196.2 um2          468.8 to 216.4 um2
Their leakage (Liberty, TT)        6.17 to 3.21 uW             4.31 to 3.36 uW
Clock tree cells                   645 to 658                  689 to 702
Setup repair cells                 933 to 1,935                442 to 692
Standard cells                     49,798 to 48,058            49,957 to 47,206
Standard-cell area                 7,069.9 to 6,919.9 um2      7,104.7 to 6,858.2 um2
Standard-cell leakage (Liberty)    110.8 to 102.2 uW           81.5 to 79.3 uW
Full-load power, 889 ps            12.109 to 12.048 mW         12.206 to 12.171 mW
Full-load power, 800 ps            13.445 to 13.378 mW         -
=================================  ==========================  ==========================

Every macro's series count fell below release 1.5's, and only the four
record macros keep SRAM input cells: their macro clocks lead their launch
registers by 36 to 41 ps at FF, against 80 to 85 ps wanted, because their
clock pins lie up to 300 um of wire from the core gate. The clock tree
carries the trunk's 12 cells and one delay buffer more, and the setup
repair of ``ame_top`` carries 1,935 cells where release 1.5 had 933,
because the port registers and the registers that release 1.5's gate
wires had made late now stand nearer the register mean. Both are counted
in the standard-cell figures above.

3.3 Sign-off
------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
bf05284 with an empty build folder (run 040) gave SIGNOFF PASS for
``ame_top`` (30 checks), ``ame_top_g125`` (29) and ``ame_top_compact``
(29), and the own checks and the power check passed on both layouts.
``signoff run --release`` then passed all three on the same build at
commit 61d9bfc, which adds run 040's records, with nothing open (run 042).
The metal-only change of run 021 was rehearsed again on the new
``ame_top`` and signed off at both grades (run 041). The figures of run
040:

================================  =============  =============  =============
Figure                            ame_top,       ame_top_g125,  compact,
                                  889 ps         800 ps         889 ps
================================  =============  =============  =============
Setup slack, SS                   +120.7 ps      +31.7 ps       +33.4 ps
Hold slack, FF                    +13.7 ps       +13.7 ps       +14.0 ps
Port register skew, SS            10.4 ps        10.4 ps        18.6 ps
Static IR drop, worst rail        0.65%          0.70%          0.72%
SLVT share                        3.71%          3.71%          0.91%
Idle, of full load                3.5%           3.4%           3.2%
Partial load, of full load        19.3%          19.2%          19.8%
Idle block power (estimate)       1.579 mW       1.612 mW       1.555 mW
Sustained block power (estimate)  22.970 mW      25.386 mW      23.091 mW
================================  =============  =============  =============

The figures show the compact layout and its placement by threshold
voltage, both of run 040.

.. figure:: images/ame_top_compact_run040.png
   :width: 100%
   :alt: Compact layout after routing

   ``ame_top_compact``, routed layout of run 040

.. figure:: images/ame_top_compact_slvt_run040.png
   :width: 100%
   :alt: Compact layout by threshold voltage

   ``ame_top_compact`` placement by threshold voltage, run 040

3.4 Known limits
----------------

* The record macros keep about one hold cell on most inputs (348
  SRAM input cells on ``ame_top``, 334 on the derivative). Their
  clock pins stand at the east end of the macro row, where no node of the
  tree or the trunk comes early enough.
* The plan's rule that rejects a tree change moving a port register by
  more than 3 ps against the register mean is not met. The trunk takes
  release 1.5's long macro gate wires off an upper tree net, so the port
  registers below it came up to 25.8 ps earlier on ``ame_top`` and
  19.2 ps on the derivative, towards the mean: port register skew fell
  from 33.3 to 10.4 ps on ``ame_top``. The ``ref_valid`` paths into them
  lost 37 ps at the tree's stage, which the repairs made up.
* The SRAM class's margin of 20 ps rests on the loss measured from the
  tree's stage to the flow's own extraction on the branches of run 037,
  not on the sign-off's parasitics.
* The setup repair of ``ame_top`` doubled in cells, and the full-load
  power fell by 0.061 mW at 889 ps, a small part of the hold cells'
  share: the trunk's clock power takes most of what the hold cells saved.
* The first whole sign-off runs of release 1.6 were stopped three times:
  the scan shift lacked a model of the ICGx5 gate, the sign-off's netlist
  reader refused a net named like its cell, and the committed views were
  release 1.5's. Each fix is a commit of its own before run 040.
* The derivative has no metal-only rehearsal and no metal-only sign-off
  configuration.
* The limits of release 1.5 that this release does not touch stand: the
  macros' typical-only views, the kit's weak hold cells near critical
  paths, the largest spare distance of 14.873 um on ``ame_top``, the
  undecided equivalence proof of a metal-only change with the release
  synthesis's hints, the kit without antenna rules, mutants 25 and 95,
  and the descriptor slot clocked at idle.


4. Release 1.5
==============

4.1 What changed and why
------------------------

Release 1.5 removes hold-repair cells from both layouts at their causes and
keeps every limit and release bar of release 1.4 (block specification,
section 11). The RTL, the synthesized netlist (SHA-256 ``4ba0df570fed``,
stated in each build record), the model, the locked testbench and limits,
the outlines, macro rows, pins, power grid, M7 reservation, spare grid and
revision cells are unchanged. Both layouts change from the scan order
onwards, so ``ame_top``'s final DEF is no longer run 020's (MD5
``e2a55d4d118e``); release 1.4 still builds from commit 5d3e83d. The
changes:

* the scan chains are stitched again after the clock tree: the ``clk``
  flops are dealt to the 15 chains leaf by leaf, the leaves and the flops
  within each follow each other in order of clock arrival, latest first,
  and each chain starts and ends on the flops nearest its scan pins at the
  north edge (run 029);
* hold is repaired to a margin for each class of path, the ECO stage's
  11 ps and the 95th percentile of the loss that the first read measured:
  17 ps on register paths, 14 ps on scan links in a pass of their own,
  10 ps more on the SRAM inputs, and 13 ps on the global routes, whose
  repair is now the flow's own, with hold repaired after its setup repair
  and the scan links left to the ECO stage (run 030);
* the ECO stage takes SLVT cells with slack back to LVT before it repairs,
  and repairs design rules again after its hold repair;
* the hold repairs, and no other repair, may use the kit's hold cells:
  HB4xp67 on ``ame_top`` and HB3xp67 with HB4xp67 on the derivative
  (run 032, section 4.2);
* ``make cell-growth`` ties each stage's hold-repair cells to its log and
  gives their cause, area and leakage, with the clock tree, setup repair
  and design-rule repair beside them, and ``make hold-paths`` gives the hold
  path ends by cause, each scan link's skew and the loss per cause between
  stages (run 028).

The derivative's clock step that moves late gates and leaves up the tree
was run on ``ame_top`` at 800 ps and not adopted (run 031).

4.2 The kit's hold cells
------------------------

The flow's don't-use list keeps every weak ``*xp*`` cell out of the
repairs, and it still does for every repair but hold. HB4xp67 gives about
29 ps at FF in 0.102 um2 and leaks 0.36 nW at TT; a BUFx2 gives 12 ps in
0.073 um2 and leaks 1.34 nW. Their drive is weak: at SS an HB4xp67 takes
50 to 62 ps and an HB3xp67 38 to 49 ps into small loads. The hold repair
inserts one only where the path keeps its setup margin. On ``ame_top`` at
800 ps, with HB3xp67 admitted as well, the ECO stage's setup repair
inserted 559 cells and the SLVT share rose to 14.1%, so ``ame_top`` takes
HB4xp67 alone. The derivative at 889 ps takes both. The count target
stands with the area and leakage targets beside it. The layouts' hold
cells are 832 HB4xp67 on ``ame_top`` and 1,750 HB3xp67 with 1,512 HB4xp67 on the
derivative. At SS on the sign-off's parasitics the hold cell nearest a
critical path keeps +30.1 ps of setup at its output on ``ame_top`` at
800 ps (``hold6147``, on ``ref_filling`` to ``ref_ready``), 3 keep under
40 ps and 46 under 100 ps; on the derivative at 889 ps the nearest keeps
+41.3 ps and 19 keep under 100 ps (run 033).

4.3 Recovery
------------

The hold-repair cells of each layout, counted by the same script on
release 1.4's layouts (run 028) and on release 1.5's (run 033):

=================================  ======================  ======================
Figure                             ``ame_top``             ``ame_top_compact``
=================================  ======================  ======================
Hold-repair cells                  10,036 to 4,391         11,855 to 5,407
Target, at most                    5,018                   5,927
Area                               823.4 to 374.9 um2      1,007.1 to 468.8 um2
Target, at most                    411.7 um2               503.5 um2
Leakage (Liberty, TT)              16.69 to 6.17 uW        20.85 to 4.31 uW
Target, at most                    8.35 uW                 10.42 uW
Tree / global routes / ECO         1,806 / 1,612 / 973     3,182 / 1,743 / 482
On scan links                      4,909 to 364            5,011 to 445
Into SRAM inputs                   962 to 1,220            1,259 to 2,699
At ports                           927 to 622              1,464 to 845
Register to register               3,238 to 2,185          4,121 to 1,418
Clock tree cells                   645 to 645              689 to 689
Setup repair cells                 895 to 933              553 to 442
Design-rule repair cells           1,498 to 1,362          973 to 1,007
Standard cells                     55,478 to 49,798        56,347 to 49,957
Standard-cell area                 7,523.4 to 7,069.9 um2  7,624.5 to 7,104.7 um2
Standard-cell leakage (Liberty)    119.8 to 110.8 uW       96.1 to 81.5 uW
Full-load power, 889 ps            12.543 to 12.109 mW     12.813 to 12.206 mW
Full-load power, 800 ps            13.928 to 13.445 mW     -
=================================  ======================  ======================

Full-load power is the power check's standard-cell figure at TT. The
clock tree is unchanged, setup repair carries 38 cells more on
``ame_top`` and 111 fewer on the derivative, and design-rule repair 136
fewer and 34 more, so no delay moved into those kinds in bulk.

4.4 Sign-off
------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
a0646e6 with an empty build folder (run 033) gave SIGNOFF PASS for
``ame_top`` (30 checks), ``ame_top_g125`` (29) and ``ame_top_compact``
(29) on their first runs, and the own checks and the power check passed
on both layouts. ``signoff run --release`` then passed all three on the
same build at commit 1d00a38 with nothing open (run 035). The metal-only
change of run 021 was rehearsed again on the new ``ame_top`` and signed
off at both grades (run 034). The figures of run 033:

================================  =============  =============  =============
Figure                            ame_top,       ame_top_g125,  compact,
                                  889 ps         800 ps         889 ps
================================  =============  =============  =============
Setup slack, SS                   +119.6 ps      +30.6 ps       +31.1 ps
Hold slack, FF                    +13.8 ps       +13.8 ps       +14.0 ps
Port register skew, SS            33.3 ps        33.3 ps        22.5 ps
Static IR drop, worst rail        0.65%          0.71%          0.89%
SLVT share                        4.51%          4.51%          1.10%
Idle, of full load                3.5%           3.4%           3.2%
Partial load, of full load        18.7%          18.6%          19.3%
Idle block power (estimate)       1.585 mW       1.617 mW       1.554 mW
Sustained block power (estimate)  23.031 mW      25.453 mW      23.125 mW
================================  =============  =============  =============

The figures show the compact layout and its placement by threshold
voltage, both of run 033.

.. figure:: images/ame_top_compact_run033.png
   :width: 100%
   :alt: Compact layout after routing

   ``ame_top_compact``, routed layout of run 033

.. figure:: images/ame_top_compact_slvt_run033.png
   :width: 100%
   :alt: Compact layout by threshold voltage

   ``ame_top_compact`` placement by threshold voltage, run 033

4.5 Known limits
----------------

* The hold cells into SRAM inputs rose from 962 to 1,220 on ``ame_top``
  and from 1,259 to 2,699 on the derivative (112.3 to 248.8 um2), against
  the plan's rule that they do not grow. The kit's hold cells serve one
  input each, where release 1.4's BUFx4 chains stood ahead of the split of
  the record macros' shared write data and served both macros of a pair.
  Repairing the SRAM inputs with buffers alone raised every figure (run
  032).
* The target was met in the third attempt. The first two attempts (scan
  order, margins by class) left 6,186 and 5,672 cells on ``ame_top``; the
  third admitted the kit's hold cells, which the plan allows with the
  statement in section 4.2.
* Hold at FF on ``ame_top`` fell from +15.5 to +13.8 ps; its worst ends
  are scan links at their own margin. The ``scan_out`` paths at 800 ps
  read +25.9 to +28.3 ps on the project's timing read-out, about 3 ps less
  than in release 1.4, and at least +30.6 ps in the sign-off.
* The ECO stage of ``ame_top`` still adds 973 hold cells: 502 on register
  paths, 191 at ports, 80 into SRAM inputs and 200 on scan links, 179 of
  those on links between two leaves and 21 behind a scan input port.
* The derivative has no metal-only rehearsal and no metal-only sign-off
  configuration.
* The limits of release 1.4 that this release does not touch stand: the
  macros' typical-only views, the largest spare distance of 14.873 um on
  ``ame_top``, the undecided equivalence proof of a metal-only change with
  the release synthesis's hints, the kit without antenna rules, mutants 25
  and 95, and the descriptor slot clocked at idle.

5. Release 1.4
==============

5.1 What changed and why
------------------------

Release 1.4 adds the compact derivative ``ame_top_compact``, a second
layout of the one synthesized netlist on the smallest 1.6:1 outline that
holds the macro row as designed: 220.482 x 137.700 um, 30,360 um2, 14.9%
below ``ame_top`` (block specification, section 10). The encoder carries
eight instances, so the whitespace of the specification's outline is paid
eight times. The layout of release 1.3 and both its grades are unchanged,
and a clean build of ``ame_top`` gives run 020's final DEF. The changes:

* the flow builds the layout named by ``LAYOUT``, each from its own
  settings (``flow/config.mk``, ``flow/config_compact.mk``) into its own
  build folder, and synthesis runs once, at ame_top's settings, for both;
* the outline, utilization target, placement density and spare cluster
  count come from the layout's settings, and the floorplan and spare
  checks read them there; each layout fails the other's figures
  (``make check-other-settings``);
* the compact layout runs at 889 ps with release 1.3's margins, and after
  the clock tree it moves register gates and leaf buffers whose registers
  come more than 20 ps late up the tree (run 024);
* the compact layout's views carry the cell name ``ame_top_compact``; the
  renamed netlists are proved equal to the final netlist, and the renamed
  GDS is compared shape for shape with the routed layout's;
* ``make signoff`` builds both layouts and runs the three sign-off
  configurations, the own checks of each layout and the power check of
  each configuration, and CI places the compact layout and runs its early
  sign-off;
* ``make cell-growth`` counts the cells that a layout added to the
  synthesized netlist, by kind and by stage, and
  ``scripts/band_figures.py`` reads the band, channel and M6 figures that
  compare the two layouts (run 023).

5.2 Closure of the compact layout
---------------------------------

The first layout (run 023) had no global-route overflow, its band took 50%
of its area in cells at global route (``ame_top``: 38%), and M6 over the
macros carried fewer wires than on ``ame_top``. Its whole sign-off failed
on port register skew: 62.5 ps against 44 ps, 62 port registers in the
channels clocked 60 to 80 ps after the band's registers. Moving the late
register gates up the tree left 10 ungated port registers over (80.7 ps),
and moving the late leaf buffers too took the skew to 22.1 ps (run 024).
The same step cut the hold buffers from 13,075 to 11,855, of which the ECO
stage added none. The compact layout still carries about 1,800 more hold
buffers than ``ame_top``, and they do not crowd its band.

The figures show the compact layout, its placement by threshold voltage
and its spare clusters, all of run 024, whose layout run 026 rebuilt.

.. figure:: images/ame_top_compact_run024.png
   :width: 100%
   :alt: Compact layout after routing

   ``ame_top_compact``, routed layout of run 024

.. figure:: images/ame_top_compact_slvt_run024.png
   :width: 100%
   :alt: Compact layout by threshold voltage

   ``ame_top_compact`` placement by threshold voltage, run 024

.. figure:: images/ame_top_compact_spares.png
   :width: 100%
   :alt: Spare clusters of the compact layout

   ``ame_top_compact`` spare clusters and revision cells, run 024

The congestion map of its first global route is
``doc/images/ame_top_compact_congestion.png`` (run 023).

5.3 Sign-off
------------

A clean checkout of commit 92705b2, with an empty build folder, built both
layouts by ``make signoff SIGNOFF_ARGS=--record`` (run 026). Synthesis gave
release 1.3's netlist, both layouts took it, and ame_top's final DEF was
run 020's (``e2a55d4d118e``). The configurations of ame_top ended::

    SIGNOFF PASS ame_top: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ame_top_g125: 29 passed; not applicable: frozen, antenna, levels, faults, record

The compact configuration failed its rebuilt check, because commit 0bbb797
had left the Liberty and SDC views of run 023's layout in ``views/``. After
commit b2b1152 committed the views that the build wrote, with no input of
the build changed, the compact configuration ran whole again on the same
build::

    SIGNOFF PASS ame_top_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks passed on both layouts, the power check in each
configuration, and ``make check-other-settings`` saw each layout fail the
other's outline, utilization and cluster count. Release 1.4 is the design
at commit 5d3e83d, which holds the record of run 026. On the build of run
026, ``signoff run --release`` passed each configuration with nothing open
(run 027), ame_top's two at commit e06ad8c and the compact one at 5d3e83d;
the commits between change the compact layout's committed views and the
record alone, which ame_top's configurations do not read. The commits after
5d3e83d change documents, pictures and run records only.

The table sets the compact layout's targets at 889 ps against run 026; the
figures of ame_top at both grades equal release 1.3's (section 6.2), and
the block figures are estimates.

=============================================  ==========  ===============
Target                                         Limit       Run 026
=============================================  ==========  ===============
Setup slack, SS                                +20 ps      +34.1 ps
Hold slack, FF                                 +10 ps      +10.5 ps
Shift setup slack, SS                          0           +328 ps
Port register skew, SS                         44 ps       22.1 ps
Die area                                       30,500 um2  30,360 um2
Static IR drop, worst rail                     2%          0.85%
Idle standard-cell power, of full load         5%          3.19%
Idle block power, macros included              3.0 mW      1.568 mW
Sustained block power, macros included         32.7 mW     23.733 mW
Partial-load standard-cell power, of full      50%         18.93%
load
Flops behind clock gates                       90%         98.58%
SLVT share of cells                            28%         0.90%
Largest distance from a site to a spare        15 um       14.791 um
cluster centre
Cycles a 32x32 bi CU                           4,626       4,586
Cells in the final netlist                     100,000     56,347
=============================================  ==========  ===============

5.4 Known limits
----------------

* Hold at FF on the compact layout meets the +10 ps target by 0.5 ps,
  with release 1.3's margins. The worst endpoint captures in the
  bi-prediction history rows, whose clock still comes 47 ps after the
  interpolator's.
* The compact layout carries 11,855 hold buffers against 10,036 on
  ``ame_top``, from a wider spread of clock arrivals between the channels
  and the band.
* The step that moves late gates and leaves up the tree runs on the
  compact layout only. It is a candidate for a later revision of
  ``ame_top``, whose layout release 1.4 keeps unchanged.
* No metal-only change was rehearsed on the compact layout. The stage takes
  the layout's settings, but neither its sign-off configuration nor a
  rehearsal exists for the compact layout.
* The sign-off's rtl check rests 341 to 352 of 21,335 compare points on
  random cycles in each configuration (run 026).
* The spare check is seen failing on the other layout's cluster count on
  the routed layouts alone (``make check-other-settings``), not in its own
  tests.

6. Release 1.3
==============

6.1 What changed and why
------------------------

Release 1.2 closed the mission's 889 ps at SS with +47.8 ps of setup slack,
so the block is offered in a faster grade. Release 1.3 is one netlist, one
layout and one set of views, built and closed against 800 ps and signed off
as ``ame_top`` at 889 ps and as ``ame_top_g125`` at 800 ps (block
specification, section 9). The outline, pins, macro places, floorplan,
power grid, M7 reservation, spare clusters and revision cells are those of
release 1.2. The port budgets stay in absolute picoseconds, so the block's
own share of the descriptor, fill and result paths shrinks at 800 ps to
450, 400 and 355 ps. At 4,586 cycles a 32x32 bi CU, one instance gives
279 Mpixel/s at 1.25 GHz against the 249 Mpixel/s of 8K60. The changes:

* the constraints read the core period from ``CLK_PERIOD_PS``; each grade
  has its locked limits, its own SDC views and its own design description,
  whose period sets the testbench, the power workload and the IR analysis
  of that grade;
* the update's dividers take non-restoring steps, since the restoring step
  was the worst path family at the first placement at 800 ps (43
  endpoints, -46.4 ps) and a register inside that loop would change the
  quotient (runs 018 and 019); function, quotient, step count and cycle
  count are unchanged;
* the port buffers go back to LVT after the clock tree, and the ECO stage
  takes every other SLVT cell back to LVT on the routed wires wherever the
  worst path through it keeps 30 ps, with its setup margin at 28 ps; the
  SLVT share fell from 7.72% to 3.92%;
* the global route counts M6 in full, since no cell has a pin on it; with
  a fifth kept back, one gcell edge was one track over (run 019,
  section 3);
* a metal-only change has a sign-off configuration per grade, and the
  stage's M7 obstruction, supply shape and antenna comparisons are seen to
  fail on a bad input;
* the sleep and wake testbench takes its locked results at least 10,000
  cycles apart at any period, and offers the first descriptor after
  power-on in the cycle after ``rst_n`` rises (run 020).

The figure shows the placement of run 020 by threshold voltage, with the
SLVT cells that remain after the recovery.

.. figure:: images/ame_top_slvt_run020.png
   :width: 100%
   :alt: Placement by threshold voltage

   ``ame_top`` placement by threshold voltage, run 020

6.2 Sign-off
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
passed its 10 steps in 8.0 minutes. The commits from 9835589 to df1e44a
change documents and run records only, and the later ones belong to
release 1.4. The table sets the release's targets against run 020 at each
grade; the block figures are estimates.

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

6.3 Contents and views
----------------------

The release holds the items of release 1.2 (section 7.3) with the grade's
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

The repository of release 1.3 holds the folders listed below.

================  ==========================================================
Folder            Content
================  ==========================================================
``doc/``          block specification, interface specification, integration
                  notes, design review, release notes, spare cluster list
``rtl/``          SystemVerilog of ``ame_top``, one module per file;
                  ``rtl/models/`` holds simulation models of the macros, the
                  clock gate and the tie cells
``model/``        bit-exact Python reference model and vector generator
``tb/``           self-checking top-level testbench, and ``tb/pending``, the
                  list of open items
``tests/``        project tests; ``tests/sleep/`` holds the sleep and wake
                  testbench, ``tests/cases/`` the generated vectors and
                  hand-written inputs
``constraints/``  SDC by mode (``func``, ``shift``), with the grade's core
                  period from ``ame_top_period.sdc``
``flow/``         floorplan, pins, macro placement, M7 reservation, power
                  grid, spare clusters, clock tree, ECO stage, metal-only
                  change stage and stage settings; ``flow/views/`` holds the
                  view writers
``scripts/``      own checks (floorplan and M7 reservation, spare clusters
                  and revision cells, SLVT share, clock gating, scan, power,
                  views), the timing and SRAM clock read-outs and the
                  pictures
``signoff/``      sign-off configurations of both grades and of the
                  rehearsed metal-only change at each grade, the shared
                  block and change parts, and the locked limits
``runs/``         run table and records
``views/``        committed hand-off views of the routed block (LEF, Liberty
                  at SS and FF, SDC by mode and grade); ``views/power/``
                  holds the three power reports of each grade
``eco/``          metal-only changes, each with its RTL, specification,
                  model and testbench patches and its change list
``tools/``        everything that names the tools: make include, synthesis
                  script, tool notes
================  ==========================================================

6.4 Checks that ran
-------------------

The sign-off command ran every check of section 7.3 on the release 1.3
layout at each grade, the planted faults in the 889 ps configuration. The
project's own checks ran on the same layout: the floorplan and M7
reservation, the placed core and macro gates, the spare clusters and
revision pairs, the shift through all 16 scan chains, the SLVT share, the
gating plan, the proof of the placed netlist against the RTL, the
four-state reset simulation on the RTL and on the final netlist, the power
check at each grade's period and the view checks. The 30 checks of the
889 ps grade in run 020 include the lock, the rebuilt views, the outline
goal and the four planted faults. The block is flat, so no timing across a
hierarchy applies.

The metal-only change path was rehearsed on a copy at both grades (run 021)
and is not part of the release's function. The revision byte moves to 0x02,
and a late fix sets bit 126 of the result word when a CU ran three
iterations and found the third best. The fix takes a spare flop and five
spare gates of cluster ``spare_09_0``, 10.5 to 13.6 um from the registers
they join, and the flop is stitched into scan chain 6. The stage kept every
cell in its place, the fill cells, the M7 obstructions and the supply
shapes, and rerouted 19 nets, one of them a ``pclk`` leaf that the change
list does not name. The project's routed checks passed on the changed
database. A change counts only when its configurations at both grades
pass, and both ended SIGNOFF PASS with 29 checks, their slack within
0.01 ps of the release's. The stage refused each of five bad change lists: a moved cell, a net with
two drivers, an opened reserved M7 track, a removed VDD shape and planted
antenna rules.

6.5 Known limits
----------------

* The limits of release 1.2 (section 7.5) hold, except that the metal-only
  stage's comparisons are now seen to fail, the SLVT share is 3.92% and
  hold at FF is +15.5 ps.
* The spare grid was derived for 14.7 um, and the largest distance from a
  site to a spare cluster stays 14.873 um against 15 um.
* The port register skew is 34.0 ps against the 40 ps of the faster grade,
  at a fill write register in a channel. No register takes useful skew.
* The ECO stage's hold repair adds about 1,400 hold buffers at 800 ps,
  because the repair after global routing ends on a setup pass that takes
  hold buffers out (run 019). The stage's own extraction reads the worst
  port path at 800 ps 4.6 to 6.8 ps better than the sign-off's.
* The global route counts M6 in full while the placement's estimate keeps
  a fifth of it back.
* The project's ``make equiv`` on a changed block ends undecided with the
  release synthesis's hints and passes only without them (run 016). The
  sign-off's own equivalence checks judge the changed block.
* The kit has no antenna rules, so the metal-only stage counts no antenna
  violation on any database, and its comparison is seen to fail only on
  planted rules.
* The rtl check rests about 107 of 21,311 compare points on random cycles.
* The Liberty setup tables are about 2 ps optimistic at 40 ps of input
  slew (section 7.4).
* The sign-off's ``sdc`` fault takes about 16 minutes of each whole run of
  the 889 ps grade, and the planted faults run in that configuration only.

7. Release 1.2
==============

7.1 What changed and why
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

7.2 Sign-off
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

7.3 Contents and views
----------------------

The release holds the items of release 1.0 (section 9.2), with the sleep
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

7.4 Checks that ran
-------------------

The sign-off command ran every check of section 7.3 on the release 1.2
layout. The project's own checks ran on the same layout: the floorplan and
M7 reservation, the placed core and macro gates, the spare clusters and
revision pairs, the shift through all 16 scan chains, the SLVT share, the
gating plan, the proof of the placed netlist against the RTL, the
four-state reset simulation on the RTL and on the final netlist, the power
check and the view checks. The metal-only change path was rehearsed on a
copy (run 016) and is not part of the release's function.

7.5 Known limits
----------------

* The limits of release 1.1 (section 8.5) hold, except that setup at SS is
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

8. Release 1.1
==============

8.1 What changed and why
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

8.2 Sign-off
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


8.3 Contents and views
----------------------

The release holds the items of release 1.0 (section 9.2), with the sleep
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

8.4 Checks that ran
-------------------

The sign-off command ran every check of section 7.3 on the release 1.1
layout, with the sleep and wake testbench counted for coverage and mutants
in the recorded run. The project's own checks ran on the same layout: the
floorplan and M7 reservation, the placed core and macro gates, the shift
through all 16 scan chains, the SLVT share, the gating plan with the core
gate, the always-on group and the macro gates, the proof of the placed
netlist against the RTL, the four-state reset simulation from all-X with
both resets and with each reset alone, on the RTL and on the final netlist,
the power check against the release's targets, and the view checks.

8.5 Known limits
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

9. Release 1.0
==============

9.1 Release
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

9.2 Contents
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

9.3 Checks that ran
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

9.4 Known limits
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
