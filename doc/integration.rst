.. ===========================================================================
.. integration.rst : notes for integrating ame_top into the encoder
.. ===========================================================================

#############################
Meaford-AME integration notes
#############################

1. Block
========

``ame_top`` is a hard macro of the encoder's top level, placed eight times.
The die is 238.842 x 149.310 um with its origin at the lower left corner.
It is delivered as GDS, a LEF abstract, Liberty views at the slow and fast
corners, a flat netlist with and without physical cells, SPEF at both
corners and the SDC of each mode at each speed grade (section 8). The nine
SRAM macros stand in one row along the south edge, and the logic fills the
band above them.

One layout serves two speed grades: 1.125 GHz (889 ps), the mission grade,
signed off as ``ame_top``, and 1.25 GHz (800 ps), signed off as
``ame_top_g125``. The GDS, LEF, Liberty, netlists and SPEF are the same for
both; only the SDC views differ, in the core period and the bound on the
crossings and resets. A top that clocks the block at 1.25 GHz takes the
``ame_top_g125_*.sdc`` views.

The compact derivative, ``ame_top_compact``, is a second layout of the same
netlist on a die of 220.482 x 137.700 um, signed off at 889 ps only (block
specification, section 10). It is instantiated as the cell
``ame_top_compact``, and the top module of its netlist carries that name.
Its ports, the edges and order of its pins, its port budgets, supplies and
clocks, and the pattern of its M7 reservation are those of ``ame_top``.
Its outline and pin positions differ: the west and east pins lie between
y 90.16 and 133.54 um, and 1,149 reserved M7 tracks cross it. It has no
1.25 GHz grade, so a top that clocks a block at 1.25 GHz must place
``ame_top``. The supply figures of section 4 were measured on ``ame_top``,
and the derivative's own static drop is measured at its sign-off. A chip
library can hold both cells.

The seven-macro derivative, ``ame_top_wide``, holds each side of the record
store in one 256x256 macro (``fakeram7_256x256``) in place of two 256x128
macros, so it carries seven SRAM macros instead of nine (block
specification, section 13). It has a synthesized netlist of its own, is
signed off at 889 ps only and is instantiated as the cell ``ame_top_wide``.
Its outline, the names, places, layers and sizes of its 554 LEF pins, its
ports, port budgets, supplies, clocks and modes, and its M7 reservation of
1,244 tracks are those of ``ame_top``, so it can stand in the slot of any
of the encoder's eight instances. Its macros stand in one row along the
south edge: the list-0 bank pair, the list-1 bank pair, ``u_org``,
``u_rec_a`` and ``u_rec_b``. Each record macro faces west into a pin
channel of its own, 16 um wide for ``u_rec_a`` and 8 um for ``u_rec_b``.
Like the compact derivative it has no 1.25 GHz grade, and its static drop
is measured at its sign-off. A chip library can hold it beside the other
two cells.

2. Pins
=======

Signal pins sit on three edges, each pin on the track grid of its layer. The
table lists them by edge in the order in which they are placed, with the
span that each group takes along the edge.

=====  ======================  ===========  ===============================
Edge   Group, in order         Layer        Span (um)
=====  ======================  ===========  ===============================
west   ``desc_data[0:127]``    M4 and M6    y 145.07 down to 122.00
west   ``desc_ready``,         M4, M6       y 121.84, 121.62
       ``desc_valid``
west   ``ref_data[0:127]``     M4 and M6    y 121.45 down to 98.45
west   ``ref_ready``,          M4, M6       y 98.22, 98.06
       ``ref_valid``
west   ``org_data[0:40]``      M4 and M6    y 97.88 down to 90.64
west   ``org_ready``,          M6, M4       y 90.45, 90.25
       ``org_valid``
east   ``res_data[0:127]``     M6 and M4    y 144.91 down to 91.21
east   ``res_ready``,          M6, M4       y 90.77, 90.35
       ``res_valid``
north  ``scan_in[0:15]``       M5           x 26.27 to 49.93
north  ``scan_en``,            M5           x 51.52 to 59.44
       ``test_mode``,
       ``clk``, ``rst_n``,
       ``pclk``, ``presetn``
