.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

######################
Design review findings
######################

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix taken into
the specification and the test or run that covers it. Bench runs are named by
their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 0/1023 sample pattern at phase (8, 8) drives a central difference
       past 511, and 11-bit gradients would need 264 bits a record word,
       more than the 256-bit pair.
     - high
     - Gradients saturate to [-512, 511] in the RTL and the model, the
       residual is 11 bits and a pixel record 61 bits.
     - ``content`` (worst-case pattern, bit-exact against the model)
   * - R2
     - A core reset after reference word 300 of a bi CU leaves the rest of
       the stream to be taken as the next window, and an unframed original
       stream slips by the words in flight.
     - high
     - ``rst_n`` is shared with the CU scheduler, reference cache and mode
       decision, so streams are abandoned on both sides. Both fills carry a
       last flag, every stream is counted against its descriptor, and a
       mismatch returns an error result and counts in ``ERROR_COUNT``.
     - ``core_reset``, ``fill_errors``
   * - R3
     - The sizing rule could pick two interpolator columns for a count near
       50,000 cells and leave the throughput near 8,050 cycles against
       4,626.
     - high
     - The delivered width is fixed at 4. Both widths are synthesized with
       the same settings as an area record only.
     - First synthesis at both widths, in ``runs/``
   * - R4
     - Eight 18-bit vector components with position, size and flag need about
       170 bits, past the 128-bit ports.
     - medium
     - Components are 12-bit signed offsets from the co-located position in
       the window. The descriptor uses 125 bits and the result 126.
     - ``edges`` (2047 and -2048 in every component)
   * - R5
     - A flat or striped CU gives 0/0 in the update, and an iterative divider
       returns all ones, so the control points jump to the window edge.
     - medium
     - A step is 0 when its energy is at most ``THRESHOLD``, every step
       saturates at 127, control points are clipped to 12 bits, subblock
       fetches are clamped to the window, and a tie in SATD keeps the
       earlier iteration.
     - ``content`` (flat, striped, tiny energy), ``config`` (thresholds, ties)
   * - R6
     - A 15 x 12 product with its final add takes about 960 ps at SS in one
       stage, past 889 ps.
     - medium
     - Products take two stages in carry-save form ahead of the 40-bit
       accumulate, and the gap budget counts five correlation stages.
     - Placed timing at SS on the correlation paths; ``workload``
       (``cu_cycles``)
   * - R7
     - Ready outputs of synchronously reset flops stay high for a cycle after
       the reset asserts, and gated flops whose enables reset to 0 never see
       their reset.
     - medium
     - Ready and valid outputs are ANDed with the synchronized reset, and
       every clock-gate enable is forced on in reset.
     - ``core_reset``, ``apb_reset`` (no transfer in reset); the four-state
       reset simulation
   * - R8
     - After a core reset the core's copy of the configuration returns to
       defaults while the APB registers keep other values.
     - medium
     - The APB side repeats the configuration transfer continuously, the
       core starts no iteration until a transfer has arrived after its
       reset, and a CU samples its configuration at its first iteration.
     - ``core_reset`` and ``apb_reset`` with non-default configurations
   * - R9
     - The fetch unit's flop budget left out the SRAM write and capture
       registers, and the cell estimate left out the hold buffers on SRAM
       inputs.
     - medium
     - Unit 1 is budgeted with those registers, and the outline is sized
       from the measured cell area.
     - First synthesis count per unit; placed cell count
   * - R10
     - A power landing on M7 between reserved tracks sits 0.020 um from the
       encoder top's future wire, where the rule asks 0.072 um, and an
       overlap check alone passes it.
     - medium
     - Every M7 landing is one minimum-width column of cuts on an unreserved
       track, and the project's check measures spacing to the reserved
       tracks.
     - ``scripts/check_floorplan.py``, seen to fail on a wide landing
   * - R11
     - An APB read of the record store can meet a cycle in which unit 4 or
       unit 5 uses that single-port side.
     - medium
     - The record store has no APB access.
     - None needed: the register map holds registers alone
   * - R12
     - Rows 2 and 3 of a subblock complete in the same cycle, which needs two
       record writes in one cycle, and the iteration gap was undercounted.
     - low
     - A one-word write buffer, and a gap budget of 33 plus 24 cycles.
     - RTL assertion of one access a cycle on each record side;
       ``workload`` (``cu_cycles``)
   * - S1
     - The width rule could trade a hard throughput target for an
       approximate cell count, as R3.
     - high
     - As R3.
     - As R3
   * - S2
     - A reference cache that runs ahead of the scheduler can send a whole
       uni stream before the descriptor, which a bi count then flags as an
       error.
     - medium
     - ``ref_ready`` and ``org_ready`` stay low, also after reset, until the
       descriptor of their CU is accepted, and the next descriptor is taken
       while the current CU iterates.
     - ``core_reset`` (descriptor in the first cycle after), every run's
       protocol checks
   * - S3
     - The zero-vector position in the window was undefined for CUs smaller
       than 32x32, so a fixed origin displaces 16x16 predictions by 8
       samples.
     - medium
     - The zero vector places the CU's top-left sample at
       ((96 - W) / 2, (64 - H) / 2) for every size.
     - ``sizes`` with position-coded windows

