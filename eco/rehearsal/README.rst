==========================================
Meaford-AME rehearsal metal-only change
==========================================

1. Change
=========

The rehearsal is a metal-only change of release 1.3 that is built on a copy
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
``changes.txt``       the change list on release 1.3's routed database
====================  ======================================================

The result register of the release already holds bit 126 as a register that
only ever loads 0. The fix leaves that register alone and gives the flag a
register of its own, built from a spare flop, so that the register names of
the RTL and the changed netlist still pair up. The flag register loads on
every edge of the result word's gated clock from the next value of bits
123:120, which the D pins of those four registers carry in the netlist. It
therefore agrees with the word at every edge, reset included.

2. Cells used
=============

All six cells come from one spare cluster, ``spare_09_0``, the nearest to
result bits 120 to 123. The table gives the cells and the distance from
each pin to what it joins, as the stage reports it.

===================  =================  =======================================
Cell                 Kind               Joins
===================  =================  =======================================
``nand0``            NAND2              D of bits 120 and 121, 13.6 and 11.6 um
``inv0``             INV                D of bit 122, 10.8 um
``nand1``            NAND2              D of bit 123, 10.5 um
``nor0``             NOR2               the two NAND2 outputs
``flop0``            scan flop          SE 5.0 um and SI 10.2 um of bit 122
``inv1``             INV                the port buffer of ``res_data[126]``,
                                        on the east edge
===================  =================  =======================================

The flop stores the flag itself, since every register of the block keeps
the polarity of the RTL. Only ``QN`` leaves ``SDFHx1``, so ``inv1`` turns
it back into the flag for the port buffer of ``res_data[126]``, which leaves
the old register. The result registers sit in the middle of the logic band
and the port buffer on the east edge, so the flag's last net is about
120 um long. Revision bits 0 and 1 move to the other cell of their pairs,
and the cell that leaves a bit takes its partner's open net.

The flop is stitched into the chain of bit 122 of the result register,
after that register. It takes that register's output and scan enable, and
drives the rest of the old scan path to the next flop, with any hold
buffers that stand on it, so that hold on the scan path stays as in the
release.

3. Building and checking
========================

``make eco-metal ECO_NAME=rehearsal`` builds the change against the routed
release in ``BUILD`` and writes everything to ``build/ame_top_rehearsal``,
with a design description for each grade. ``make eco-metal-check`` adds the
scan check on the changed chain and the sign-off groups frozen, design and
bench of both grades. ``make eco-metal-faults`` adds to copies of the change
list a line that moves one cell, one that gives a net two drivers, one that
opens a reserved M7 track, one that removes a VDD shape and one that plants
antenna rules, and expects the stage to refuse each and the frozen check to
fail on the moved cell. The change counts as signed off only after a whole
run of ``signoff/ame_top_rehearsal.toml`` (889 ps) and one of
``signoff/ame_top_g125_rehearsal.toml`` (800 ps) each end SIGNOFF PASS and
the project's routed checks pass on the changed database.

The equivalence of the changed netlist with the patched RTL must be proved
without the hints of the release's synthesis. Those hints hold the release's
revision byte, and with them the proof ended INCONCLUSIVE even for the
revision change alone. Without them it is EQUIVALENT, with the flag stored
at either polarity.

4. Release
==========

The change list names cells, nets and spare sites of the ``ame_top`` layout
of releases 1.6 and 1.7, and the patches are written against their RTL.
Release 1.8 laid the block out again, so the rehearsal builds at commit
1ae1313 (release 1.7), whose ``ame_top`` layout is the one that run 041
changed. It is not part of ``make signoff`` or CI.