north  ``apb_paddr[0:11]``,    M5           x 61.02 to 187.31
       ``apb_penable``,
       ``apb_prdata[0:31]``,
       ``apb_pready``,
       ``apb_psel``,
       ``apb_pslverr``,
       ``apb_pwdata[0:31]``,
       ``apb_pwrite``
north  ``scan_out[0:15]``      M5           x 188.89 to 212.56
=====  ======================  ===========  ===============================

Bits of a bus alternate between M4 and M6 on the west and east edges, with
bit 0 on the layer named first, so that neighbouring pins of the top can be
reached on two layers. The west and east pins all lie at the height of the
logic band, above the macro row (y above 90 um). The LEF gives every pin's
exact shape.

3. Routing over the block
=========================

The encoder top routes over the block on M7, on every third M7 track counted
from the first (x = 0.016 um, pitch 0.064 um), 1,244 tracks in all. The block
keeps every one of them and the M7 spacing beside it free of its own shapes
across the whole outline. The block's own M7 shapes are signal wires and the
landings of its M5 to M8 supply stacks, each landing one minimum-width column
of cuts on a free track. The LEF obstructs M7 only where these shapes lie
and obstructs M1 to M6 and M8 in full. The top must drop no via onto the
block.

4. Supplies
===========

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide at a pitch of
10.752 um, which are the LEF's supply pins. The top connects its grid to them
from above. The block's grid runs M9, M8, M6, M5 and the M1 and M2 rails,
and reaches the macros' M4 supply pins through the M5 straps.

The specification allows 2% static drop per rail. In the hierarchy that
limit is shared out between the levels, since their drops add. From its M9
straps down, at the power of the sustained workload, the block drops 0.96%
on ``VDD`` and 1.20% on ``VSS`` (run 008, fed over every M9 strap), so the
top's own grid must hold its drop down to the block's M9 straps to 0.8% on
``VSS`` and 1.0% on ``VDD``, with the block's supply current drawn through
the straps that the top actually joins. The analysis counts
2.0 mW for each 256x128 macro and 1.2 mW for the 256x64 macro, because the
macros have a typical view only.

On ``ame_top_wide`` the analysis counts 4.0 mW for each 256x256 macro, the
figure of the two 256x128 macros that it replaces, so its seven macros draw
the same 17.2 mW as the nine of ``ame_top``. Its drop from the M9 straps is
measured at its sign-off, and the top's share must be set from that figure.

5. Clocks, modes and resets
===========================

``clk`` (1.125 GHz, 889 ps, or 1.25 GHz, 800 ps, in the faster grade) and
``pclk`` (100 MHz) are asynchronous to each other. The block has two modes: ``func``, with ``scan_en`` and ``test_mode``
held at 0, and ``shift``, with both at 1 and both clocks at 10 ns. Clock
uncertainty is 27 ps for setup and 8 ps for hold in both modes. The port
timing counts from the mean clock arrival at the block's port registers, so
the top's tree must deliver each clock to the block pin at the latency that
the block's Liberty view gives (section 8.2).

Inside the block, ``clk`` first meets the core sleep gate ``u_cg_core``,
which stands beside the pin and stops the clock of everything behind the
ports while the block is idle (interface specification, section 3.5). The
block's own tree balances the gated core against the small always-on group,
so the top sees one clock pin with one insertion delay, and sleep changes
nothing at the ports but the cycle in which a CU's transfers are taken.
During sleep the block draws little more than its leakage, so its current
steps up within one cycle when a descriptor, a fill word or an APB write
wakes it.

Both resets are active low and asserted asynchronously. Each domain releases
through a two-flop synchronizer on its own clock. The sequences are these:

