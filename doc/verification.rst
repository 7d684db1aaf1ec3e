.. ===========================================================================
.. verification.rst : how ame_top is verified
.. ===========================================================================

################################
Meaford-AME verification
################################

1. Reference model
==================

``model/ame_model.py`` computes every result bit from the descriptor, the two
windows, the original and the configuration, by the rules of the block
specification, section 3. ``model/gen_cases.py`` draws the bench's vectors
with fixed seeds and writes them, with the model's expected results, into
``tests/cases/``. The model's own tests (``tests/test_model.py``) check
properties that do not restate its code: filter rows that sum to 64, the
integer-position identity, recovery of a known translation and rotation,
gradient saturation, accumulator bounds, the flat-CU rule and the window
origin of each size.

2. Testbench
============

The testbench (``tb/ame_tb.sv``) was written from the interface and block
specifications, apart from the RTL. It drives the four streams, the APB and
both resets, compares every result bit with the model's, and checks the
valid/ready rules, the register map, the readies in reset, and an access in
the first cycle after each reset. The sign-off command allows twelve runs,
so later cases extend an existing run. The table lists the runs.

=============  ===============================================================
Run            Content
=============  ===============================================================
workload       ten back-to-back 32x32 bi CUs, three iterations; prints
               ``FIGURE cu_cycles`` and the full-load power window
idle           one CU, then 6,000 idle cycles; prints the idle window
partial        uni 16x16 CUs at half the descriptor rate; prints its window
sizes          every size, uni and bi, in position-coded windows
edges          clamps at all four window edges, components at 2047 and -2048
backpressure   long and random stalls of ``res_ready``
core_reset     ``rst_n`` alone in mid-fill and mid-iteration; one-cycle
               pulses at each cycle across a CU's last subblock, each
               followed at once by two CUs; ``pclk`` stopped in the APB reset
               across a core reset
apb_reset      ``presetn`` alone while a CU iterates, APB traffic during CUs
fill_errors    short and long streams of both fills, then good CUs
content        worst-case gradients, flat, striped and tiny-energy CUs
config         one, two and three iterations, thresholds, SATD ties
random         random sizes, modes, configurations and content
=============  ===============================================================

2.1 Sleep and wake testbench
----------------------------

The sleep and wake testbench (``tests/sleep/ame_sleep_tb.sv``, top
``ame_sleep_tb``) was written from the interface specification, sections
3.3 to 3.5, and the block specification, sections 5 and 6, apart from the
RTL. Its vectors (``tests/cases/sleep_wake``) are written with the model's
results by ``model/gen_sleep_cases.py``. They hold six 16x16 CUs and a probe
CU, whose one-word streams end it at once in error. The same script writes
``tests/cases/refine_rules`` for the two runs that check the update step and
the subblock vectors. It holds a 32x32 bi CU and a 16x16 uni CU, and
``first.hex`` gives the result of each CU's first iteration alone. The bench
reads it by default for those two runs.

Sleep does not show in the ready levels, because ``desc_ready`` stays high
while the slot is empty and the fill readies are low while no CU is held.
It shows in the time that a CU takes. The bench drives the inputs on the
falling edge of ``clk``, samples the outputs a quarter period later and
records the cycle of every transfer and the level of every ready. A CU is
then compared with an instance of the same CU taken by an awake block.
Every word, the result and every ready level must come the same number of
cycles later, counted from the descriptor. The delay is 0 when the core was
awake, 1 when the descriptor was taken in the last awake cycle or one cycle
after a fill word woke the block, and 2 when it was taken during sleep.
Until the core accepts the descriptor both fill readies must be low, and
``desc_ready`` must be low while a descriptor taken during sleep is held.

The table lists the runs.

================  ===============================================================
Run               Content
================  ===============================================================
idle_count        probes taken in cycles 1, 16 and 17 after a result run on time,
                  since the result's count still crosses in cycle 17, and a
                  probe in cycle 130 runs two cycles late, as does a CU after it
wake_ports        a CU from sleep with its descriptor first (2 cycles late), and
                  with a reference word or an original word first and the
                  descriptor a cycle later (1 cycle late)
wake_edge         the last awake cycle after a result, found by probes: a probe
                  or CU taken in it is 1 cycle late, before it on time and after
                  it 2 cycles late
backpressure      a result held for 1,500 cycles and a CU taken and filled on
                  time behind it, then a probe 2 cycles late
