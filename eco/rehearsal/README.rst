==========================================
Meaford-AME rehearsal metal-only change
==========================================

1. Change
=========

The rehearsal is a metal-only change of release 1.2 that is built on a copy
and never released. It sets the revision byte of ``ID`` to 0x02, so that
``ID`` reads 0x414D4502, and adds a last-best flag in bit 126 of the result
word. The flag is 1 for a CU that ran three iterations and found the third
one best, that is when result bits 123:120 read 2'd2, 2'd3. It is written as
a late fix would be, in the files listed below.

====================  ======================================================
File                  Content
====================  ======================================================
``rtl.patch``         the flag register in ``ame_seq``, result bit 126 taken
                      from it in ``ame_top``, revision 0x02 in ``ame_apb``
``spec.patch``        the flag in the block specification, section 3.8, and
                      in the interface specification, section 2.3; ID
                      0x414D4502
``model.patch``       the flag in the reference model's result word
``tb.patch``          ID 0x414D4502 in the testbench
``changes.txt``       the change list on release 1.2's routed database
====================  ======================================================

The result register of release 1.2 already holds bit 126 as a register that
only ever loads 0. The fix leaves that register alone and gives the flag a
register of its own, built from a spare flop, so that the register names of
the RTL and the changed netlist still pair up. The flag register loads on
every edge of the result word's gated clock from the next value of bits
123:120, which the D pins of those four registers carry in the netlist. It
therefore agrees with the word at every edge, reset included.

2. Cells used
=============

Two spare clusters are used, the nearest to the registers that they join.
The table gives the cells and the distance from each cluster's centre to
the cells that it joins.

===============  =================================  ===========================
Cluster          Cells used                         Joins
===============  =================================  ===========================
``spare_13_1``   ``nand0``                          bits 120 and 121, 7.2 and
                                                    7.3 um
``spare_17_0``   ``inv0``, ``nand0``, ``nor0``,     bits 122 and 123, 8.1 um
                 ``inv1``, ``flop0``                each; port buffer of
                                                    ``res_data[126]``, 6.5 um
===============  =================================  ===========================

The flop stores the flag itself, since every register of the block keeps
the polarity of the RTL. Only ``QN`` leaves ``SDFHx1``, so
``inv1`` turns it back into the flag for the port buffer of
``res_data[126]``, which leaves the old register. Revision bits 0 and 1 move to the other cell of
their pairs, and the cell that leaves a bit takes its partner's open net.

The flop is stitched into chain 14 after bit 122 of the result register. It
takes that register's output and scan enable, and drives the rest of the old
scan path to the next flop, with any hold buffers that stand on it, so that
hold on the scan path stays as in the release.

3. Building and checking
========================

``make eco-metal ECO_NAME=rehearsal`` builds the change against the routed
release in ``BUILD`` and writes everything to ``build/ame_top_rehearsal``.
``make eco-metal-check`` adds the scan check on the changed chain and the
sign-off groups frozen, design and bench. ``make eco-metal-faults`` adds a
line that moves one cell and a line that gives a net two drivers to copies
of the change list, and expects the stage to refuse both and the frozen
check to fail on the moved cell. The change counts as signed off
only after a whole run of ``signoff/ame_top_rehearsal.toml`` ends SIGNOFF
PASS and the project's routed checks pass on the changed database.

The equivalence of the changed netlist with the patched RTL must be proved
without the hints of the release's synthesis. Those hints hold the release's
revision byte, and with them the proof ended INCONCLUSIVE even for the
revision change alone. Without them it is EQUIVALENT, with the flag stored
at either polarity.