* Core domain: assert ``rst_n`` for at least two ``clk`` cycles with ``clk``
  running. A core reset ends on the second rising edge of ``clk`` after
  ``rst_n`` rises, when its synchronizer releases, and every ready output
  stays low until then. ``res_valid`` is low as well. ``desc_ready`` is high
  in the first cycle after the reset ends, and a descriptor offered then is
  accepted. The core takes the configuration again from the APB side and
  starts no iteration before it has arrived. ``rst_n`` must be the reset that the CU scheduler, the
  reference cache and mode decision share, because a core reset abandons
  every stream in flight on both sides.
* APB domain: assert ``presetn`` for at least two ``pclk`` cycles with
  ``pclk`` running. An APB reset ends on the second rising edge of ``pclk``
  after ``presetn`` rises, when its synchronizer releases, and
  ``apb_pready`` is low until then. ``presetn`` may come
  alone, and then leaves the core as it was.

The interface specification (section 3.3) gives what each reset alone does.

6. Port budgets and environment
===============================

Every input is timed for a ``BUFx2`` driver and every output for a load of
one register pin and 20 um of wire (4.02 fF). The budgets, counted from the
mean clock arrival, are given below. Minimum delays are 0.

===========  ===========  =========  ====================================
Interface    Clock        Budget     Ports
===========  ===========  =========  ====================================
descriptor   ``clk``      350 ps     ``desc_valid``, ``desc_data``,
                                     ``desc_ready``
fill         ``clk``      400 ps     ``ref_*``, ``org_*``
results      ``clk``      445 ps     ``res_valid``, ``res_data``,
                                     ``res_ready``
APB          ``pclk``     4 ns       ``apb_*``
scan, shift  ``clk`` or   4 ns       ``scan_in``, ``scan_out``
             ``pclk``
===========  ===========  =========  ====================================

The budgets are the same at both grades, because the top's flops and wires
outside the block do not speed up with the grade, so the block's own share
of each port path is the period less the budget (block specification,
section 9.2). The resets are bounded to one core period of the grade from
the port, with no hold check.

The reference cache and the sender of the original share one rule
(interface specification, section 3.1). Within a CU the order of the two
fill ports' words is free. A sender must not hold back one port's words of
a CU until the other port has taken words of a later CU, because the block
holds one CU's original at a time and would then wait for ever.

7. Test
=======

Full scan uses 16 chains of the kit's scan flop. Chains 0 to 14 hold the
``clk`` flops, 438 or 439 each, and chain 15 the 70 ``pclk`` flops; chain
``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The kit's scan flop has
only an inverting output, so data inverts along a chain; the build's chain
list (``scan_chains.txt``) gives each flop's position and inversion. From
release 1.5 the flops of a chain follow the clock tree's leaves in order of
clock arrival (block specification, section 11.2), so the order differs
between the layouts and from earlier releases: take it from the chain list
of the layout in hand. ``scan_en`` selects
the chains and opens every clock gate, and ``test_mode`` bypasses both reset
synchronizers so that the tester drives the resets from the ports. Both
must be held at 0 in functional operation. The two reset synchronizers' own
flops are not on a chain. Scan shift at the top is timed flat, with the
netlist, the SPEF and ``ame_top_shift.sdc``.

``ame_top_wide`` has its own scan insertion and chain list, and its shift
constraints are ``ame_top_wide_shift.sdc``. Its record macros also differ
for the encoder's memory test collars. The derivative holds two 256x256
macros (``u_rec_a/u_ram`` and ``u_rec_b/u_ram``) where ``ame_top`` holds
four 256x128 macros, so it needs two collars fewer.

8. Views
========

The views describe the routed block of the current layout and are built by
``make views`` from the final routed database into ``views/`` of the build
folder (``build/ame_top/views`` by default). ``make views
LAYOUT=ame_top_compact`` builds those of the compact derivative into
``build/ame_top_compact/views`` (section 8.7), and ``make views
LAYOUT=ame_top_wide`` those of the seven-macro derivative into
``build/ame_top_wide/views`` (section 8.8). The same target runs the view
checks of section 8.6. The LEF, Liberty and SDC files are committed under
``views/``, and the sign-off compares them with a fresh build, Liberty
figures within 1% or 0.5 ps. Every committed view names the routed layout
that it comes from by the SHA-256 of its final DEF in the header, and a
rebuild of the same commit gives the same bytes.