core_reset        a descriptor offered in the first cycle after a core reset
                  during sleep, taken after the same delay as at power-on and
                  run with the configuration written before the reset; a CU 12
                  cycles after a bare core reset on time and one 400 cycles after
                  it 2 cycles late; the counts 0 after the reset
apb_reset         six APB resets during sleep, each with an access in the first
                  ``pclk`` cycle after it and a probe 12 to 72 cycles after it,
                  of which at least one runs on time; the counts refilled during
                  sleep; a CU with the register defaults
apb_sleep         reads of ``CU_COUNT`` and ``ERROR_COUNT`` during sleep return
                  the counts sent before it, without a wait state, and a probe
                  12 to 72 cycles after each is 2 cycles late; after one of six
                  writes a probe runs on time; a CU with the written
                  configuration
short_core_reset  core resets of 2 to 8 rising ``clk`` edges, each length at
                  eight phases of ``pclk``, every one after two results with a
                  count transfer each; both counts read 0 from 100 ns after the
                  reset ends until the next result
bi_refine         a 32x32 bi CU with the register defaults, whose SATD must be
                  below that of its own control points, and whose result must be
                  the model's
half_way_vectors  a 16x16 uni CU at control points (0, 0, 4, 0), with every
                  subblock vector half-way in both components; the result must
                  be the model's
================  ===============================================================

Every sleep follows a crossing transfer, the count of the last result or
the configuration after a write or a reset, and the end of that transfer
is not seen at the ports. The last awake cycle after a result therefore
depends on the ``pclk`` phase at which the result was taken. The two clocks
line up again every 10,000 cycles of 889 ps and every 25 cycles of 800 ps,
so wake_edge takes its results a whole number of those periods apart, and
at least 10,000 cycles, and finds the last awake cycle by bisection between
cycles 16 and 130. At 800 ps the testbench first took the 25 cycles alone
as the distance between two takes and failed with no result held for the
take (run 020). It also offered the first descriptor after power-on only
once both resets had been released, which at 800 ps is five cycles after
``rst_n``; the offer is now made in the cycle after ``rst_n`` rises at both
grades. On the RTL with core sleep it is cycle 46. The 16 idle
cycles themselves are not checked exactly, and an idle count of 15 or 17
would move that cycle and pass. The wake after a write or an APB reset is
checked only in that a probe in the window finds the core awake.

A core reset ends on the second rising edge of ``clk`` after ``rst_n``
rises. short_core_reset places that end in each of eight slots of 1.25 ns of
the ``pclk`` period, because whether the count transfer after a reset is lost
depends on the phase. Before each reset the counts read 2. Reads may return
2 or 0 up to 100 ns after the end, judged at the edge that ends their setup
phase, and must return 0 from then on, which is checked for 300 ns and again
300 cycles later. On the release 1.7 RTL the counts stay at 2 after resets
of 2 to 7 edges at 889 ps and of 2 to 8 edges at 800 ps, each length at two
to six of the eight phases. A sweep of ten phases and of lengths up to 16
edges found one more failing length at each period, 8 edges at 889 ps and 9
edges at 800 ps, each at one phase, and no failure at longer resets. Where
the counts were cleared, the first read of 0 came at most 41 ns after the
end.

bi_refine and half_way_vectors compare the whole result with the model's.
The generator checks that the bi CU's SATD (1,769 after three iterations) is
below that of its own control points (9,526), that the earlier factor 2 on
the bi-mode step changes its result, and that half-way vectors rounded up
change the uni CU's result. The uni CU's original is the model's own
prediction at its control points, so its result has SATD 0. On the release
1.7 RTL bi_refine returns iteration 0 with SATD 9,526, and half_way_vectors
returns SATD 376. On the release 1.8 RTL all three pass at 889 and 800 ps,
also on the seven-macro RTL, and over the 56 resets of short_core_reset the
last acknowledge of the status crossing came at most 86.8 ns (889 ps) and
80.8 ns (800 ps) after the reset's end.

The sign-off configuration lists the testbench as an extra bench. The
coverage and mutant checks run its ten runs beside the release
testbench's twelve, and the bench check and a release run do not. For a run
of its own, the simulator builds it with the design's files, the models of
``rtl/models`` and the bench, and runs it from the project's root with
``+test=NAME`` (``+verbose`` prints every transfer). On the RTL with core
sleep all seven runs pass in 1.6 s together. wake_edge simulates 94,000
cycles in 1.0 s, and the others 3,500 to 11,000 cycles each. On the release
1.0 RTL, which never sleeps, every run fails at the first CU that must run
two cycles late. With these runs the mutant check caught 29 of 30 mutants,
one more than the release testbench alone (``u_wake.org_seen`` stuck at 1),
and line and branch coverage stayed at 99.7% and 99.5%.