2. Review of the floorplan change
=================================

The macro row of section 7.2 of the block specification (channels pairing
the same half of both record sides, every macro flipped north to south),
the two-row supply stacks of section 7.3 and the ECO stage of section 7.4
were reviewed in the same way, against the requirements and the plan only.
Areas worked through without a fault: outline and utilization, row width,
pin counts by edge, the 24 nm lift of the row, channel capacity against the
buses through channel 4, timing and SRAM hold across the row, and the M7
reservation beside the stacks' landings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The ECO stage's setup margin of 0 ps lies inside its own error against
       the sign-off: a hold buffer that spends a path's setup slack down to
       +0.5 ps in the stage's timing can fail at sign-off, and nothing timed
       the layout again after the incremental route.
     - high
     - Setup margin 5 ps; the stage extracts and times its result again and
       fails if anything is under its margins. Its extraction reads setup
       12.2 ps worse than the sign-off's, hold 0.5 ps better.
     - ECO report of every build; ``make eco-plant`` (run 007)
   * - F2
     - Two rows of cuts raise each M5 to M8 stack's resistance, and with few
       stacks over a macro an estimate at 10 ohm a cut puts the stacks alone
       past 12.6 mV, 2% of 0.63 V; the plan gave no IR figure.
     - medium
     - No change: the static drop of the whole grid, with the sign-off's
       cut resistances, is 0.96% on VDD and 1.20% on VSS at the workload's
       power, under 2%. The figure and the share left to the encoder top are
       given in the integration notes.
     - ``ir`` of the whole sign-off run (runs 005 and 008)

3. Review of release 1.1
========================