The views are listed in the following table.

==========================  ===========  =======================================
File                        Committed    Content
==========================  ===========  =======================================
``ame_top.gds``             no           GDS of the routed block, as streamed
``ame_top.v``               no           final netlist, logic cells and macros
``ame_top_physical.v``      no           final netlist with taps, fill and decap
                                         cells and the supply connections
``ame_top.lef``             yes          abstract of the hard macro
``ame_top_SS.lib``          yes          timing model, slow corner
``ame_top_FF.lib``          yes          timing model, fast corner
``ame_top_SS.spef``         no           parasitics, slow corner
``ame_top_FF.spef``         no           parasitics, fast corner
``ame_top_func.sdc``        yes          constraints, functional mode, 889 ps
``ame_top_shift.sdc``       yes          constraints, scan shift, 1.125 GHz grade
``ame_top_g125_func.sdc``   yes          constraints, functional mode, 800 ps
``ame_top_g125_shift.sdc``  yes          constraints, scan shift, 1.25 GHz grade
==========================  ===========  =======================================

The Liberty views hold no period, since their arcs and checks are those of
the routed block, so they serve both grades.

8.1 Abstract
------------

``ame_top.lef`` is a ``CLASS BLOCK`` macro of 238.842 x 149.310 um with its
origin at the lower left corner of the die. It has 554 pins: 552 signal pins
on M4, M5 and M6 at the west, east and north edges, each with the shape and
layer of the routed layout, and the supply pins ``VDD`` and ``VSS`` as the
block's 1.6 um M9 straps. The obstructions are given by layer in the table
below.

==========  ====================================================================
Layer       Obstruction
==========  ====================================================================
M1 to M6    the whole outline, less a hole of one track pitch round each signal
            pin on the layer
M7          the block's own wires, vias and supply landings only (3,032
            rectangles)
M8          the whole outline
M9          none, as the supply pins are the block's only M9 shapes
==========  ====================================================================

The encoder top routes over the block on the reserved M7 tracks, every third
track counted from the first (x = 0.016 um, pitch 0.064 um), 1,244 tracks in
all. No M7 obstruction lies on a reserved track, and each keeps the layer's
spacing to a minimum-width wire there (0.032 um, or 0.072 um beside a wider
shape). The cut layers carry no obstruction, so the top must not drop vias
onto the block.

8.2 Timing models
-----------------

The two Liberty files model the routed block in functional mode as one cell,
``ame_top``, in libraries ``ame_top_SS`` and ``ame_top_FF``. Each was written
in a session of its own, with only that corner's libraries loaded. The
sources of each corner are given in the following table.

======  ================  ==============================  =====================
Corner  Conditions        Cell libraries                  Parasitics
======  ================  ==============================  =====================
SS      0.63 V, 100 C     kit SS libraries, LVT and SLVT  ``ame_top_SS.spef``
FF      0.77 V, 0 C       kit FF libraries, LVT and SLVT  ``ame_top_FF.spef``
======  ================  ==============================  =====================

Each input of the five interfaces has setup and hold arcs against ``clk`` or
``pclk``, and each output clock-to-output arcs from its clock. Where an output
has two arcs from its clock, the one with ``sdf_cond : "1'b1"`` holds the
early delays and the other the late ones. The APB read data and
``apb_pslverr`` also have combinational arcs from the APB inputs. The clock
pins carry the insertion delay as minimum and maximum clock tree paths, the
minimum pulse width and the minimum period. Setup and hold arcs count from
the clock edge at the block pin, so they contain the insertion delay. Arcs
are indexed by the slew at the block pin and, for outputs, by the total load,
which is the pin capacitance of the model plus the top's load.

The models leave out the constraints' derates, the clock uncertainty and the
driving cell of the ports. The top sets all three for itself and derates the
model's arcs as it derates its own cells, so derates inside the model would
be counted twice. The SRAM macros inside the block have a
typical view only (0.7 V, 25 C) at both corners, so the block's own timing
through them is an estimate. No port arc passes through a macro at this
layout: no input reaches a macro pin, and no macro output reaches a port,
without a register between them. Test mode has no model. Scan shift at the
top is timed flat, with the netlist, the SPEF and ``ame_top_shift.sdc``.