3. Coverage and mutants
=======================

The sign-off command measures line and branch coverage and runs its draw of
mutants on every landing. The whole sign-off run 004 reached 99.7% of lines
and 99.5% of branches, and caught 96.7% of the mutants over all modules and
85% of those in control logic. Four mutants survived it (24, 95, 99 and 104),
and a fifth (105) survived an earlier run of the same draw. A run of the
design, bench and mutant checks on the frozen RTL before the cases below gave
the same four survivors and replaced 105, which the sign-off command's own
proof found equivalent in that run.

Each of the five mutations is kept as a patch in ``tests/mutants``. Applied
to a copy of the RTL, each was simulated with every run of the bench, with
the RTL's assertions off as in the sign-off command's mutant runs. The table
gives the answer to each and its result.

=========  ============================  ===================================
Mutant     Mutation                      Answer and result
=========  ============================  ===================================
99         the core's configuration      core_reset, stopped ``pclk``: CU 8
           marked valid in reset         returns its result while ``pclk``
                                         is stopped, and the run fails
104        one aligned row marked valid  core_reset, reset sweep: the pulse
           in reset                      at cycle 146 ends the first CU in
                                         error, and the run fails
105        the accumulate-done pulse     no run fails; not proved, see
           without its reset             below
24         the idle isolation value of   no run fails; not proved, see
           a list-0 gradient operand     below
           0x200 instead of 0
95         original words past the       no run fails; not proved, see
           expected count written        below
=========  ============================  ===================================

On the unmodified RTL every run passes, also from three random starts of
the simulator's variables. The core_reset run grew from 9 to 32 us of
simulated time, and the sign-off command timed the twelve runs at 4.4 s.

The stopped-clock case holds ``presetn`` asserted while ``pclk`` is stopped,
which keeps the APB side's transfer request at 0, and then applies a core
reset. By the interface specification (section 3.3) no iteration may start
until a configuration has crossed. A stopped clock without the APB reset
leaves the request in either state, and a pending request lets the core take
the holding register at once, just as the mutant starts at once.

The reset sweep drives a one-cycle ``rst_n`` pulse at each cycle from 141 to
156 after CU 7's last fill word. By the throughput budget of the block
specification (section 2) this covers the reads and the interpolation of its
last subblock. Under mutant 104 the pulse at cycle 146 leaves a stale row
valid after the reset. The row carries the tag of the final iteration's last
subblock and marks the CU's last original read, so the next CU's original
fill starts while the first CU's is still running, and the first CU ends in
error. A pulse of 20 cycles, as in the run's earlier phases, flushes the
fetch pipeline and hides the mutant.

No bench assertion was added for 24 and 95. The sign-off command's design
check fails a bench that reaches inside the design, and its mutant runs
simulate a flattened netlist, in which the bench's hierarchical names do not
exist.

Mutant 105 can raise the pulse only in a cycle in which the core reset is
asserted, and the update unit, its one reader, is then still in reset in the
next cycle, because the reset synchronizer holds the reset for at least two
edges. Mutant 24 changes only the product and accumulator registers that load
while the core is in reset, and the first accumulate after a reset starts
from the accumulator's start value. The block specification's power section
now states the idle operand value of 0 that the mutant breaks. Both mutants
are therefore believed equivalent, but neither is proved. The equivalence
checker (``make mutant-proof``), run on the synthesized mutant against the
frozen RTL from both resets, found no relation between the registers and
ended without an answer after about 19 minutes for each, and a first run of
each from power-up ended the same way after 14 minutes. The tool notes in
``tools/`` hold the log lines. A miter of the two RTL versions in open tools,
with the clocks as inputs, was tried as well, on the whole design for 24 and
on a cut of the reset synchronizer, correlation and update units for 105. Its
k-induction and property-directed reachability ended undecided after 20 to
35 minutes, and its scripts were not kept. The sign-off command's own proof
replaces 105 in its present draw, but it leaves 24 undecided.