The macro clock gates and the core sleep gate of release 1.1 were read
against the requirements and the rest of the plan for one round, by ordinary
operation, limits and mode changes, and budgets. The sustained-load figure
was recomputed at about 8 mW for the gated macros, so the 32.7 mW target
stands. Rows T1 to T3 come from that round. Row T4 was found when the plan
was first simulated against the release 1.0 testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A slot gate that opens only on the accepting edge needs
       ``desc_valid`` and ``desc_ready`` of the same cycle as its enable,
       which arrive 350 ps after the edge and break the early-enable rule. A
       registered enable opens one edge late and captures the next
       descriptor.
     - medium
     - The slot keeps the release 1.0 gate, open while the slot is empty.
     - Sustained and idle power reports; the descriptor checks of the
       twelve release 1.0 runs (run 011)
   * - T2
     - Tying a macro gate's enable or the core gate's enable to 1, or
       changing the idle count, leaves every port trace of the twelve
       release 1.0 runs unchanged, so such mutants survive and the new
       branches go uncovered.
     - medium
     - A sleep and wake bench, registered as an extra bench, checks the
       16-cycle count, the wake, a core reset, an APB reset and a crossing
       request during sleep. An assertion in each SRAM wrapper ties the
       macro's clock edges to its chip enable.
     - The sleep and wake bench's runs, with mutants and coverage counted in
       the sign-off (run 011: it alone catches mutant 15; the exact count of
       16 is not pinned, see the verification notes, section 3.1)
   * - T3
     - The always-on group was to go on the scan chains whole, but the core
       reset synchronizer asserts asynchronously and the kit's scan flop has
       no asynchronous reset. A scan flop there delays the reset by a cycle
       and lets a ready stay high in reset.
     - low
     - The reset synchronizer stays off the chains and is bypassed in
       ``test_mode``, as in release 1.0.
     - Core reset during sleep with an access in the first cycle after;
       ``make scan-check`` (run 011)
   * - T4
     - With ``desc_ready`` ANDed with ``awake``, every release 1.0 run fails
       with "desc_ready low with no CU in the block" once the block has slept,
       since release 1.0 keeps ``desc_ready`` high while the slot is empty and
       its testbench checks this in every run.
     - high
     - ``desc_ready`` keeps its release 1.0 behaviour. The slot's gate hangs
       on the free ``clk``, so a descriptor offered during sleep is taken at
       once, held in ``u_wake`` and accepted by the sequencer on the core's
       first edge. Only ``ref_ready`` and ``org_ready`` are ANDed with
       ``awake``. The slot is then clocked at idle (99 flops).
     - The twelve release 1.0 runs; the sleep and wake bench (run 011)

4. Release 1.2
==============

Rows U1 to U5 give the failing cases found in the plan of release 1.2, that
is the spare clusters, the revision byte and the metal-only change path,
with the fix that the specification takes and the check or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The floorplan step removes every cell that drives nothing and gives
       every tie load a new tie cell of its own, so the unconnected partner
       of each revision bit would vanish and a later revision would need new
       base layers.
     - high
     - Sixteen revision cells in eight TIEHI and TIELO pairs under
       ``u_apb/u_revision``, kept through synthesis, protected from both
       steps at the floorplan and placed FIXED in abutting pairs. The
       spares' tie cells and tie nets are protected in the same way.
     - The revision-cell check (``scripts/check_spares.py``), seen to fail
       with one partner removed (``tests/test_check_spares.py``); on the
       routed layout of run 015 all eight pairs stand, byte 0x01, and the
       floorplan step removed none
   * - U2
     - The change path routed on M1 and claimed to touch only the changed
       nets, while the incremental router also moves neighbouring wires and
       clock trunks. Hold at FF is only 1.3 ps above its +10 ps, so a moved
       neighbour can break it unseen.
     - medium
     - The changed nets route on M2 to M7 with the M7 reservation kept, as
       in the base flow. The record of a change lists every net that the
       router touched and the setup and hold of the whole block at both
       corners before and after.
     - Run 016: 19 nets rerouted, none that the change list did not touch,
       and whole-block setup and hold at both corners unchanged by the
       change
   * - U3
     - A rehearsal signed off with a subset of the checks ends PARTIAL and
       leaves out the checks that a metal change most often breaks.
     - medium
     - A changed block counts only on a whole SIGNOFF PASS of its own
       configuration together with the project's routed checks (M7
       reservation, floorplan, gating, scan, four-state reset) on the
       changed database.
     - Run 016: the rehearsal's whole sign-off run and the project's
       routed checks on the changed database
   * - U4
     - Spares are told apart by name. A spare that a change puts to use
       keeps its name, so it would stay out of the scan stitching and the
       gating count, and the cluster check would still take it as unused.
     - low
     - A cell is an unused spare by its connections, every input on its
       cluster's tie and every output open, in the scan stitching, the
       gating count and the cluster check.
     - The cluster and gating checks on the rehearsal's changed database
       (run 016): six used spares counted as logic, the used flop gated
       and on chain 14
   * - U5
     - About 50 clusters cannot bring every site within 15 um of a cluster
       centre, and about 56 are needed.
     - low
     - The count is derived from the grid, 59 clusters for a radius of
       14.7 um (block specification, section 8.2), and the cluster check
       expects it.
     - The cluster check's largest distance on the routed layout: 14.873 um
       in run 015