Sixty-four ports of the five interfaces reach no register in functional
mode and have no setup or clock-to-output arc: the unread inputs
(``apb_paddr[1:0]``, ``apb_pwdata[31:16]``, ``desc_data[25:0]`` and
``desc_data[127:125]``) and the outputs ``apb_prdata[31:16]`` and
``apb_pslverr``, which are constant or follow the APB inputs only.

The table gives the worst arc of each interface at zero slew and no load
outside the pin, in ps, from the views of the release 1.3 layout (final DEF
``e2a55d4d118e``), as ``scripts/liberty_summary.py`` prints them. Setup and
hold are the largest of the interface's inputs, clock-to-output the latest
and earliest of its outputs. The arcs hold no period, so the views serve
both grades.

=========  ======  ======  ========  ========  ======  ======  ========  ========
Interface  SS                                  FF
---------  ----------------------------------  ----------------------------------
\          Setup   Hold    Latest    Earliest  Setup   Hold    Latest    Earliest
=========  ======  ======  ========  ========  ======  ======  ========  ========
desc\_     -32.3   207.8   580.4     500.2     -25.2   122.7   315.6     287.2
ref\_      -24.1   220.0   555.9     493.0     -40.5   135.5   332.7     279.0
org\_      -43.3   202.2   551.5     471.8     -35.5   131.0   303.2     273.0
res\_      -44.6   151.3   521.1     407.2     -31.2   94.5    289.8     242.0
apb\_      331.8   -8.3    289.4     166.9     168.5   2.8     155.8     95.2
=========  ======  ======  ========  ========  ======  ======  ========  ========

The insertion delay of ``clk`` at zero slew, rise and fall, is 251 to 347 ps
at SS and 149 to 230 ps at FF, the latest pins being the SRAM macros' clock
pins behind their gates; that of ``pclk`` is 51 to 59 ps at SS and 32 to
37 ps at FF.

8.3 Parasitics
--------------

The SPEF files hold the routed block's wires, extracted from the final DEF as
the sign-off extracts them: the kit's RC rules, with cut resistances of
17.2 ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8,
V9), which the technology LEF lacks. The slow corner takes the rules as its
maximum RC and the fast corner as its minimum RC. The kit has one set of
rules, so the two files are the same. Names are those of the netlists, with
the escaped slashes of flat instance names.

8.4 Constraints
---------------

``ame_top_func.sdc`` and ``ame_top_shift.sdc`` are the block's mode
constraints of the 1.125 GHz grade as the sign-off read them on the routed
block, written out resolved: they need none of the block's sourced files.
``ame_top_g125_func.sdc`` and ``ame_top_g125_shift.sdc`` are the same at
800 ps and differ from them only in the ``clk`` period and the
``set_max_delay`` of the crossings and resets. Clocks are propagated.
The port delays keep the budgets of section 6 and count from a reference
register, the one nearest the mean clock arrival at the slow corner, named by
``-reference_pin``. The derates (5%, and 10% on the SRAM macros) and the
uncertainties are the block's own. The ``set_driving_cell`` and ``set_load``
lines give the environment that the block was closed in, a ``BUFx2`` on every
input and 4.02 fF on every output, and a comment above each group says so.
The top replaces them with its own drivers and loads.

8.5 Netlists and GDS
--------------------

``ame_top.v`` is the final netlist without physical cells, for timing and
simulation. At this layout it has the same instances as the flow's final
netlist. The netlist
with physical cells adds 83,247 tap, fill and decap cells and the ``VDD`` and
``VSS`` connections of every cell, for LVS and power analysis at the top.
``ame_top.gds`` is a copy of the block's final GDS. Its library and cell
headers hold the time of the stream-out, so its checksum changes with every
GDS write even where the layout does not.

8.6 Checks
----------

``make check-views`` (run by ``make views``) holds the views to the routed
layout. Its checks are listed in the table.

