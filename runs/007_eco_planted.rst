.. ===========================================================================
.. 007_eco_planted.rst : the ECO stage on a planted setup miss
.. ===========================================================================

############################################
Run 007: the ECO stage on a planted setup miss
############################################

``make eco-plant`` copies the routed database, weakens every cell on the ten
worst setup paths of the slow corner to the smallest drive of its function
(``tests/eco/plant_setup_miss.tcl``), routes the changed nets again, and runs
the ECO stage on the copy. The build's own stages are left as they were. The
run was made on the routed database of the build that run 008 signs off
(final DEF ``b4530feeb042``), at 8 threads::

    Plant: worst setup slack 31.31 ps before
    Plant: 37 cells weakened, worst setup slack -128.25 ps
    Plant: remap4744 AOI21x1_ASAP7_75t_L -> AOI21xp33_ASAP7_75t_L
    ...

The ECO stage then reported, from its own extraction of the copy::

    Margins: setup 5 ps, hold 10 ps
    Before:
      scene             setup       hold
      func_slow       -126.20      29.07
      func_fast        247.07       9.16
      shift_slow       821.84      29.07
      shift_fast       852.70       9.16
    Misses: func_slow setup, func_fast hold, shift_fast hold
    After:
      scene             setup       hold
      func_slow          6.19      35.46
      func_fast        247.08      14.41
      shift_slow       821.84      35.46
      shift_fast       852.70      14.41
    Changes: 721 added, 233 resized, 0 removed, 0 moved
    ECO: every miss repaired

The incremental detailed route ended with no violation, and slew,
capacitance and fanout had no violation before or after. Of the changes,
the hold repair accounts for the 721 added buffers (720 on the undamaged
database) and for 196 resizings, the same cells that the stage resizes on
the undamaged database. The other
37 resizings are the setup repair: 10 of them take planted cells back up,
and 27 size other cells on the damaged paths, so 27 planted cells stay at
their weakest drive where the paths met the margin without them. Setup
repair took 2.2 s and the incremental route 2.4 s.

What was not done: the repaired copy was timed by the stage itself, not by
the sign-off command, and the stage's extraction reads setup about 12 ps
worse than the sign-off's.