5. Release 1.3
==============

Rows V1 to V5 give the failing cases found in the plan of release 1.3, the
1.25 GHz grade of the same layout, with the fix that the specification
takes and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The sign-off runs the testbench, its power workload and the IR
       analysis at the ``clk`` period of the design description. With one
       description for both grades, one of them is simulated at the other's
       period against its own constraints, and its power and IR checks
       fail.
     - medium
     - Each grade has its own configuration and design description
       (``design.json`` at 0.889 ns, ``design_g125.json`` at 0.800 ns).
       The constraints read the period from ``CLK_PERIOD_PS``, which each
       configuration's modes set, so every other line is shared.
     - Run 020: the whole sign-off of both configurations on one build
   * - V2
     - A metal-only change signed off only under the mission's limits can
       leave a path closed at +20 ps at 800 ps with negative slack, and
       still pass at 889 ps.
     - medium
     - One configuration of a change per grade, each with its own limits
       and the same frozen table (``signoff/ame_top_change.toml``); a
       change counts only when both pass.
     - Run 021: the rehearsal rebuilt on release 1.3 and signed off whole
       at both grades
   * - V3
     - Moving the macro gates up the tree to save hold buffers costs slew
       on the upper tree nets, which a variant of release 1.2 left as five
       misses.
     - low
     - The SRAM clock points of release 1.2 stay.
     - The SRAM clock read-out and the worst setup paths at 800 ps in runs
       019 and 020
   * - V4
     - The update's restoring divider resolves one bit a cycle in a loop;
       at 800 ps its step misses, and a register inside the loop changes
       the step count and the quotient.
     - low
     - The step is non-restoring: the sign of the partial remainder, known
       at the clock edge, chooses between adding and subtracting the
       energy, and the select after the subtraction leaves the loop. The
       step count, the quotient and the cycle count stay.
     - The locked testbench and ``bench_cu_cycles`` (4,586) on the release
       1.3 RTL; the divider family at the first placement, -46.4 ps in run
       018, gone in run 019
   * - V5
     - Useful skew limited by hold alone can move a port register, such as
       a fill write register in a channel, more than 40 ps, 5% of 800 ps,
       from the register mean.
     - low
     - No register takes useful skew; the tree is built with a skew bound
       of 40 ps and only the repairs' sizing and buffering close the paths.
     - The sign-off's port register skew at 800 ps in run 020

6. Release 1.4
==============