===============  ==============================================================
Check            Rule
===============  ==============================================================
lef pins         outline, pin names, directions, uses, layers and shapes equal
                 the final DEF's, M1 to M8 are obstructed and M9 is not, and
                 the supply pins lie on M9 only
m7 reservation   no M7 obstruction lies on a reserved track or within the M7
                 spacing of a minimum-width wire there, and the layout's own
                 M7 reservation lies on the same tracks
m7 coverage      every M7 wire and via shape of the final DEF lies inside an
                 M7 obstruction
liberty SS, FF   the worst setup and the latest clock-to-output of each
                 interface agree with the routed block, and every timed port
                 has its arc
cell name        the LEF's MACRO and FOREIGN, each Liberty's cell and library,
                 the module of both netlists, the SPEF's design and the SDC's
                 current design name the layout's cell
gds              one top cell of that name, its bounding box the final DEF's
                 die, and cell for cell and shape for shape the build's final
                 GDS apart from the top cell's name
===============  ==============================================================

For a layout other than ``ame_top``, ``make check-views`` also proves both
renamed netlists equal to the final netlist, register by register, with
the SRAM macros compared at their pins.

For the Liberty check, each corner's ports are timed in a separate session on
the final database with that corner's SPEF and the functional constraints, as
the model describes them: input and output delays of 0 against the port's
clock, no uncertainty and no derates. Two points are compared, zero slew
with no load, and 40 ps of slew on every input with 10 fF on every output.
Clock-to-output must agree within 1% or 0.5 ps at both points, and setup at
zero slew. The model's setup tables add the effects of clock and data slew
separately, which is exact only at zero slew: at 40 ps the worst setup of
``res_ready`` is 2.0 ps below the timed block at both corners, an optimistic
error. Setup above zero slew is therefore held to 1% of the clock period.

One waiver stands. In the two layouts of the block's netlist, ``ame_top``
and ``ame_top_compact``, the layout tool's model puts the APB setup arcs
through the register decode above the routed block, at zero slew by 9.75
and 10.59 ps at SS and 5.44 and 6.14 ps at FF. OpenROAD's model of the
``ame_top`` database gives 354.06 ps against the routed block's 354.39 ps at
SS, so the error is the model writer's. The check lets an APB setup arc of
these two layouts stand above the routed block by at most 12 ps, never
below it, and still fails on every other interface and on
``ame_top_wide`` as before. The arcs are pessimistic by about 0.3% of the
APB budget, which costs the top nothing.

The checks leave out the hold arcs, the early delays, the combinational
arcs and the shift constraints, and compare the netlists with the final
netlist only where they are renamed. Each check has tests that feed
it a broken view and see it fail.

8.7 Views of the derivatives
----------------------------

Each block has its own committed views, as listed below.

=====================  =====================================  ================
Block                  Committed views                        Grades
=====================  =====================================  ================
``ame_top``            ``views/ame_top.*``,                   889 and 800 ps
                       ``views/ame_top_g125_*.sdc``,
                       ``views/power/ame_top_*.rpt``
``ame_top_compact``    ``views/ame_top_compact.*``,           889 ps only
                       ``views/power/ame_top_compact_*.rpt``
``ame_top_wide``       ``views/ame_top_wide.*``,              889 ps only
                       ``views/power/ame_top_wide_*.rpt``
=====================  =====================================  ================

The derivative's views are the set of the table in section 8 with
``ame_top_compact`` in place of ``ame_top`` in every file name, less the
two ``ame_top_g125`` constraint files. Of these, the LEF, the Liberty
views at SS and FF and the functional and shift constraints at 889 ps are
committed, and the GDS, the netlists and the SPEF are not. The power reports of the full,
idle and partial loads stand under ``views/power/``.

The derivative is signed off as module ``ame_top``, because the locked
testbench and the sign-off's netlist runs instantiate that name. Its
hand-off views carry the cell name ``ame_top_compact`` instead: the LEF
macro, the Liberty cell, the GDS cell and the netlist's top module. The
renamed netlist is proved equal to the signed-off one, and the renamed LEF
and GDS are checked against the routed database, in addition to the checks
of section 8.6. No 800 ps constraints are written for the derivative.

