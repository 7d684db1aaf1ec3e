.. ===========================================================================
.. 043_wide_first_read.rst : first read of the seven-macro derivative
.. ===========================================================================

####################################################################
Run 043: first read of the seven-macro derivative
####################################################################

This run read release 1.6's run 040 build (the ``ame_top`` final DEF MD5
``054783decacf``, the sign-off of commit 61d9bfc), the kit's macro views
and the repository at 442039e, ahead of the derivative
``ame_top_wide``, in which each record side is one ``fakeram7_256x256``
macro (``u_rec_a/u_ram``, ``u_rec_b/u_ram``) in place of a lo/hi pair of
``fakeram_256x128``: seven macros in place of nine. Run 040's layout and
power runs were not rebuilt or run again.

Macro power of release 1.6
==========================

Every block figure below that holds macro power, and every macro figure
and saving, is an estimate: it rests on the kit's macro views, which are
typical-only (one operating condition, ``tt_1.0_25.0`` at 0.7 V) and
abstract (flat tables with one value at every slew and load, the same
numbers at every size).

What was read and what was run
------------------------------

Run 040's power runs of ``ame_top`` at 889 ps were read, not run again:
the instance and total reports of the full-load window (workload run, 4,129
to 40,813 ns), the idle window (4,307 to 9,641 ns) and the partial-load
window (8,215 to 40,930 ns), which ``scripts/power_check.py`` wrote through
``scripts/power_report.tcl`` (TT Liberty, the routed netlist with the
sign-off's parasitics and propagated clocks, ``report_power -instances``).
Their group tables equal ``views/power/ame_top_*.rpt`` and their figures
``views/power/summary.txt``. The nine ``u_ram`` lines of each instance
report were summed and compared with the report's ``Macro`` group line.

One probe was run outside the repository and not kept: a netlist of one
``fakeram_256x128`` and five 1,000 ns activity files, in each of which one
pin toggles 2,000 times, each read by the power analysis in a session of
its own without a clock (a clock defined on ``clk`` gave its own activity
to the pin whatever the file held).

Per-macro power at 889 ps
-------------------------

The full-load run gives the nine macros the following power, in uW (all
estimates, on the kit's typical-only, abstract views).

=================  ==========  =========  =========  ==========
Full load          Internal    Switching  Leakage    Total
=================  ==========  =========  =========  ==========
u_ref_l0_even      1,313.329   16.409     128.900    1,458.638
u_ref_l0_odd       1,313.366   12.366     128.900    1,454.633
u_ref_l1_even      1,313.853   31.465     128.900    1,474.218
u_ref_l1_odd       1,313.853   38.464     128.900    1,481.217
u_org              676.633     4.015      128.900    809.548
u_rec_a_lo         930.858     1.881      128.900    1,061.639
u_rec_a_hi         930.858     1.004      128.900    1,060.761
u_rec_b_lo         930.858     0.765      128.900    1,060.523
u_rec_b_hi         930.858     1.350      128.900    1,061.108
All nine macros    9,654.465   107.719    1,160.100  10,922.280
=================  ==========  =========  =========  ==========

The idle run gives every macro leakage only, in uW (estimates): no macro
clock moves in the idle window.

=================  ==========  =========  =========  ==========
Idle               Internal    Switching  Leakage    Total
=================  ==========  =========  =========  ==========
each of the nine   0.000       0.000      128.900    128.900
All nine macros    0.000       0.000      1,160.100  1,160.100
=================  ==========  =========  =========  ==========

The partial-load run gives the nine macros the following power, in uW
(estimates); the ``u_ref_l1`` pair is not clocked in this window.

=================  ==========  =========  =========  ==========
Partial load       Internal    Switching  Leakage    Total
=================  ==========  =========  =========  ==========
u_ref_l0_even      227.921     2.192      128.900    359.013
u_ref_l0_odd       227.921     1.592      128.900    358.413
u_ref_l1_even      0.000       0.000      128.900    128.900
u_ref_l1_odd       0.000       0.000      128.900    128.900
u_org              84.358      0.556      128.900    213.813
u_rec_a_lo         73.877      0.083      128.900    202.860
u_rec_a_hi         73.877      0.038      128.900    202.815
u_rec_b_lo         73.877      0.040      128.900    202.818
u_rec_b_hi         73.877      0.073      128.900    202.850
All nine macros    835.709     4.573      1,160.100  2,000.382
=================  ==========  =========  =========  ==========

The "All nine macros" rows are the reports' ``Macro`` group lines; the
sums of the nine instance lines agree (10,922.285 uW at full load, from
rounding). The macros are 47.6% of the full-load block (22.970 mW), 73.5%
of the idle block (1.579 mW) and 46.3% of the partial-load block
(4.321 mW), all estimates. Every macro leaks 128.9 uW, ``u_org``'s
256x64 as much as a 256x128, because the kit gives every size the same
leakage. The four record macros have equal internal power in both
clocked runs, so lo and hi, and sides a and b, are clocked alike.

The instance report does not split a macro's internal power by pin. The
probe shows what the tool charges: ``clk`` 2.690 mW for 2,000 transitions
in 1 us, that is 1.345 pJ per transition (2.69 pJ a cycle); ``ce_in``
25.987 uW and ``we_in`` 26.000 uW, 0.013 pJ per transition; ``addr_in``
and ``wd_in`` nothing, although the Liberty gives those buses 0.013 pJ
per transition too. The macro internal figures above are therefore the
clock pin's energy plus ``ce_in`` and ``we_in``, whose energy per
transition is under 1% of the clock pin's, and they leave out the address
and data pins. The record macros' internal power is their clock energy to
within a few percent; the definition below takes it whole.

Expected saving of the derivative
---------------------------------

The specification (section 13.6) defines the expected saving on the kit's views as two macros'
leakage plus half of the four record macros' clock (internal) energy: the
four record 256x128 macros become two 256x256 macros with the same
leakage and the same clock-pin energy each. With the figures above
(uW, estimates):

- Leakage: 2 x 128.9 = 257.8 uW in every run.
- Full load: 1/2 x (4 x 930.858) = 1/2 x 3,723.431 = 1,861.715;
  257.8 + 1,861.715 = 2,119.515 uW; three quarters 1,589.637 uW.
- Idle: 1/2 x (4 x 0.000) = 0; 257.8 + 0 = 257.800 uW; three quarters
  193.350 uW.
- Partial load: 1/2 x (4 x 73.877) = 1/2 x 295.509 = 147.755;
  257.8 + 147.755 = 405.555 uW; three quarters 304.166 uW.

``power_check.py`` prints "sustained block power" as
``power_full_block_mw`` and "idle block power" as ``power_idle_block_mw``:
the total of the full-load and of the idle report less pads (the block
has none), so macros included. The saving on sustained block power is
the full-load saving and that on idle block power the idle saving. The
figures that it prints for the three measures, ``power_full_mw``,
``power_idle_mw`` and ``power_partial_mw`` (and ``idle_pct`` and
``partial_pct`` from them), are standard cells only, total less macros
and pads, so this saving does not enter them; it applies to each run's
block total. The following table sets the savings beside release 1.6's
block figures, in mW; every figure in it is an estimate resting on the
kit's typical-only, abstract macro views.

===========================  ========  =======  ==============  ============  =============
Figure (estimate)            Rel. 1.6  Saving   3/4 of saving   Less saving   Less 3/4
===========================  ========  =======  ==============  ============  =============
Sustained block power        22.970    2.120    1.590           20.851        21.380
Idle block power             1.579     0.258    0.193           1.321         1.385
Full-load block total        22.970    2.120    1.590           20.851        21.380
Idle block total             1.579     0.258    0.193           1.321         1.385
Partial-load block total     4.321     0.406    0.304           3.915         4.017
===========================  ========  =======  ==============  ============  =============

The derivative's target, idle and sustained block power lower by at least
three quarters of the expected saving, is thus at most 21.380 mW of
sustained and 1.385 mW of idle block power against release 1.6's
ame_top at 889 ps (release 1.1's limits are 32.7 and 3.0 mW).

Liberty facts
-------------

The kit's three views, read side by side, give the following (every
table in them has two points with one value, so none depends on slew or
load).

==============================  ================  ================  ================
Item                            fakeram_256x64    fakeram_256x128   fakeram7_256x256
==============================  ================  ================  ================
Words x bits                    256 x 64          256 x 128         256 x 256
Area (um2)                      687.971           1,375.941         2,751.883
Leakage (uW)                    128.900           128.900           128.900
clk internal, rise/fall (pJ)    1.345 / 1.345     1.345 / 1.345     1.345 / 1.345
Other inputs internal (pJ)      0.013             0.013             0.013
clk capacitance (pF)            0.025             0.025             0.025
ce_in, we_in, addr_in (pF)      0.005             0.005             0.005
wd_in capacitance (pF)          0.005             0.005             0.005
Setup / hold, all inputs (ns)   0.050 / 0.050     0.050 / 0.050     0.050 / 0.050
clk to rd_out (ns)              0.218             0.218             0.218
rd_out transition (ns)          0.009 to 0.227    0.009 to 0.227    0.009 to 0.227
min_period of clk (ns)          0.157             0.157             0.157
rd_out max_capacitance (pF)     0.500             0.500             0.500
Operating condition             tt_1.0_25.0       tt_1.0_25.0       tt_1.0_25.0
Date                            2023-08-15        2023-08-15        2025-05-22
==============================  ================  ================  ================

Leakage and the internal energies of the clock pin and the other pins are
equal across the sizes, as are the pin capacitances, setup, hold and
access figures. The files differ only in names, bus widths, area (which
doubles with the bits: 2,751.883 = 2 x 1,375.941 + 0.001), the date and
white space. One ``fakeram7_256x256`` thus leaks as much as one
``fakeram_256x128`` and takes the same energy per clock edge while
holding twice the bits, which is what the saving above counts.

As committed at release 1.6 (and as run 040 ran it),
``scripts/power_report.tcl`` reads only ``fakeram_256x128.lib`` and
``fakeram_256x64.lib``. Since a149686 it reads the macros of the layout's
design description.

Macro selectors and RTL readers
===============================

Every place in the repository at 442039e that selected macros, their
Liberty, LEF or models, or that read the RTL's file list, was listed with
what it would have done on the derivative. The list came from a search for
the macro names, ``fakeram`` and the design description, and from reading
each reader of ``RTL_FILES``. The table gives each place and its change.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Place
     - At 442039e, on the derivative
     - Since
   * - ``constraints/ame_top_common.sdc``, typical-view derate
     - ``*/fakeram_*`` misses ``fakeram7_256x256``: its 218 ps access timed
       at 5% (228.9 ps, not 239.8 ps)
     - ``*/fakeram*``, every macro of the kit; the derivative's
       configuration plants one wide macro at 5% (a149686, 79351c9)
   * - ``flow/cts_repair.tcl``, SRAM hold margin at the tree's stage
     - ``fakeram_*``: the record inputs repaired without the SRAM class's
       extra 3 ps
     - ``fakeram*`` (79351c9)
   * - ``flow/config.mk``, ``ADDITIONAL_LEFS`` and ``ADDITIONAL_LIBS``
     - the two 256x128 and 256x64 files: the layout could not link the
       wide macro
     - the layout's design description (79351c9)
   * - ``tools/synth.tcl``, Liberty and LEF
     - the two names: the wide macro a black box of no timing
     - ``SYNTH_MACROS`` from the design description (2849c02)
   * - ``tools/flow.mk``, ``RTL_FILES`` for synthesis and the layout
     - ``design.json`` always: the pair store synthesized for every layout
     - the layout's design description, with its defines (2849c02)
   * - ``tools/flow.mk``, equivalence of the placed netlist;
       ``tools/equiv_job.py``
     - ``design.json``'s files without the define, two macro Liberty
       files: the reference would hold four 256x128 against the netlist's
       two 256x256
     - files, defines and macros of the design description; the macro cell
       of every instance in the log (2849c02)
   * - ``tools/views.mk``, LEF and Liberty of the views
     - the two names: views of a layout whose macro it could not read
     - ``MACRO_LEFS`` and ``MACRO_LIBS`` (2849c02)
   * - ``tools/checks.mk``, four-state reset on RTL and netlist
     - ``design.json``'s files, no define: the pair store simulated and
       passed
     - the design description's files and defines; each run's log names
       every macro's cell (2849c02)
   * - ``tools/checks.mk``, read-out Liberty (``READOUT_MACROS``)
     - the two names
     - ``MACRO_LIBS`` (2849c02)
   * - ``tools/mutant_proof.mk``, mutant proofs
     - ``design.json``'s files and the two macros
     - the design description's files, defines and macros (2849c02)
   * - ``scripts/power_check.py``, ``scripts/power_report.tcl``
     - files without the define; Liberty of the two macros: the RTL window
       from the pair store, the wide macros unpriced
     - defines and macros from the design description; each run's log
       must name the design's macros (a149686)
   * - ``Makefile``, scan shift check models
     - the two models: the wide macros without a model
     - the design description's macros (79351c9)
   * - ``Makefile``, cell-growth Liberty
     - the two names: no area or leakage for the wide macros
     - ``MACRO_LIBS`` (79351c9)
   * - ``scripts/check_clock_gating.py``
     - ``^fakeram_256x(128|64)$`` and the nine wrappers: the wide macros
       unseen and the check failing on seven wrappers
     - ``^fakeram``, wrappers from the layout's channels (79351c9)
   * - ``scripts/check_floorplan.py``, ``flow/macro_place.tcl``
     - the five channels of ``ame_top`` and 8 to 16 um widths
     - channels and widths from the layout's settings; every kit macro LEF
       (79351c9)
   * - ``scripts/sram_readout.tcl``, ``scripts/sram_paths.py``
     - nine macros expected: the read-out fails on seven
     - the layout's macro count (a149686)
   * - ``scripts/band_figures.py``, ``scripts/spare_list.py``,
       ``flow/layout_image.tcl``
     - the two LEF files (``fakeram_*.lef``)
     - every kit macro LEF (a149686, 79351c9)
   * - ``scripts/cell_growth.py``, ``scripts/timing_readout.py``,
       ``scripts/path_families.py``, ``scripts/spare_image.py``,
       ``scripts/layout_picture.py``, ``scripts/sram_clocks.tcl``,
       ``scripts/tree_readout.tcl``, ``flow/views/timing.tcl``
     - already ``fakeram*`` or ``startswith("fakeram")``: no change
     - unchanged
   * - ``flow/check_place.tcl`` (CI's place check),
       ``scripts/sram_clocks.tcl``
     - nine macros expected: the place check fails on seven. Both were
       missed by this list and found when CI first ran the derivative's
       place check
     - the layout's macro count (dc83449)
   * - ``signoff/ame_top_block.toml``, macro models
     - the two models for every configuration that includes it
     - the derivative's configuration adds the model of
       ``fakeram7_256x256`` (79351c9)

Checks of the list
------------------

The derivative's first build (its own synthesis at 889 ps, 40,840 cells)
shows the wide macros in every reader: synthesis, the placed netlist's
equivalence (EQUIVALENT), the four-state reset on RTL and on the final
netlist and the scan shift check each list ``u_rec_a/u_ram`` and
``u_rec_b/u_ram`` as ``fakeram7_256x256`` (``scripts/macro_cells.py``).
``ame_top``'s synthesized netlist after the change is release 1.6's
(SHA-256 ``4ba0df570fed``), and its floorplan, placed and tree DEFs equal
run 040's (MD5 ``bb5a8324104a``, ``9b5f1d133313``, ``36f3e22d6472``).
The sign-off's function groups on the derivative's RTL (lock, design,
bench, coverage, mutants) passed; the mutants left survivors 26 and 95,
which are ``ame_top``'s survivors 25 and 95 in the derivative's draw.