Rows W1 to W4 give the failing cases found in the plan of release 1.4, the
compact derivative ``ame_top_compact`` of the same netlist, with the fix
that the specification takes and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The view writers take the abstract's name from the top module, so
       the derivative's LEF, Liberty, GDS and netlist would each hold a
       cell ``ame_top`` of 220.482 x 137.700 um, and a chip library that
       also reads release 1.3's ``ame_top`` of 238.842 x 149.310 um gets
       two cells of one name. A renamed module breaks the locked
       testbench's netlist runs, and the views step would also write
       800 ps constraints for a layout without that grade.
     - medium
     - The derivative is signed off as module ``ame_top``, and its
       hand-off views carry the cell name ``ame_top_compact``. The renamed
       netlist is proved equal to the signed-off one, and the renamed GDS
       and LEF are checked against the routed database. No 800 ps SDC is
       written.
     - The derivative's view check and the proof of its renamed netlists,
       in runs 026 and 027
   * - W2
     - The flow's core period is 800 ps and is part of the synthesis
       stamp. The derivative would either close at 800 ps, keeping every
       SLVT cell of that grade while the ECO stage stops on a grade that
       the derivative does not carry, or be synthesized again at 889 ps,
       which is no longer the frozen netlist.
     - medium
     - Both layouts take one synthesized netlist, synthesized always at
       the synthesis period of the settings of ``ame_top``. The
       derivative's layout stages, ECO stage and SLVT recovery run at
       889 ps with the same margins.
     - The derivative's build record (SHA-256 of the synthesized netlist
       equal to release 1.3's, SLVT share 0.90%) and its whole sign-off,
       run 026
   * - W3
     - The band is 48.4 um high, not the 49.4 um first estimated, and its
       pins get 43.4 um of edge against 55.0 um on ``ame_top``. With the
       channels as empty as in release 1.3, routed cells fill 62 to 69% of
       the band, and about 56% at global placement against a density
       target of 0.60 with inflation, so cells spill into the channels and
       over the original. The M6 crossings over the macros then do not
       stay as in release 1.3, as the plan claimed.
     - medium
     - The figures are corrected (block specification, section 10.2). The
       placement density is derived from the band's share of the cells,
       0.66 to 0.70 (section 10.3). At global route the run record gives
       the channels' fill, the channel cells that drive sinks in the band
       and the M6 use over the macros, each against release 1.3.
     - Run 023 with those figures; the whole sign-off with no overflow,
       run 026
   * - W4
     - The floorplan check held the die to 238.842 x 149.310 um and the
       utilization to 53% within 1 point, and the spare check expected 59
       clusters, so the derivative, at 63% with 48 clusters, would fail both in
       CI and in ``make signoff``. The requirements' 53% at RTL freeze
       has no answer for the derivative.
     - low
     - The checks read the die, the utilization target and the cluster
       count from each layout's settings (``flow/config.mk`` for
       ``ame_top``, ``flow/config_compact.mk`` for the derivative), and
       release 1.3 keeps its own. The specification gives the derivative's
       outline and utilization as its own target, and ``ame_top`` keeps
       the specification's 53% (section 10.1).
     - The floorplan and spare checks of both layouts, each seen to fail
       once on the other layout's figures (``tests/test_check_floorplan.py``,
       and ``make check-other-settings`` on the real layouts in run 026); a
       clean build of ``ame_top`` gives release 1.3's final DEF (MD5
       ``e2a55d4d118e``, run 026)

7. Release 1.5
==============

Rows X1 to X5 give the failing cases found in the plan of release 1.5, the
recovery of hold-repair cells on both layouts, with the fix that the
specification takes (section 11) and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A bare scan link at zero skew has about +16 ps of hold at FF, and
       the tree's repair keeps 17 ps, so nearly every link is buffered
       whatever its skew; ordering by clock group in placement order
       leaves half the links capturing after they launch, and a chain that
       ends deep in the band moves ``scan_out``, which is timed in
       functional mode.
     - high
     - The chains are stitched again after the tree: whole leaves to each
       chain, leaves and flops latest first, the ends on the flops nearest
       the scan pins. The links keep a margin of their own, 14 ps, from
       their measured loss (specification, sections 11.2 and 11.3).
     - The first read of release 1.4's links (run 028); the scan check
       and the ``scan_out`` paths at 800 ps on the new order; the
       hold-repair count by cause (runs 029 and 033)
   * - X2
     - The port registers' paths from ``ref_valid`` are ``ame_top``'s
       worst at 800 ps, and port skew has 6 ps left; the derivative's tree
       step would move them 20 to 60 ps earlier.
     - high
     - The step was run on ``ame_top`` at 800 ps with the port and SRAM
       launch registers kept in place, and recorded. It is not adopted: it
       added hold cells and made a port register 78 ps late through the
       load that it hung on the upper tree (section 11.5).
     - The tree's stage of ``ame_top`` at 800 ps with and without the
       step: hold cells, setup by path family and port register skew
       (run 031)
   * - X3
     - The registers that launch into SRAM inputs would need 30 to 50 ps
       more hold each if moved earlier, about 2,000 to 4,000 buffers.
     - high
     - No step moves them on ``ame_top``. On the derivative, keeping them
       out of its step added hold cells at the tree's stage, so they move
       with their gates as in release 1.4. The SRAM input hold cells are
       counted by macro in each record.
     - SRAM input hold cells by macro in runs 028 to 033
   * - X4
     - A lower repair margin moves buffers to the ECO stage instead of
       removing them, and the ECO stage cannot mend an endpoint that needs
       both hold and setup at 800 ps.
     - high
     - Margins by class and stage from the measured loss; the repair on
       the global routes is the flow's own, with hold repaired after its
       setup repair and the scan links left to the ECO stage; the ECO
       stage recovers SLVT before it repairs (section 11.3). The
       derivative keeps 17 ps on its register paths.
     - The loss per class in run 028; each attempt's cells by stage (tree,
       global routes, ECO) in runs 029 to 032
   * - X5
     - The target is counted by name, the kit's hold cells would halve the
       count with no cause removed, and delay can move into kinds that the
       count does not see.
     - medium
     - Hold-repair cells are found by stage, tied to each stage's log, and
       counted with area and leakage; the clock tree, setup repair and
       design-rule repair are reported beside them; the admitted hold
       cells are stated with their drive at SS (section 11.4).
     - ``make cell-growth`` on both layouts of release 1.4 (run 028) and of
       release 1.5 (run 033)

