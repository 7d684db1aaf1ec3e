.. ===========================================================================
.. 001_first_synthesis.rst : first synthesis at both interpolator widths
.. ===========================================================================

###########################################
Run 001: first synthesis at both widths
###########################################

The full RTL of commit b5d15b9 was synthesized with the project's synthesis
script (LVT first, SLVT allowed, registers and clock gates kept, clock 889 ps
at SS) at ``INTERP_WIDTH`` 4 and 2 with the same settings (``make
count-cells``). The table gives the counts.

=============  =======  =========  =================  =====================
Width          Cells    Registers  Area, with macros  Standard-cell area
=============  =======  =========  =================  =====================
4              40,121   6,614      17,372 um2         5,677 um2
2              36,268   6,103      16,765 um2         5,069 um2
=============  =======  =========  =================  =====================

Width 4 meets the throughput limit (4,586 cycles a 32x32 bi CU in the
sustained bench run, against 4,626) and width 2 cannot (about 8,040 cycles),
so the delivered width is 4, as the block specification (section 4.1) states.
The count at width 4 lies below the planned 50,000 cells and far below the
limit of 100,000.

Each unit was also synthesized alone with the same settings. The table sets
the counts against the plan's estimates.

==============================  ===========  =======================
Unit                            Plan cells   Synthesized alone
==============================  ===========  =======================
1 fetch                         6,500        2,797
2 subblock vectors              2,500        988
3 interpolator (width 4)        14,000       9,048
4 bi-prediction                 5,000        3,341
5 correlation and update        15,500       19,087 (13,206 + 5,881)
6 SATD, sequencer, APB          5,000        5,797 (3,567 + 1,817 + 413)
==============================  ===========  =======================

Unit 5 is above its estimate because the products are kept in carry-save
form over two stages for timing (review finding R6). A build with plain
products and one stage measured 11,140 cells for the correlation unit, 16%
less, and still met timing in synthesis alone; it was not taken, because the
synthesis estimate leaves the correlation path with only 14 ps to spare.

The synthesis estimate of the whole block met 889 ps with no time to spare
(21 ps at commit 90ac278, before the reset gating of the ports moved). The
latest paths run from the correlation unit's fold register through a 46-pin
select into an accumulator, and through the SATD unit's operand mask into
its Hadamard accumulators.