Mutant 95 writes the original macro past the expected count, so it changes
the macro's pins, where the equivalence checker compares the two designs, and
it cannot be proved equivalent in that form. No proof that models the
macro's contents was tried. At the ports it is unseen: such a stream is always
in error, the CU in error is not iterated, and every later CU writes each
original address that it reads before reading it.

After these changes the lock, design, bench, coverage and mutant checks all
passed. The benches reached 99.7% of lines and 99.5% of branches, and caught
96.7% of the mutants over all modules (29 of 30) and 95% of those in control
logic (19 of 20). Mutants 99 and 104 now fail the core_reset run, 105 was
replaced as proved equivalent, and 24 and 95 are the two survivors. The
mutant check passes, and a pending row under which nothing fails must be
removed, so the list of open items holds no row for them. The sign-off
command accepts only one such list; it was ``signoff/pending`` in release
1.0 and is ``tb/pending`` from release 1.1 on.

3.1 Release 1.1
---------------

The sign-off's draw on the release 1.1 RTL (core sleep gate, macro gates,
on-demand crossings) was run with the design, bench, coverage and mutant
checks (``signoff run --only lock,design,bench,coverage,mutants`` on commit
d6997a4). Coverage stayed at 99.7% of lines and 99.5% of branches, and the
release 1.0 bench alone caught 28 of 30 mutants (93.3%) and 19 of 20 in
control logic (95%), which is what binds at a release. The table lists the
mutants that the release 1.0 bench does not catch. Each is kept as a patch
in ``tests/mutants``.

=========  ================================  ===================================
Mutant     Mutation                          Answer and result
=========  ================================  ===================================
15         ``u_wake.org_seen`` stuck at 1,   caught by the sleep and wake bench,
           so the core never sleeps          run idle_count; no release 1.0 run
                                             sees it, and an extra bench does
                                             not count at a release
25         the idle isolation value of a     not caught; the same mutation as
           list-0 gradient operand 0x200     24 of release 1.0 (see above)
           instead of 0
95         original words past the           not caught; as in release 1.0
           expected count written
=========  ================================  ===================================

The exact idle count of 16 is not pinned by any bench. Every sleep follows
a crossing transfer whose end is not seen at the ports, and the sleep and
wake bench finds the last awake cycle by probing, so a count of 15 or 17
would pass it. Only the power reports and the description of section 3.5
of the interface specification bind the count.

3.2 Release 1.3
---------------

Release 1.3 changes the RTL in one place: the update's dividers take
non-restoring steps (block specification, section 9.4). The coverage and
mutant checks ran again on the changed RTL (``signoff run --only
coverage,mutants``). Coverage stayed at 99.7% of lines and 99.5% of
branches by the design's own bench, and the draw left the survivors 25 and
95 of release 1.2, with 15 caught by the sleep and wake bench alone. No
survivor lies in the dividers. The locked testbench's twelve runs pass
unchanged at both grades' periods, with ``cu_cycles`` 4,586.

3.3 Seven-macro derivative
--------------------------

The RTL of ``ame_top_wide`` is the RTL of ``ame_top`` with the define
``AME_WIDE_RECORD`` set, which puts one 256x256 macro on each record side
(block specification, section 13.1). Its design description
(``design_wide.json``) sets the define and adds the wrapper
``ame_sram_256x256``. The lock, design, bench, coverage and mutant checks
ran on that RTL from the derivative's own sign-off configuration
(``signoff run signoff/ame_top_wide.toml --only
lock,design,bench,coverage,mutants``), with the results in the table.

========  ============  =============================================
Check     Items passed  Remark
========  ============  =============================================
bench     16 of 16      all twelve runs of the locked testbench pass
coverage  3 of 3
mutants   2 of 2        survivors 26 and 95 of the derivative's draw
========  ============  =============================================

The survivors 26 and 95 are the survivors 25 and 95 of ``ame_top``
(section 3.1), the same mutations of the same expressions in
``rtl/ame_corr.sv`` and ``rtl/ame_fetch.sv``. The draw numbers the
derivative's mutants afresh.

Every reader of the RTL takes its files and defines from the layout's
design description. These are synthesis, the equivalence of the placed
netlist and of the views, the four-state reset simulation on the RTL and
on the netlist, the scan shift check, the mutant proofs and the power runs.
A reader left on the pair store could still pass, as the four-state reset
check would without elaborating the wide wrapper, so each run names the
macro cell of every macro instance in its log. ``scripts/macro_cells.py``
then compares the cells found with the macros of the design description,
and its tests fail on a netlist or a log of the pair store.

