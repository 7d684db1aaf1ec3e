.. ===========================================================================
.. 028_hold_first_read.rst : hold repair of release 1.4, first read
.. ===========================================================================

####################################################################
Run 028: hold-repair cells and hold paths of release 1.4, first read
####################################################################

The routed layouts of release 1.4 (run 026's build: ``ame_top`` final DEF
MD5 ``e2a55d4d118e``, ``ame_top_compact`` ``c9bd3698e2dd``) were read
before any change. Nothing was rebuilt for this record. Two scripts were
run.

- ``make cell-growth`` (``scripts/cell_growth.py``, extended for this
  release) counts the cells that each stage's hold repair inserted, tied to
  the stage's log, by the cause that the cell's chain of hold cells leads
  to, with area and leakage from the kit's TT Liberty.
- ``make hold-paths`` (``scripts/hold_readout.tcl`` and
  ``scripts/hold_paths.py``) times every hold path end within 60 ps at FF,
  one mode a session, on the tree's database (estimated wires, the
  committed constraints) and on the final layout with the sign-off's own
  FF parasitics. It gives the path ends by cause, each scan link's clock
  skew, and the loss of slack per cause from the tree to sign-off.

1. Hold-repair cells
====================

Each stage's new hold cells in its DEF equal the insertions in its log,
except 11 cells on ``ame_top`` that the repair on the global routes
inserted and took out again. Floorplan-stage hold cells on ``ame_top``
(257) are all taken out by placement and are left out below.

================================  ===============================  ===============================
Cause                             ``ame_top``                      ``ame_top_compact``
================================  ===============================  ===============================
Into SRAM macro inputs            962, 79.6 um2, 1.62 uW           1,259, 112.3 um2, 2.40 uW
On scan links                     4,909, 391.2 um2, 7.74 uW        5,011, 399.5 um2, 7.90 uW
At ports                          927, 78.1 um2, 1.62 uW           1,464, 114.8 um2, 2.24 uW
Register to register              3,238, 274.5 um2, 5.72 uW        4,121, 380.4 um2, 8.30 uW
Total                             10,036, 823.4 um2, 16.69 uW      11,855, 1,007.1 um2, 20.85 uW
Tree / global routes / ECO        6,899 / 1,791 / 1,346            9,749 / 2,106 / 0
================================  ===============================  ===============================

The targets of release 1.5 are half of each: 5,018 cells, 411.7 um2 and
8.35 uW on ``ame_top``, 5,927 cells, 503.5 um2 and 10.42 uW on the
derivative. The derivative's tree repair stopped at its buffer limit
(9,749), and its ECO stage inserted none. Beside them, the clock tree has
645 cells (92.0 um2) on ``ame_top`` and 689 (98.0 um2) on the derivative,
setup repair 895 and 553, design-rule repair 1,498 and 973. The
leakage here is the Liberty's state-independent figure, which reads
higher than the power analysis, which weights the states by activity
(119.8 uW for all standard cells of ``ame_top``).

2. Scan links
=============

On ``ame_top``, 4,029 hold cells at the tree's stage stood on 3,269 of the
6,615 scan links. By the early clock arrivals of the two flops (the
derate of the tree left out), the links' skew fell as follows::

    skew (ps)          links  buffered   cells  bare slack median
          .. -10         121        27      30              27.47
      -10 .. -5          122        88      93              11.72
       -5 .. 0         3,027     1,393   1,466              17.75
        0 .. 5         3,092     1,518   1,746              17.09
        5 .. 10          122       113     204               0.24
       10 .. 20           55        54     143             -11.96
       20 .. 40           71        71     323             -31.15

Most links are buffered at small skew, so the skew alone does not explain
them. The hold cells of all links were then taken out on a copy of the
tree's database (``HOLD_REMOVE``) and the links timed bare. Counting the
clock path as the check does, with its derate and the common path's
credit, a link's bare slack plus its effective skew (late capture less the
credit, less early launch) is 14.8 ps at the 1st percentile, 15.7 ps at the
10th, 16.8 ps at the 25th and 20.3 ps at the median. The derate of the
unshared clock path is under 0.5 ps for half of the links (both flops on
one leaf) and over 8 ps for a quarter (flops of different branches), up
to 24 ps. 6,002 of the 6,623 links captured later than they launched by
that measure.

So a link whose two flops share a leaf and whose capture is no later than
its launch needs no hold cell at a margin of 14 ps: of the bare links,
33 fell under 14 ps once their effective skew was set to zero, and 1,791
under 17 ps. The estimate for a chain ordered by leaf and clock arrival is
therefore a few hundred link cells, all on links between leaves, against
4,909.

3. Loss from the tree to sign-off
=================================

The slack of each path end at the tree's stage less its slack at
sign-off, over the ends timed at both, at FF:

=====================  ================  ================  ================  ================
Cause                  ``ame_top`` 50%   ``ame_top`` 95%   compact 50%       compact 95%
=====================  ================  ================  ================  ================
Scan links             0.4 ps            2.8 ps            0.3 ps            3.3 ps
SRAM inputs            -3.3 ps           16.2 ps           5.9 ps            20.0 ps
Ports                  -15.4 ps          2.8 ps            -0.6 ps           10.9 ps
Register to register   0.7 ps            6.3 ps            0.6 ps            6.0 ps
=====================  ================  ================  ================  ================

The scan link and register figures are over the ends whose hold cells did
not change between the two stages (5,891 links and 3,287 register ends on
``ame_top``). The SRAM and port figures are over every end, since few of
them kept their cells. Ports gain on ``ame_top`` because the later stages
add hold cells there.

4. Estimates
============

- Scan order by clock arrival with a link margin of 14 ps (the ECO
  stage's 11 ps and the links' 95th percentile): about 4,500 of the 4,909
  link cells, if the links between leaves are few.
- Margins by class: the register paths' 95th percentile (6.3 ps) gives
  17 ps, the margin already used, so nothing there. The SRAM inputs keep
  20 ps more than the register paths, and their loss gives 16 ps: 4 to
  10 ps less on 1,106 inputs, about one cell in three.
- Clock arrival of the channel groups: the register-to-register hold cells
  on paths whose capture is 20 to 40 ps late (the interpolator's columns,
  the bottom ring and the fill control) are about 450 on ``ame_top``.

5. Timing of release 1.4
========================

The ten worst setup paths at SS and the five worst hold paths at FF of
both layouts are those of run 026's records; the worst at sign-off were
+29.6 ps setup at 800 ps and +15.5 ps hold on ``ame_top``, +34.1 ps and
+10.5 ps on the derivative. The five worst hold ends of ``ame_top`` are
scan links at +15.5 to +16.2 ps, each unbuffered with its capture clock
0 to 1 ps after its launch.
