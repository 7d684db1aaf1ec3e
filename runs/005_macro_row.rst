.. ===========================================================================
.. 005_macro_row.rst : global route overflow at the macro row
.. ===========================================================================

##############################################
Run 005: global route overflow at the macro row
##############################################

The frozen outline was stated in the floorplan script (commit 63dfd77) and
the flow rebuilt from synthesis. Global routing again ended over capacity::

    [INFO GRT-9038] Overflow: 48 tracks on 46 gcell edges, 0 edges short of tracks.
    M6              551669        147646           26.76%             2 /  0 / 41
    Total          3864307        597264           15.46%             4 /  2 / 48

Cause
=====

The congestion report names the nets through each overflowing edge. Three
groups held 44 of the 46 edges, 41 of them on M6, the only horizontal layer
that is free over the macros (they block M1 to M4).

* x 74 to 81 um and x 40 to 51 um, y 0.5 to 9 um: the list select of the
  reference banks. The alignment cells of list 0, at the bottom of the
  list-0 channel, fed AO221 cells at the bottom of the list-1 channel, 40 um
  east, across two macros. The read data pins lie at the bottom of an
  unflipped macro face, so both ends sat at the south edge.
* x 195 to 198 um, y 47 to 74 um: the record write data. Sides A and B take
  the same 256-bit write data, and with the pairs formed by side
  (A low with A high, B low with B high) each write net ran from its driver
  in one channel over a whole macro to the other side's channel, at the
  height of the write pins.
* The side select of the record read data, which merges A low with B low
  and A high with B high, crossed the same macros at the height of the read
  pins.

Fix
===

Commit b88498c changed the macro row and the grid, within the frozen
outline and with the RTL unchanged.

* The record channels now hold the same half of both sides (A low with
  B low, A high with B high), so the shared write data and the side select
  stay inside one channel.
* Every macro is flipped north to south, so its read data pins face the
  logic band and the list select of the reference banks lies in the band,
  where every layer is free. The flipped pins fall half an M4 pitch off the
  track grid, so the row stands 24 nm above the core's south edge.
* With the first two changes, four edges were left over by one track, all
  under the VSS straps of M8, where each M5 to M8 stack's M6 landing of four
  rows of cuts blocked the M6 tracks. The stacks now have two rows of cuts.

Results
=======

Figures of global routing are the router's own. Slack, IR drop and area are
the whole sign-off run's on the layout of commit b88498c with the ECO stage
of commit 12251ec.

==============================  ===============  ===============
Figure                          Before           After
==============================  ===============  ===============
Overflowing gcell edges         46 (48 tracks)   0
M6 usage                        26.8%            23.5%
Global route wire length        427.8 mm         415.9 mm
Setup slack, SS, before ECO     +22.2 ps         +36.3 ps
Setup slack, SS, final          \-               +48.7 ps
Hold slack, FF, final           \-               +13.9 ps
Static IR drop, worst rail      0.73%            1.20% (VSS)
Cell area                       7,024 um2        7,197 um2
==============================  ===============  ===============

Detailed routing, DRC and LVS stayed clean. The worst rail's drop rose from
0.73% to 1.20%, at a cell at the bottom of the original's channel, with half
the cuts in each M5 to M8 stack; it stays under the 2% limit.

The whole sign-off run of this layout failed one item::

    FAIL  clocks       15 of 16 items passed, 1156 s
        fail port_skew/func/SS/clk: 0.068394 ns (at most 0.04445),
        u_fetch/macro_we[3]$_SDFF_PP0_/CLK at 0.3219, mean 0.2535

The write enables of the reference macros now have their pins at the bottom
of the row, and their registers moved there with them. The tree builder fed
the two registers at the bottom of the list-1 channel through a BUFx2 at
level 5 with 21 fF of load and 137 ps of slew, the only tree buffer over
75 ps. Run 006 takes this up.
