.. ===========================================================================
.. 004_signoff.rst : whole sign-off run of the frozen RTL
.. ===========================================================================

###########################################
Run 004: whole sign-off of the frozen RTL
###########################################

The outline was sized again with the scan flops counted (commit fa28576),
the flow was rebuilt from synthesis to GDS in ``build/ame_top`` at 8
threads (about 3 minutes), and the sign-off command ran whole with
``--record`` (``-j 8``, 29 minutes). It ended::

    PASS  slack        42 of 42 items passed, 307 s
    PASS  crossings    6 of 6 items passed, 302 s
    PASS  drc          3 of 3 items passed, 1656 s
    PASS  mutants      2 of 2 items passed, 1725 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ame_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against run 003 the die grew from 235.7 x 147.4 um to 238.8 x 149.3 um, and
the figures moved as the table shows.

==============================  ===============  ===============
Figure                          Run 003          Run 004
==============================  ===============  ===============
Utilization at the floorplan    54.6%            53.1%
Setup slack, SS                 +20.1 ps         +22.2 ps
Hold slack, FF                  +10.9 ps         +11.9 ps
Power, sustained workload       57.7 mW          57.8 mW
IR drop                         -                0.73%
Clock skew                      -                45 ps
Cell area                       6,934 um2        7,024 um2
Placed cells                    -                50,063
==============================  ===============  ===============

The project's own checks on the same layout: the floorplan check passed its
seven items, the scan check shifted through all 16 chains, the SLVT share
was 3.6% and 95.1% of flops sat behind a clock gate, the placed netlist was
proved equal to the RTL, and the power check on the routed netlist with its
parasitics gave 12.216 mW at full load, 1.639 mW idle (13.4%) and 2.413 mW
at partial load (19.7%), in ``004_power/``.

Global routing left 44 gcell edges over their adjusted capacity, the worst by
3 tracks and none short of physical tracks, at the channel mouths of the
macro row (``doc/images/ame_top_congestion.png``). Detailed routing ended
with no violation. The macros have a typical view only, so slack, power and
IR drop that rest on them are estimates, as the run's notes say.

After the run, the placed-design check of a clean CI run failed on 66
supply pins of the scan port buffers, which the stitching step adds after
global placement and which joined the grid only at a later stage. Commit
a7a7c08 connects them in the stitching step. The final DEF rebuilt from it
is byte for byte the same as this run's, so the sign-off result stands.