8. Release 1.6
==============

Rows Y1 to Y5 give the failing cases found in the plan of release 1.6, the
early SRAM clocks, with the fix that the specification takes (section 12)
and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - One early amount per macro is bounded by the hold lacking at FF and
       by write setup at SS, but a branch is 1.5 to 2 times slower at SS
       than at FF while the macro's 50 ps hold is the same at both; an
       amount built at SS leaves cells at FF, one built at FF costs twice
       as much write setup at SS.
     - medium
     - Each amount is set at FF from the bare hold of the first read, and
       the flow reports the SS figure that the same branch gives at the
       tree's stage, within the write and enable setup at SS
       (section 12.2).
     - The first read's bare hold and write setup by macro (run 036); the
       amounts at FF and SS and the hold cells by class at the tree's
       stage in runs 037 to 039; write and enable setup at SS at 800 ps
       by macro at the tree's stage (runs 038 and 039)
   * - Y2
     - Under 5% OCV only the shared clock path is exempt, so a branch from
       high in the tree costs about 10 ps of hold at FF and one more cell
       an input.
     - medium
     - Branches climbed from each macro's nearest leaf and stopped at the
       lowest net that gave the amount plus 5% of both unshared paths;
       every one reached the core gate's output, where the trunk now
       starts. The SRAM class margin was measured again on the new tree:
       9.2 ps of loss at the 95th percentile, margin 20 ps (sections 12.3
       and 12.4).
     - The loss of the SRAM inputs from the tree's stage to the routed
       layout (runs 037 to 039); the final hold-repair count by class
       in the release run
   * - Y3
     - Loading an upper tree net moves every register below it; port
       skew, the ``ref_valid`` paths, ``scan_out`` and bare scan links
       have little room at 800 ps, so a candidate that looked clean on
       the SRAM inputs alone can fail sign-off.
     - high
     - Every candidate is judged at the tree's stage with ``make
       tree-paths`` against release 1.5 (port register offsets, port,
       ``scan_out`` and worst setup, clock slew) and by hold cells by
       class. The tree takes one tap pin of load on the core gate's
       output, and the always-on group is balanced after the trunk. The rule that rejects a
       port register move over 3 ps is not met: the trunk takes release
       1.5's long gate wires off an upper net, and the port registers
       below it move up to 25 ps earlier, towards the register mean (port
       register offset 34.7 ps to 9.7 ps or less at the tree's stage).
     - The tree's stage records of runs 037 to 039; port skew and the
       ten worst setup paths at 800 ps at sign-off (run 040)
   * - Y4
     - The SRAM input counts disagree by rule, and a cell on a wire shared
       with a scan link can change cause without being removed.
     - medium
     - ``make cell-growth`` counts a cell on any path to a macro input as
       an SRAM input cell and gives the series count by macro; releases
       1.4 and 1.5 are recounted under the rule (section 12.1).
     - The recount in run 036 (``tests/test_cell_growth.py`` holds the
       rule); the cell growth by cause and by macro in runs 037 to 040
   * - Y5
     - The read paths start at a capture register with hundreds of
       picoseconds to spare, so their gain from an earlier macro clock
       cannot be set against the write loss.
     - low
     - Only the read slack from the macro output to its capture register
       is recorded; no gain is claimed.
     - The read slack by macro in the first read (run 036) and in the
       release run's read-out

9. Release 1.7
==============

Rows Z1 to Z6 give the failing cases found in the plan of release 1.7, the
seven-macro derivative ``ame_top_wide``, with the fix that the
specification takes (section 13) and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - The constraints derate ``*/fakeram_*`` by 10% for a typical-only
       view, which misses ``fakeram7_256x256``, so the wide macros' 218 ps
       access is timed at 5%; the tree's SRAM hold margin, the synthesis
       and power Liberty lists and the scan check's models select the same
       two names, so the record inputs are repaired 3 ps short and the
       scan shift runs without the macro's model.
     - high
     - Every pattern or list that selects macros takes the layout's
       macros from its design description or matches every macro cell of
       the kit; the derivative's configuration plants one wide macro at 5%,
       which the sign-off's constraint check must refuse (section 13.4).
     - The list of selectors and readers in run 043; the planted fault
       ``wide_macro_derate_5pct`` in the derivative's sign-off; the macro
       cells listed by synthesis, the scan check and the power runs
   * - Z2
     - The define of the wide record store set only for synthesis leaves
       the equivalence, the reset simulation and the mutant proofs on the
       pair store: the equivalence fails, and the reset check passes
       without elaborating the wide wrapper.
     - high
     - Every reader of the RTL takes its files and defines from the
       layout's design description, and each run's log names the macro
       cell of ``u_rec_a/u_ram`` and ``u_rec_b/u_ram``
       (``scripts/macro_cells.py``, which fails on the pair store).
     - The derivative's equivalence, reset and scan runs in run 043 and in
       CI; the power runs of the whole sign-off
   * - Z3
     - A record gate at the channel's top stands about 84 um from the
       flipped wide macro's clock pin, against the 10 um rule; dropping the
       flip fails the orientation check and moves the read data away from
       the band.
     - high
     - The flip is kept, and each gate stands at its channel's bottom
       beside the pin, fed by the trunk's drop (section 13.3).
     - The routed floorplan check's clock gates on the derivative: seven
       gates within 3.3 um of their clock pins (run 044)
   * - Z4
     - The alternative row put 522 nets into a 12 um channel, 43.5 nets
       per micron against the 33.7 that sized the shared channel.
     - high
     - Both candidate rows are sized at 33.7 nets per micron (24 um shared,
       or 16 and 8 um), and the choice is made at global route on channel
       fill, M5 and M6 over the record macros and the record macros' hold
       and write slack (section 13.2).
     - The global-route and routed figures of both rows in run 044
   * - Z5
     - A moved ``ame_top`` layout fails the rebuild comparison and the run
       table in all three released configurations, in the run in which all
       four must pass.
     - high
     - ``ame_top``'s netlist, final DEFs and views stay release 1.6's; a
       shared script acts only under the derivative's settings or leaves
       the block's outputs as they were.
     - ``ame_top``'s synthesized netlist and its floorplan, placed and
       tree DEFs against run 040's (run 043); the build records of the
       whole sign-off with the final DEF hashes
   * - Z6
     - The wide macro's footprint is 2,793.0 um2, the row holds five
       narrow macros, and ``ame_top``'s spare columns in its fourth and
       fifth channels fall on the wide macros.
     - low
     - The specification uses the LEF figures and derives the spare grid,
       cluster count, end slots and band again from the chosen row.
     - The derivative's floorplan and spare checks (61 clusters, largest
       distance 14.731 um, run 044)