3.4 Release 1.8
---------------

Release 1.8 changes the RTL in three places: the status crossing after a
core reset, the update step in bi mode and the rounding of subblock vectors
(block specification, sections 5, 3.7 and 3.2). The locked testbench's
twelve runs pass with the recomputed cases and ``cu_cycles`` at 4,586, and
the sleep and wake testbench's three new runs pass. In the whole sign-off
(run 048) coverage, mutants, the netlist simulations and equivalence passed
in every configuration. The mutant draw of the repaired RTL numbers its
mutants afresh, and its survivors 25 and 94 are the survivors 25 and 95 of
release 1.7, the same mutations in ``rtl/ame_corr.sv`` and
``rtl/ame_fetch.sv`` (26 and 94 on the derivative).

4. Own checks
=============

The specification's targets that the sign-off command does not measure are
held by the project's own scripts. Each has a test that shows it failing on a
bad input.

==========================================  ============================================
Check                                       Script and test
==========================================  ============================================
Floorplan, pins, macros, layers, M7         ``scripts/check_floorplan.py``,
obstructions                                ``tests/test_check_floorplan.py``
M7 reservation, every routed M7 wire, via   ``scripts/check_floorplan.py``,
and cut                                     ``tests/test_check_floorplan.py``
SLVT share of cells                         ``scripts/check_vt_mix.py``,
                                            ``tests/test_own_checks.py``
Flops behind clock gates                    ``scripts/check_clock_gating.py``,
                                            ``tests/test_own_checks.py``
A clock gate per pipeline stage, list and   ``scripts/check_clock_gating.py --plan``,
interpolator column                         ``tests/test_own_checks.py``
Core sleep gate, always-on group and a      ``scripts/check_clock_gating.py --plan``,
gate for each macro                         ``tests/test_own_checks.py``
Placed macros and supplies                  ``flow/check_place.tcl``,
                                            ``tests/flow/test_place_check.py``
Shift through every scan chain              ``scripts/scan_check.py``,
                                            ``tests/test_scan_check.py``
Power against the specification's and       ``scripts/power_check.py``,
the release 1.1 targets                     ``tests/test_power_check.py``
No control output unknown after both        ``tests/reset/ame_reset_x_tb.sv``,
resets and after each alone, RTL            ``tests/reset/test_reset_check.py``
No control output unknown after both        ``tests/reset/ame_reset_x_tb.sv``,
resets and after each alone, netlist        ``tests/reset/test_reset_check_netlist.py``
Spare clusters: count, kinds, largest       ``scripts/check_spares.py``,
distance to a site, ties, open outputs,     ``tests/test_check_spares.py``
no spare on a chain
Revision pairs and the revision byte        ``scripts/check_spares.py``,
                                            ``tests/test_check_spares.py``
Unused spare flops out of the gating        ``scripts/check_clock_gating.py``,
share, used ones counted                    ``tests/test_own_checks.py``
Hand-off views against the routed block     ``scripts/check_views.py``,
                                            ``tests/test_check_views.py``
Views of the compact layout carry its cell  ``scripts/check_views.py``,
name, and its renamed GDS equals the        ``tests/test_check_views.py``
routed layout's
Each layout fails every other layout's      ``make check-other-settings``,
outline, utilization, macro channels and    ``tests/test_check_floorplan.py``
cluster count
Seven-macro LEF outline and pins equal to   ``scripts/check_lef_pins.py``,
those of ``ame_top``                        ``tests/test_check_lef_pins.py``
Seven-macro layout against ``ame_top`` in   ``scripts/check_derivative.py``,
the same run                                ``tests/test_check_derivative.py``
Macro cell of every macro instance in each  ``scripts/macro_cells.py``,
RTL reader's netlist or log                 ``tests/test_macro_cells.py``
Hold-repair cells by stage and cause, with  ``scripts/cell_growth.py``,
area and leakage, tied to the stage logs    ``tests/test_cell_growth.py``
Hold-repair cells in series ahead of each   ``scripts/cell_growth.py``,
macro input pin                             ``tests/test_cell_growth.py``
Hold path ends by cause, scan link skew,    ``scripts/hold_paths.py``,
loss per cause between stages               ``tests/test_hold_paths.py``
SRAM clocks, hold, write, enable and read   ``scripts/sram_paths.py``,
paths by macro                              ``tests/test_sram_paths.py``
Port registers and port paths of two        ``scripts/tree_paths.py``,
builds at the tree's stage                  ``tests/test_tree_paths.py``
Metal-only change keeps cells and places,   ``flow/eco_metal.tcl``,
one driver a net                            ``make eco-metal-faults`` (run 016)
Metal-only change keeps the M7              ``flow/eco_metal.tcl``,
obstructions, the supply shapes and the     ``make eco-metal-faults`` (run 019)
antenna count
==========================================  ============================================