8.8 Views of the seven-macro derivative
---------------------------------------

The views of ``ame_top_wide`` are the set of the table in section 8 with
``ame_top_wide`` in place of ``ame_top`` in every file name, less the two
``ame_top_g125`` constraint files. The LEF, the Liberty views at SS and FF
and the functional and shift constraints at 889 ps are committed, and the
GDS, the netlists and the SPEF are not. The power reports of the full, idle
and partial loads stand under ``views/power/``, as listed in section 8.7.

The derivative is synthesized at 889 ps from its own design description,
which sets the define ``AME_WIDE_RECORD``, and is signed off as module
``ame_top`` for the same reason as the compact derivative. Its hand-off
views carry the cell name ``ame_top_wide``, and the renamed netlist is
proved equal to the signed-off one.

The LEF keeps the outline of ``ame_top`` and its 554 pins with their names,
places, layers and sizes. ``scripts/check_lef_pins.py`` holds it to
``views/ame_top.lef`` in every sign-off of the derivative, in addition to
the checks of section 8.6, so a top floorplanned for ``ame_top`` takes the
derivative in the same slot. The M7 obstructions, the Liberty arcs and the
insertion delays come from the derivative's own routed layout, so the top
must be timed with the derivative's views. Its worst arcs are measured at
its sign-off, and the figures of section 8.2 are those of ``ame_top``.

9. Spare cells and metal-only changes
=====================================

The block carries clusters of spare cells over the whole core and a
revision byte that is set by metal, so that a fault found after the base
layers are fixed can be mended by a change of the metal layers alone
(block specification, section 8).

9.1 Spare clusters
------------------

Every standard-cell site of the core lies within 15 um of a cluster
centre. Of the 59 clusters, 33 stand as 11 columns by 3 rows over the
logic band, and 26 in single columns on the centre lines of the free rows
below it, in the two end slots, the five pin channels and the rows over the
original's macro. The block specification, section 8.2, gives the regions
and the count of each. The spare cluster list (``doc/spare_clusters.rst``)
is generated from the routed layout and gives every cluster's name and
centre.

``ame_top_wide`` carries 61 clusters, derived by the same rules from its
own macro row (block specification, section 13.2). No metal-only change has
been rehearsed on it.

Each cluster holds 21 LVT cells, placed FIXED, as the table lists with the
pins that a change list names. A cell is named
``spare_<column>_<row>_<kind><n>``, for example ``spare_07_2_nand3``, and
the two tie nets of a cluster are ``spare_<column>_<row>_low`` and
``spare_<column>_<row>_high``.

=============  =========================  ==============  ======  ==========
Names          Cell                       Inputs          Output  Inputs on
=============  =========================  ==============  ======  ==========
nand0 to 3     ``NAND2x1_ASAP7_75t_L``    A, B            Y       ``_low``
nor0 to 3      ``NOR2x1_ASAP7_75t_L``     A, B            Y       ``_high``
inv0, inv1     ``INVx1_ASAP7_75t_L``      A               Y       ``_low``
aoi0, aoi1     ``AOI22x1_ASAP7_75t_L``    A1, A2, B1, B2  Y       ``_low``
oai0, oai1     ``OAI22x1_ASAP7_75t_L``    A1, A2, B1, B2  Y       ``_high``
xor0           ``XOR2x1_ASAP7_75t_L``     A, B            Y       ``_low``
buf0, buf1     ``BUFx2_ASAP7_75t_L``      A               Y       ``_low``
flop0, flop1   ``SDFHx1_ASAP7_75t_L``     CLK, D, SE, SI  QN      ``_low``
tielo0         ``TIELOx1_ASAP7_75t_L``    none            L       drives
                                                                  ``_low``
tiehi0         ``TIEHIx1_ASAP7_75t_L``    none            H       drives
                                                                  ``_high``
=============  =========================  ==============  ======  ==========

