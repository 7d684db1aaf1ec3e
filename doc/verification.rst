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
the first cycle after each reset. The table lists its twelve runs.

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
core_reset     ``rst_n`` alone in mid-fill and mid-iteration
apb_reset      ``presetn`` alone while a CU iterates, APB traffic during CUs
fill_errors    short and long streams of both fills, then good CUs
content        worst-case gradients, flat, striped and tiny-energy CUs
config         one, two and three iterations, thresholds, SATD ties
random         random sizes, modes, configurations and content
=============  ===============================================================

3. Coverage and mutants
=======================

The sign-off command measures line and branch coverage and runs its draw of
mutants on every landing. The whole sign-off run 004 reached 99.7% of lines
and 99.5% of branches, and caught 96.7% of the mutants over all modules and 85% of
those in control logic. Four mutants survived
it (24, 95, 99 and 104), and a fifth (105) survived an earlier run of the
same draw. Each was read against the RTL, and none has a port-level test
that a bench run can reach, for the reasons below. These are reasoned, not
proved.

=========  ==================================================================
Survivor   Why no bench run sees it
=========  ==================================================================
24         The isolation value that a correlation operand takes while the
           unit is idle. Nothing accumulates while the unit is idle, so the
           value never reaches a result.
95         Original words past the expected count are stored instead of
           dropped. Such a stream is always in error, the CU in error is not
           iterated, and every later CU writes each original address that it
           reads before reading it.
99         The core's configuration is marked valid from reset. The APB side
           repeats its transfer every few ``pclk`` cycles, so a transfer
           always lands within the 512 or more cycles of the next fill; only
           a stopped ``pclk`` would let an iteration start first.
104        One aligned row is marked valid in the first cycle after reset.
           The interpolator emits rows only once a job's nine rows are in,
           and the next job refills every stage.
105        The accumulate-done pulse is not cleared by a core reset. It can
           only be high in the one cycle in which a reset meets the end of an
           iteration, and the sequencer ignores it in reset and when idle.
=========  ==================================================================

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
Placed macros and supplies                  ``flow/check_place.tcl``,
                                            ``tests/flow/test_place_check.py``
Shift through every scan chain              ``scripts/scan_check.py``,
                                            ``tests/test_scan_check.py``
Idle and partial-load power ratios          ``scripts/power_check.py``,
                                            ``tests/test_power_check.py``
No control output unknown after reset,      ``tests/reset/ame_reset_x_tb.sv``,
RTL                                         ``tests/reset/test_reset_check.py``
No control output unknown after reset,      ``tests/reset/ame_reset_x_tb.sv``,
final netlist                               ``tests/reset/test_reset_check_netlist.py``
==========================================  ============================================

The power check simulates the netlist with zero delay, so glitch power is
not counted, and it analyses the typical corner only. The macros have a
typical view only, so its figures are estimates.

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

The four-state reset check runs the same testbench on the RTL
(``make reset-check``) and on the final netlist (``make
reset-check-netlist``), the netlist with the kit's cell models at zero delay
and every flop starting at X. Both resets are asserted from time zero, then
the core and APB resets each alone. The test of the netlist check removes
the core reset from the result valid flop by copying that flop's D logic
with the synchronizer output and the test bypass at their released values.
It runs on a small netlist of the same reset structure in every CI run, and
on the routed netlist only where the layout has been built.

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
