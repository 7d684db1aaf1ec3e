.. ===========================================================================
.. 003_first_signoff.rst : first whole sign-off runs of the routed block
.. ===========================================================================

########################################
Run 003: first whole sign-off of the block
########################################

The flow was taken from placement through scan, the clock tree, repair at
both corners, global and detailed routing, fill and the GDS merge, and the
sign-off command ran whole on the result (``-j 8``, 30 minutes). The first
run, on the RTL of commit c85c5d9 and the flow then in progress, ended::

    SIGNOFF FAIL ame_top (not signed off): 25 passed; failed: crossings, slack, sdc, record
    fail reset/rst_n: rst_n reaches u_bipred.u_cg_bottom.u_icg.ENA, which is no flip-flop, ... and 546 more
    fail hold/func/FF: -0.000102 ns (at least 0), desc_data[63] to u_seq/slot_mv[34]$_DFF_P_/D
    fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 12 more: no [[timing.port]] gives output_ns

Diagnosis and fixes:

- crossings: synthesis had merged the reset synchronizer's test bypass into
  an OA222 with ``rst_n`` on two inputs, so case analysis on ``test_mode``
  did not stop the raw reset. The bypass became a kept AND (commit 59717d8).
- slack: one hold path from a descriptor input missed by 0.1 ps at the fast
  corner, because sign-off times each corner against its own mean clock
  arrival. The flow's hold repair now works to a margin on the data inputs.
- sdc: ``scan_out`` had no functional budget. The functional constraints give
  it the result port's 445 ps, and the configuration a matching port entry.

The second run, with these fixes, failed only ``record`` (no row in
``runs/signoff.csv`` yet). Its main figures are given in the table.

===============================  ============
Figure                           Value
===============================  ============
Setup slack, SS                  +20.1 ps
Hold slack, FF                   +10.9 ps
Power, sustained workload        57.7 mW
Router violations, DRC markers   0, 0
===============================  ============

The floorplan check then showed the core at 54.56% at the floorplan, against
53%: the outline had been sized from the synthesized flops, before the scan
swap. Run 004 sizes it with the scan flops.