Outputs of unused spares are open, and the spare flops' clocks are tied
low, so the clusters draw leakage only and put no load on the clock tree.
Unused spare flops are not on the scan chains of section 7. A spare that a
change puts to use keeps its name and counts as logic in every check.

9.2 Revision cells
------------------

The revision byte of ``ID`` (interface specification, section 4) comes from
sixteen tie cells under ``u_apb/u_revision``. Bit ``N`` has a
``TIEHIx1_ASAP7_75t_L`` named ``u_high`` and a ``TIELOx1_ASAP7_75t_L`` named
``u_low`` in the generate block ``bit_pair[N]``. The cell of the bit's value
drives the bit's net and the other has its output open, so releases 1.2 and 1.3 have
``u_high`` driving bit 0 and ``u_low`` driving bits 1 to 7. The cells stand
FIXED in eight pairs beside the APB register block near the north edge, the
two cells of a pair abutting in one row. The spare cluster list gives each
cell's flat name, as synthesis writes it, and its place.

9.3 Making a change
-------------------

A metal-only change is kept under ``eco/NAME/``, with the RTL patch, its
specification change and a change list, and is built by
``make eco-metal ECO_NAME=NAME``. The change list holds one action a line,
in the forms of the table below, with the instance and net names of the
routed database.

=====================================  ==========================================
Line                                   Action
=====================================  ==========================================
``create NET``                         adds a net with no pins
``connect INSTANCE PIN NET``           joins a pin of the instance to the net,
                                       off any net that it was on
``disconnect INSTANCE PIN``            lifts a pin of the instance off its net
``scan SPARE after FLOP``              stitches a spare flop into FLOP's chain
                                       right behind FLOP
=====================================  ==========================================

A net may also be written ``{pin INSTANCE PIN}``, the net on that pin, and
an instance ``{driver NET}``, the cell that drives the net, both as they
stand before the change. These forms keep a list readable where synthesis
gave a net no stable name.

To flip a revision bit, the driving cell's output is disconnected and its
partner's output is connected to the bit's net. A spare gate is put to use
by disconnecting its inputs from the cluster's tie net and connecting them
and its output to the nets of the fix.

The stage applies the list to a copy of the release's routed database,
routes the touched nets again on M2 to M7 and writes the changed block's
database, netlists, SPEF and GDS. Cells, places, orientations, fill and
the power grid stay as in the release, so the outline, the pins and the
reserved M7 tracks of the abstract do not change. The block's own M7 wires
can move, so the M7 obstructions of the abstract and the timing models must
be rebuilt from the changed database before the top takes it.

9.4 Checking a change
---------------------

A changed block has a sign-off configuration of its own for each speed
grade, ``ame_top_NAME.toml`` at 889 ps and ``ame_top_g125_NAME.toml`` at
800 ps, each with its grade's limits and the same frozen table. It is
accepted only when the whole sign-off runs of both configurations end
SIGNOFF PASS and the project's routed checks pass on the changed database,
since a spare gate and its wire on a path closed at 800 ps can still pass
at 889 ps. The checks that bear on a
metal-only change are listed below.

=====================  ======================================================
Check                  Rule
=====================  ======================================================
frozen                 base layers, pins and outline equal those of the
                       release's routed database
whole sign-off         SIGNOFF PASS of the change's own configuration at each
                       grade, with the patched expectations in its testbench
M7 reservation         no shape of the block on a reserved M7 track or within
                       the M7 spacing of it
floorplan              outline, macro row and pins as the block
                       specification, section 7, sets them
gating, scan           used spares counted as logic, and a used spare flop
                       either on the nearest chain between two of its flops
                       or listed as unscanned with the reason
four-state reset       the reset simulation on the changed netlist
cluster                59 complete clusters, unused spares tied to their own
                       cluster and open, every site within 15 um of a cluster
                       centre, used spares reported with what they join
revision cells         sixteen cells in abutting FIXED pairs, and the byte
                       that the change sets
=====================  ======================================================

The stage's report lists every net that the router touched and the setup
and hold of the whole block at both corners before and after the change.