The kit's LEF holds no antenna rule and no gate area, so the stage's
antenna count is 0 on every database of this block. The stage's test plants
rules after routing (``tests/eco/antenna_rule_planted.txt``) and fails on the
rise from 0 to 49,878 (run 021); the M7 test opens one reserved track (1,244
obstructions before, 1,243 after) and the supply test removes one VDD
shape. The power check runs at each grade's period, the clock of its
design description, against the same targets (run 020).

Every layout runs the same checks, each against its own settings
(``flow/config.mk`` for ``ame_top``, ``flow/config_compact.mk`` for
``ame_top_compact`` and ``flow/config_wide.mk`` for ``ame_top_wide``). The
outline, the utilization target, the macro channels with their widths
(``MACRO_CHANNELS`` and ``MACRO_CHANNEL_WIDTHS``) and the spare cluster
count come from the layout. ``make check-other-settings`` runs the routed
floorplan check of each layout with every other layout's settings, and the
spare check wherever the other layout's cluster count differs, and passes
only if every one of them fails. The power check runs once for each
sign-off configuration, the compact and seven-macro layouts at 889 ps. The
renamed netlists of the views of both derivatives are proved equal to their
final netlists, register by register, with the SRAM macros compared at
their pins.

The seven-macro layout is held to the same own checks on its own settings,
which are listed below.

==================  ==========================================================
Check               Rule on ``ame_top_wide``
==================  ==========================================================
floorplan           five channels and their widths from the layout's
                    settings, with 16 um for ``u_rec_a`` and 8 um for
                    ``u_rec_b``, each record macro facing west
routed floorplan    the seven macro clock gates within 10 um of their
                    macros' clock pins
spares              61 clusters, every site within 15 um of a cluster centre
SLVT                at most 28% of cells
gating              the macro wrappers taken from the layout's channels
scan                shift through every chain of its own chain list
equivalence         the placed netlist against the RTL of its design
                    description, and the renamed netlists of the views
                    against the final netlist
four-state reset    RTL and routed netlist, with the wide record macros
views               the checks of the views and the LEF pin check against
                    ``views/ame_top.lef`` (554 pins)
==================  ==========================================================

``scripts/check_derivative.py`` holds the seven-macro layout to ``ame_top``
in the same sign-off run. Its targets are given in the following table.

==========================================  ====================================
Figure of ``ame_top_wide``                  Limit against ``ame_top``
==========================================  ====================================
SRAM input hold-repair cells                no more than ``ame_top``'s
Final standard-cell area                    at most 1% above
Full-load standard-cell power               at most 1% above
Idle block power, macros included           lower by at least three quarters of
                                            the expected saving
Sustained block power, macros included      lower by at least three quarters of
                                            the expected saving
==========================================  ====================================

The expected savings are those of the block specification, section 13.6.
The tests of ``tests/test_check_derivative.py`` fail each target on a bad
input, and they fail on a missing file, an unread summary line and a run at
another period.

A cell counts as an unused spare by its connections alone: every input on
a tie cell of its own cluster and every output open. The cluster and gating
checks are seen to fail on spares put to use with tied inputs, on a spare
input on a supply, on a spare tied by another cluster's tie, on a missing
cluster or kind, on a distance over the limit, on a spare flop on a chain,
on a removed revision partner and on a wrong revision byte.

A hold-repair cell counts into the SRAM inputs when any path from its
output through combinational cells reaches an input pin of a macro, even
where the same net also feeds a scan link. Only the other cells are sorted
by their chain of hold cells into scan links, ports and register paths.
The series ahead of a macro pin counts the hold-repair cells met walking
back from the pin through buffers, inverters and delay cells, so a cell
ahead of several pins counts once for each. The count fails on a macro pin
of unknown direction, on a macro with no pin on a net, on a layout without
macros and on a loop ahead of a pin.

