.. ===========================================================================
.. 002_first_placement.rst : first placement of the full RTL
.. ===========================================================================

###################################
Run 002: first placement of the RTL
###################################

The first placement of the full RTL (an earlier tree) ended at -3,230 ps on
one path, from ``presetn`` to ``apb_pready``::

    Startpoint: presetn (input port)
    Endpoint: apb_pready (output port clocked by pclk)
    slack (VIOLATED)  -3230

The reset synchronizer's test bypass (``test_mode ? ~reset_n : held``) fed
every ready output, so each reset pin had a combinational path to the ports.
The reset bound of one core period, with the APB's 4 ns output budget on
top, cannot be met by any layout. Synthesis had merged the bypass mux into a
complex gate, so the functional mode's case analysis on ``test_mode`` did not
cut the path. The fix (commit b5d15b9) gates the ports with the
synchronizer's own flop, whose asynchronous set is timed as recovery and
removal.

The run after the fix placed the design at 4 threads through the stock
placement stages. The table gives the figures at the slow corner with ideal
clocks, from the flow's detailed placement report.

===================================  ================
Figure                               Value
===================================  ================
Die                                  235.8 x 147.4 um
Aspect                               1.600
Utilization at floorplan             53.2%
Instances (5,895 taps)               47,820
Standard-cell area                   5,980 um2
Worst setup slack                    +59.95 ps
TNS                                  0
SLVT share of cells                  8.4%
===================================  ================

The floorplan check passed all seven items, and the placed netlist was
proved equal to the RTL by the equivalence checker (mode replace, 9 macros
compared at their pins, 27 s). No scan flops were in this run, and the clock
tree, routing and hold were not run.
