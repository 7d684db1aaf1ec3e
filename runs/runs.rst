.. ===========================================================================
.. runs.rst : table of layout runs of ame_top
.. ===========================================================================

####
Runs
####

Each run that decided something has a record beside this table. Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty; hold is at the fast corner. Before the clock tree, clocks are
ideal. A dash marks a figure that the stage does not give. Runs up to 017
are timed at 889 ps; runs 018 and 019 at the 1.25 GHz grade's 800 ps, and
the whole sign-offs from run 020 on give the 800 ps figure, the tighter of
the two grades, with the 889 ps one in their records. Runs of the compact
layout, ame_top_compact, and of the seven-macro layout, ame_top_wide, are
timed at their only period, 889 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
   * - :doc:`001_first_synthesis`
     - b5d15b9
     - synthesis, both widths
     - 0 (estimate)
     - -
     - -
     - -
     - -
     - 40,121
     - 5,677
   * - :doc:`002_first_placement`
     - b5d15b9
     - detailed placement
     - 0 (worst slack +60)
     - 0
     - -
     - -
     - -
     - 47,820
     - 5,980
   * - :doc:`003_first_signoff`
     - 59717d8
     - sign-off, whole
     - +20.1
     - 0
     - +10.9
     - 37 edges
     - 0
     - 49,303
     - 6,934
   * - :doc:`004_signoff`
     - fa28576
     - sign-off, whole (PASS)
     - +22.2
     - 0
     - +11.9
     - 44 edges
     - 0
     - 50,063
     - 7,024
   * - :doc:`005_macro_row`
     - b88498c
     - sign-off, whole (clocks failed)
     - +48.7
     - 0
     - +13.9
     - 0 edges (was 46)
     - 0
     - 52,162
     - 7,197
   * - :doc:`006_port_skew`
     - 5689559
     - sign-off, clocks and slack
     - +34.6
     - 0
     - +13.8
     - 0 edges
     - \-
     - \-
     - \-
   * - :doc:`007_eco_planted`
     - c130b02
     - ECO on a damaged copy
     - -126.2 to +6.2 (ECO's own)
     - \-
     - +9.2 to +14.4 (ECO's own)
     - \-
     - 0
     - \-
     - \-
   * - :doc:`008_signoff`
     - 49dd56e
     - sign-off, whole, recorded (PASS)
     - +34.6
     - 0
     - +13.8
     - 0 edges
     - 0
     - 51,229
     - 7,121
   * - :doc:`009_release`
     - 02bd02a
     - sign-off, whole, release bars (PASS)
     - +34.6
     - 0
     - +13.8
     - 0 edges
     - 0
     - 51,229
     - 7,121
   * - :doc:`010_sleep_layout`
     - 94313a4
     - sign-off timing checks, release 1.1 layout
     - +24.7
     - 0
     - +11.3
     - 0 edges (4 with a quarter of M6 kept back)
     - 0
     - 54,907
     - 7,458
   * - :doc:`011_signoff`
     - 36d46a7
     - sign-off, whole, recorded (PASS)
     - +24.7
     - 0
     - +11.3
     - 0 edges
     - 0
     - 54,907
     - 7,458
   * - :doc:`012_release`
     - 385aed6
     - sign-off, whole, release bars (PASS)
     - +24.7
     - 0
     - +11.3
     - 0 edges
     - 0
     - 54,907
     - 7,458
   * - :doc:`013_spare_layout`
     - 1822e9a
     - layouts of release 1.2, sign-off timing checks
     - +47.8
     - 0
     - +11.5
     - 0 edges
     - 0
     - 53,436
     - 7,341
   * - :doc:`014_signoff_port_buffer`
     - 115db1c
     - sign-off, whole, stopped (FAIL: electrical)
     - passed (not kept)
     - 0
     - passed (not kept)
     - 0 edges
     - 0
     - -
     - -
   * - :doc:`015_signoff`
     - 1822e9a
     - sign-off, whole, recorded (PASS)
     - +47.8
     - 0
     - +11.5
     - 0 edges
     - 0
     - 53,436
     - 7,341
   * - :doc:`016_rehearsal`
     - b1a525b
     - metal-only change on a copy, sign-off, whole, recorded (PASS)
     - +47.8
     - 0
     - +11.5
     - 0 edges
     - 0
     - 53,436
     - 7,341
   * - :doc:`017_release`
     - bb43a10
     - sign-off, whole, release bars (PASS)
     - +47.8
     - 0
     - +11.5
     - 0 edges
     - 0
     - 53,436
     - 7,341
   * - :doc:`018_first_placement_800`
     - f82c268
     - release 1.2 at 800 ps: first placement; attempt 1 to GDS, sign-off timing at 800 ps
     - -46.4 placed; +34.4 routed
     - -918.2 placed; 0 routed
     - +15.8
     - 0 edges
     - 0
     - 55,355
     - 7,479
   * - :doc:`019_closure_800`
     - 850700e
     - attempts 2 and 3, layout of release 1.3, sign-off timing at 800 ps
     - +29.6
     - 0
     - +15.5
     - 0 edges
     - 0
     - 55,478
     - 7,523
   * - :doc:`020_signoff`
     - f6d0618, 494b4e1
     - sign-off, whole, both grades, recorded (PASS at 889 ps and at 800 ps)
     - +29.6 (800 ps); +118.6 (889 ps)
     - 0
     - +15.5
     - 0 edges
     - 0
     - 55,478
     - 7,523
   * - :doc:`021_rehearsal`
     - 494b4e1
     - metal-only change on a copy, sign-off, whole, both grades, recorded (PASS)
     - +29.6 (800 ps); +118.6 (889 ps)
     - 0
     - +15.5
     - 0 edges
     - 0
     - 55,478
     - 7,523
   * - :doc:`022_release`
     - 9835589
     - sign-off, whole, release bars, both grades (PASS)
     - +29.6 (800 ps); +118.6 (889 ps)
     - 0
     - +15.5
     - 0 edges
     - 0
     - 55,478
     - 7,523
   * - :doc:`023_compact_first_layout`
     - db8bc0c
     - ame_top_compact at 889 ps, routed with the ECO stage, sign-off timing groups
     - +34.5 (889 ps)
     - 0
     - +11.5
     - 0 edges
     - 0
     - 57,526
     - -
   * - :doc:`024_compact_port_skew`
     - b9533bc
     - ame_top_compact sign-off, whole (clocks failed), then late clock branches moved up the tree, timing groups
     - +34.1 (889 ps)
     - 0
     - +10.5
     - 0 edges
     - 0
     - 56,356
     - -
   * - :doc:`025_signoff_period_leak`
     - 0bbb797
     - sign-off, whole, three configurations; ame_top and ame_top_g125 PASS, stopped in the compact layout's run (build record at 800 ps)
     - +29.6 (800 ps); +118.6 (889 ps)
     - 0
     - +15.5
     - 0 edges
     - 0
     - 55,478
     - -
   * - :doc:`026_signoff`
     - 92705b2
     - sign-off, whole, three configurations (PASS; ame_top_compact on its second run after b2b1152)
     - +29.6 (800 ps); +118.6 (889 ps); +34.1 (compact, 889 ps)
     - 0
     - +15.5; +10.5 (compact)
     - 0 edges
     - 0
     - 55,478; 56,347 (compact)
     - 7,523; 7,624 (compact)
   * - :doc:`027_release`
     - 5d3e83d
     - sign-off, release bars, three configurations on run 026's build (PASS)
     - +29.6 (800 ps); +118.6 (889 ps); +34.1 (compact, 889 ps)
     - 0
     - +15.5; +10.5 (compact)
     - 0 edges
     - 0
     - 55,478; 56,347 (compact)
     - 7,523; 7,624 (compact)
   * - :doc:`028_hold_first_read`
     - 4b038e9
     - read-out of release 1.4's hold repair on run 026's build, both layouts
     - -
     - -
     - +15.5; +10.5 (compact)
     - -
     - -
     - 55,478; 56,347 (compact)
     - 7,523; 7,624 (compact)
   * - :doc:`029_scan_order`
     - working tree on d892ea5
     - attempt 1, scan order by clock arrival, ame_top to the final layout (flow's extraction)
     - -19.4 at the tree (800 ps)
     - -277 at the tree
     - -
     - 0 edges
     - -
     - 51,692
     - 7,228
   * - :doc:`030_margins_by_class`
     - working tree on d892ea5
     - attempt 2, hold margins by class and stage, ame_top to the final layout, four steps
     - -
     - -
     - -
     - 0 edges
     - -
     - 51,147
     - 7,181
   * - :doc:`031_channel_clock_arrival`
     - working tree on d892ea5
     - the channel groups' clock step on ame_top at the tree (not adopted); the derivative's SRAM launch registers kept in place (not adopted)
     - -9.7 at the tree (800 ps)
     - -22.1 at the tree
     - -
     - -
     - -
     - -
     - -
   * - :doc:`032_hold_cells`
     - working tree on d892ea5, final flow as 916e0cd
     - attempt 3, the kit's hold cells, chains by leaf, both layouts to the final layout; ame_top clocks, slack and electrical groups of the sign-off at 889 ps
     - +119.6 (889 ps)
     - 0
     - +13.8
     - 0 edges
     - 0
     - 49,798; 49,957 (compact)
     - 7,070; 7,105 (compact)
   * - :doc:`033_signoff`
     - a0646e6
     - sign-off, whole, three configurations (PASS), own checks and power checks passed
     - +30.6 (800 ps); +119.6 (889 ps); +31.1 (compact, 889 ps)
     - 0
     - +13.8; +14.0 (compact)
     - 0 edges
     - 0
     - 49,798; 49,957 (compact)
     - 7,070; 7,105 (compact)
   * - :doc:`034_rehearsal`
     - a0646e6
     - metal-only change on run 033's ame_top layout, sign-off at both grades (PASS)
     - +30.6 (800 ps); +119.6 (889 ps)
     - 0
     - +13.8
     - -
     - 0
     - 49,798
     - 7,070
   * - :doc:`035_release`
     - 1d00a38
     - sign-off, release bars, three configurations on run 033's build (PASS)
     - +30.6 (800 ps); +119.6 (889 ps); +31.1 (compact, 889 ps)
     - 0
     - +13.8; +14.0 (compact)
     - 0 edges
     - 0
     - 49,798; 49,957 (compact)
     - 7,070; 7,105 (compact)
   * - :doc:`036_sram_first_read`
     - c1df20e
     - read-out of release 1.5's SRAM clocks and paths on run 033's build, both layouts
     - -
     - -
     - +13.8; +14.0 (compact)
     - -
     - -
     - 49,798; 49,957 (compact)
     - 7,070; 7,105 (compact)
   * - :doc:`037_sram_branches`
     - d2e8784
     - SRAM clock schedule, attempt 1: branches from the tree, both layouts through the ECO stage (flow's extraction)
     - +29.9 (800 ps); +30.0 (compact)
     - 0
     - +14.3; +14.3 (compact)
     - -
     - -
     - 48,332; 47,479 (compact)
     - 6,953; 6,876 (compact)
   * - :doc:`038_sram_margin`
     - 758b1f5
     - SRAM clock schedule, attempt 2: SRAM margin on the new tree, tap and always-on balance, both layouts through the ECO stage (flow's extraction)
     - +30.0 (800 ps); +30.0 (compact)
     - 0
     - +14.0; +14.4 (compact)
     - -
     - -
     - 48,355; 47,270 (compact)
     - 6,967; 6,852 (compact)
   * - :doc:`039_sram_trunk`
     - dd26a31
     - SRAM clock schedule, attempt 3: one trunk from the core gate's output, both layouts through the ECO stage (flow's extraction), power check at both grades
     - +29.1 (800 ps); +30.1 (compact)
     - 0
     - +14.2; +14.4 (compact)
     - -
     - -
     - 48,058; 47,206 (compact)
     - 6,920; 6,858 (compact)
   * - :doc:`040_signoff`
     - bf05284
     - whole sign-off of release 1.6, three configurations (PASS), own checks and power check
     - +31.7 (800 ps); +120.7 (889 ps); +33.4 (compact, 889 ps)
     - 0
     - +13.7; +14.0 (compact)
     - 0 edges
     - 0
     - 48,058; 47,206 (compact)
     - 6,920; 6,858 (compact)
   * - :doc:`041_rehearsal`
     - dd26a31
     - metal-only change rehearsed on release 1.6's ame_top at both grades, stage faults, SIGNOFF PASS ame_top_rehearsal and ame_top_g125_rehearsal
     - +31.8 (800 ps); +120.8 (889 ps)
     - 0
     - +13.7
     - 0 edges
     - 0
     - 48,058
     - 6,920
   * - :doc:`042_release`
     - 61d9bfc
     - sign-off, release bars, three configurations on run 040's build (PASS)
     - +31.7 (800 ps); +120.7 (889 ps); +33.4 (compact, 889 ps)
     - 0
     - +13.7; +14.0 (compact)
     - 0 edges
     - 0
     - 48,058; 47,206 (compact)
     - 6,920; 6,858 (compact)
   * - :doc:`043_wide_first_read`
     - 442039e
     - read of release 1.6 for the seven-macro derivative: macro power, macro selectors and RTL readers
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`044_wide_rows`
     - 79351c9
     - ame_top_wide, both candidate rows through the routed layout, flow's extraction, 889 ps
     - +29.9 (channel for each); +30.0 (shared)
     - 0
     - +14.2; +14.1 (shared)
     - 0 edges
     - 0
     - 47,439; 47,349 (shared)
     - 6,840; 6,853 (shared)
   * - :doc:`045_signoff`
     - c2b3456
     - whole sign-off of release 1.7, four configurations (PASS), own checks, power checks and the derivative's comparison
     - +31.7 (800 ps); +120.7 (889 ps); +33.4 (compact); +32.4 (wide)
     - 0
     - +13.7; +14.0 (compact); +14.2 (wide)
     - 0 edges
     - 0
     - 48,058; 47,206 (compact); 47,439 (wide)
     - 6,920; 6,858 (compact); 6,840 (wide)
   * - :doc:`046_release`
     - 1ae1313
     - sign-off, release bars, four configurations on run 045's build (PASS)
     - +31.7 (800 ps); +120.7 (889 ps); +33.4 (compact); +32.4 (wide)
     - 0
     - +13.7; +14.0 (compact); +14.2 (wide)
     - 0 edges
     - 0
     - 48,058; 47,206 (compact); 47,439 (wide)
     - 6,920; 6,858 (compact); 6,840 (wide)
   * - :doc:`047_repairs`
     - 8873dd8
     - repaired RTL, first layouts of all three, working tree, slack and clock checks at sign-off quality
     - +28.8 (800 ps); +117.8 (889 ps); +34.9 (compact); +34.8 (wide)
     - 0
     - +14.3; +13.8 (compact); +14.0 (wide)
     - 0 edges
     - -
     - -
     - -
   * - :doc:`048_signoff`
     - 16e3e9e
     - whole sign-off of release 1.8, four configurations (PASS), own checks, power checks; derivative check passed after 4719254
     - +32.1 (800 ps); +121.1 (889 ps); +33.6 (compact); +34.6 (wide)
     - 0
     - +13.7; +14.1 (compact); +13.7 (wide)
     - 0 edges
     - 0
     - 47,814; 46,639 (compact); 47,780 (wide)
     - 6,880; 6,783 (compact); 6,871 (wide)
   * - :doc:`049_release`
     - e604135
     - sign-off, release bars, four configurations on run 048's build (PASS)
     - +32.1 (800 ps); +121.1 (889 ps); +33.6 (compact); +34.6 (wide)
     - 0
     - +13.7; +14.1 (compact); +13.7 (wide)
     - 0 edges
     - 0
     - 47,814; 46,639 (compact); 47,780 (wide)
     - 6,880; 6,783 (compact); 6,871 (wide)