The power check holds the three power reports to the specification's
ratios of standard-cell power and to the release 1.1 targets of the block
specification, section 6. The release targets are kept in the script, not
in the sign-off limits. The idle ratio is reported against both bars, and
the check fails on either. Block power is the report's total with the
macros, since the block has no pads. The macros have a typical view only,
so both block figures are marked as estimates in the figures and in the
summary. A report without its group table, without one of the group lines,
or with a line that the check does not read fails the check. The netlist is
simulated with zero delay, so glitch power is not counted, and only the
typical corner is analysed.

The RTL of release 1.1 came with commit 46bc44f, and the layout first built
from it had the release 1.0 clock tree. Commit f2953e4 builds the tree from
the core gate and hangs each macro gate on the register tree. The check was
run on the routed netlist of both layouts with its parasitics, and passed
on both with the figures below.

==============================================  ==============  ==============
Figure                                          46bc44f         f2953e4
==============================================  ==============  ==============
Full-load standard-cell power                   12.671 mW       12.781 mW
Idle standard-cell power                        0.422 mW        0.422 mW
Idle share of full load                         3.3%            3.3%
Partial-load standard-cell power                2.481 mW        2.490 mW
Partial-load share of full load                 19.6%           19.5%
Sustained block power with the macros           23.589 mW       23.700 mW
Idle block power with the macros                1.582 mW        1.582 mW
==============================================  ==============  ==============

At idle the descriptor slot's 99 flops, clocked on ``clk`` beside the core
gate, take 0.140 mW, a third of the idle standard-cell power.

The M7 check of the routed layout (``make check-routed``) reads the routing
of every net in the DEF, wires, patches and vias alike, and measures each M7
shape and each V6 and V7 cut against the reserved tracks. An M7 shape must
keep the technology LEF's spacing for its width from the minimum-width wire
of a reserved track, and a cut must not overlap one. Supply shapes on M7
must also be one minimum-width column on a track. A routing statement that
the reader does not know fails the check. The final layout of the frozen
outline has 25,304 such shapes (8,111 signal, 2,376 supply and 14,817 cuts),
and the nearest M7 shape lies 0.032 um from a reserved track, exactly the
rule. Only the spacing table at zero parallel run is measured, not the
end-of-line or corner rules, and pins and macro obstructions on M7 are not
read. The clock nets' non-default spacing is reported, not judged.

The gating plan names each gate that the specification places: three fetch,
two subblock vector, four interpolator, two bi-prediction, seven correlation
(the product and accumulator gates for each of the two lanes) and three SATD
stage gates, the divider gate of each list, and five gates in each
interpolator column. Each must have at least one flop behind it. The plan
does not prove that every flop of a stage sits behind that stage's gate.

The plan also holds the netlist to the core sleep gate and the macro gates.
``u_cg_core`` must be clocked from the ``clk`` port through buffers alone,
and every ``clk`` flop must sit behind it, except in two cases. The
always-on group has no gate at all, and its flops in ``u_core_reset``,
``u_wake`` and ``u_apb`` are listed by module and must match the counts of
the specification's table. The configuration copy, the status holding
register and the descriptor slot sit behind gates of their own on ``clk``
(``u_apb/u_cg_config``, ``u_apb/u_cg_status`` and ``u_seq/u_cg_slot``),
whose flops are counted. Each of the nine macros must take its clock through
buffers from the ``u_cg_macro`` gate of its own wrapper, and that gate must
take its clock from ``u_cg_core`` through buffers alone, since any other gate
between them would stop the macro while its own gate is open. The table
gives the counts on the synthesized netlist of commit 46bc44f and the
routed netlists of both layouts, which pass with the same counts, and on the
synthesized netlist of release 1.0, which fails.

=========================================  ===========  ===========
Count                                      Release 1.1  Release 1.0
=========================================  ===========  ===========
``clk`` flops behind ``u_cg_core``         6,400        0
Always-on ``clk`` flops                    22           51
Flops behind the three gates on ``clk``    141          99
Macros behind their own gate               9            0
Flops behind any gate                      98.58%       95.10%
=========================================  ===========  ===========

On ``ame_top_wide`` the plan takes the macro wrappers from the layout's
channels, so it expects seven macros behind their own gates, with
``u_rec_a/u_ram`` and ``u_rec_b/u_ram`` each behind the gate of its 256x256
wrapper. Its counts are measured at the derivative's sign-off.

The four-state reset check runs the same testbench on the RTL
(``make reset-check``) and on a netlist (``make reset-check-netlist``, the
final netlist unless ``RESET_NETLIST`` names another), the netlist with the
kit's cell models at zero delay and every flop starting at X. The testbench
holds three instances of the block, and each starts from all-X. The first
asserts both resets from time zero and later the core and APB resets each
alone. The block sleeps by then, so the core reset has to open the core
sleep gate by itself. The second instance asserts only the core reset and
never ``presetn``, and the third only the APB reset and never ``rst_n``.

The control outputs are ``desc_ready``, ``ref_ready``, ``org_ready`` and
``res_valid`` on ``clk``, and ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` on ``pclk``, where ``apb_prdata`` is 0 outside a read and the
testbench never reads. Every sample must find them known. A reset alone is
judged on the outputs of its own domain only, because the other domain is
never reset and its crossings carry X into the reset one. For the same
reason the design's assertions are off in the instance whose core is never
reset.

The tests plant three kinds of fault. The result valid flop without its core
reset fails the first two instances. A core reset taken from the APB reset
(the sequencer's reset on the RTL, the result valid flop's on a netlist)
passes the first instance and fails the core reset alone. An APB output that
depends on a core flop (``apb_pready`` waiting on the synchronized
``config_wanted`` on the RTL, ``apb_pslverr`` ORed with the result valid
flop on a netlist) passes the first instance and fails the APB reset alone.
The netlist faults are made by copying a flop's D logic with the reset nets
replaced, or by rewiring the port's driver. They run on a small netlist of
the same reset structure in every CI run, and on the routed netlist only
where the layout has been built or ``RESET_NETLIST`` names one. Both checks
pass on the RTL of commit 46bc44f, on its synthesized netlist and on the
routed netlists of both layouts, and every planted fault fails as described
on each of them.

The scan check drives only the clock ports, with ``scan_en``, ``test_mode``
and both resets held at 1. Every chain flop is reached through ``u_cg_core``
and most also through a stage gate, and ``scan_en`` opens each gate during
shift, so the check needed no change for the sleep gate. Its tests shift
through two gates in series and fail when the first gate's test enable is
tied low. On the routed netlists of all three layouts every one of the 16
chains shifts (15 chains of 438 or 439 ``clk`` flops and one of 70 ``pclk``
flops).

5. Planted faults
=================

The sign-off configuration plants four faults that are special to this
design, each in a copy of the project and its build. Each must turn a check
or a test that passes on the clean copy into a failure. The table lists
them.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted by
     - Caught by
   * - A signal wire on a reserved M7 track
     - ``tests/faults/m7_wire_on_reserved_track.py``, which moves the first
       signal wire on M7 of the routed DEF onto the reserved track beside it
     - the M7 check of ``make check-routed``
   * - Half of ``sa`` rounded up, not down, in the control-point update
     - ``tests/faults/update_rounding.patch``
     - the bench (all twelve runs fail)
   * - The second interpolator stage without its clock gate
     - ``tests/faults/interp_stage_gate_removed.patch``, then synthesis of
       the patched RTL
     - the gating plan on the synthesized netlist
   * - The descriptor port budget eased from 350 ps to 300 ps
     - ``tests/faults/desc_budget_eased.patch`` to the functional
       constraints
     - the sign-off ``sdc`` check

The fault run (``--only faults -j 4``) caught all four in 5,006 s, and the
table gives the time of each step.

==========================================  ==========
Step                                        Time (s)
==========================================  ==========
M7 wire: damage and ``check-routed``        30
Rounding: bench on the patched RTL          121
Stage gate: synthesis and gating plan       32
Port budget: ``sdc`` on the patched copy    2,567
Clean copy: bench                           118
Clean copy: ``sdc``                         2,416
==========================================  ==========

The ``sdc`` check times both modes at three corners on one core in each
copy, so the port budget fault is by far the slowest entry.

The sign-off configuration of ``ame_top_wide`` plants one fault of its own,
and the four above run in the configuration of ``ame_top``. The fault
``wide_macro_derate_5pct`` (``tests/faults/wide_macro_derate_5pct.patch``)
derates the record macro ``u_rec_b/u_ram`` at the standard cells' 5% in
place of the 10% of a typical-only macro view. The sign-off ``sdc`` check
must refuse it. The fault stands for a macro list or pattern that misses
the wide macro (block specification, section 13.4).
