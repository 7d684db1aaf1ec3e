.. ===========================================================================
.. interface.rst : Meaford-AME ports, formats and registers
.. ===========================================================================

####################################
Meaford-AME interface specification
####################################

1. Ports
========

Meaford-AME has four streaming ports on ``clk``, an APB slave on ``pclk``,
two active-low resets and the scan ports. Every streaming port is
valid/ready: a transfer takes place in a cycle in which both are high at the
rising edge of ``clk``. A valid, once raised, stays high with stable data
until the transfer. The table lists the ports.

==============  =====  ======  =====  ======================================
Port            Dir    Width   Edge   Function
==============  =====  ======  =====  ======================================
clk             in     1       north  core clock, 889 ps
pclk            in     1       north  APB clock, 10 ns
rst_n           in     1       north  core reset, active low, asynchronous
presetn         in     1       north  APB reset, active low, asynchronous
desc_valid      in     1       west   descriptor valid
desc_ready      out    1       west   descriptor ready
desc_data       in     128     west   descriptor
ref_valid       in     1       west   reference word valid
ref_ready       out    1       west   reference word ready
ref_data        in     128     west   reference word
org_valid       in     1       west   original word valid
org_ready       out    1       west   original word ready
org_data        in     41      west   original word
res_valid       out    1       east   result valid
res_ready       in     1       east   result ready
res_data        out    128     east   result
apb_psel        in     1       north  APB select
apb_penable     in     1       north  APB enable
apb_pwrite      in     1       north  APB write
apb_paddr       in     12      north  APB byte address
apb_pwdata      in     32      north  APB write data
apb_prdata      out    32      north  APB read data
apb_pready      out    1       north  APB ready, 1 outside reset
apb_pslverr     out    1       north  APB error
scan_en         in     1       north  scan shift enable
test_mode       in     1       north  test mode, bypasses reset synchronizers
scan_in         in     16      north  scan chain inputs
scan_out        out    16      north  scan chain outputs
==============  =====  ======  =====  ======================================

The port budgets of the specification count from the mean clock arrival at
the registers: descriptor 350 ps, reference and original fill 400 ps,
results 445 ps, each for inputs and outputs, and APB 4 ns. In shift mode
the scan ports take the 4 ns budget.

2. Formats
==========

2.1 Descriptor
--------------

A descriptor holds the CU's position, size and mode and the control points
of both lists. Each control-point component is a signed offset in 1/16
sample from the co-located position in the window (section 3.1 of the block
specification). The table gives its fields.

=========  ==================================================
Bits       Field
=========  ==================================================
12:0       CU x position in the picture, in samples
25:13      CU y position in the picture, in samples
26         width code: 0 for 16, 1 for 32
27         height code: 0 for 16, 1 for 32
28         bi flag: 1 for bi-prediction, 0 for list 0 alone
40:29      list 0 mv0x
52:41      list 0 mv0y
64:53      list 0 mv1x
76:65      list 0 mv1y
88:77      list 1 mv0x
100:89     list 1 mv0y
112:101    list 1 mv1x
124:113    list 1 mv1y
127:125    reserved, ignored
=========  ==================================================

The position is carried for the scheduler and is not used, because the
reference cache centres each window on the CU. In uni mode the list-1
fields are ignored.

2.2 Reference and original words
--------------------------------

A reference word carries 12 samples of one window row, sample ``k`` in bits
``10k + 9 .. 10k``. Words arrive in raster order, 8 words a row and 64 rows
a window, list 0 first and then list 1 in bi mode: 512 words for a uni CU and
1,024 for a bi CU. Bit 120 gives the list for the sender's use. The block
ignores it and takes the list from the word's place in the stream. Bit 121
flags the last word of the CU's stream. Bits 127:122 are ignored.

An original word carries one 4-sample row of a 4x4 subblock, sample ``k``
in bits ``10k + 9 .. 10k``, with bit 40 flagging the last word. Words
arrive in subblock raster order, four rows a subblock, ``W * H / 4`` words
in all.

2.3 Result
----------

The result gives the control points of the best iteration (section 3.8 of
the block specification) in the descriptor's form. The table gives its
fields.

=========  ==================================================
Bits       Field
=========  ==================================================
11:0       list 0 mv0x
23:12      list 0 mv0y
35:24      list 0 mv1x
47:36      list 0 mv1y
59:48      list 1 mv0x
71:60      list 1 mv0y
83:72      list 1 mv1x
95:84      list 1 mv1y
119:96     SATD of the best iteration
121:120    iterations run: max(1, ITERATIONS), or 0 for a CU in error
123:122    index of the best iteration, 0 to 2
124        error: a fill stream's length disagreed with its last flag
125        bi flag, as in the descriptor
127:126    0
=========  ==================================================

In uni mode the list-1 fields are 0. ``res_data`` holds the last result
while ``res_valid`` is low, and is 0 after a core reset until the first
result.

3. Transfer order
=================

3.1 Normal operation
--------------------

The block holds the current CU and one waiting descriptor. ``desc_ready``
is high while the waiting slot is empty, so the next descriptor can be
accepted while the current CU iterates. ``ref_ready`` and ``org_ready`` stay
low until the descriptor of the CU that the words belong to has been
accepted, including after reset, so a stream is always counted against its
own descriptor. The reference fill of a CU starts in the cycle after the
previous CU's last reference read, and its original fill after the previous
CU's last residual. The last residual needs all of the CU's reference words
and the last reference read all of its original words. Within a CU the order
of the two ports' words is free. A sender must not hold back one port's
words of a CU until the other port has taken words of a later CU, because
the block then waits for ever.

A CU's iterations start once both of its streams have ended. Results leave
in descriptor order. A result waits in its register until ``res_ready``, and
a later CU then runs up to its own result and waits for the register. It is
then the current CU, so the slot is empty and takes the next descriptor.

3.2 Stream errors
-----------------

The block counts the words of each stream against the descriptor: 512 or
1,024 reference words and ``W * H / 4`` original words. A stream ends at its
first word with the last flag set. Words past the expected count are
accepted and dropped. A stream whose last flag comes at any other count is
in error. A CU with a stream in error is not iterated. Its result follows
once both streams have ended, with the error bit set, the descriptor's
control points (list 1 as 0 in uni mode), SATD 0xFFFFFF, 0 iterations and
best index 0, and the register ``ERROR_COUNT`` counts it.

3.3 Resets
----------

``rst_n`` resets the core domain (everything on ``clk``), which the CU
scheduler, the reference cache and mode decision share, so a stream in
flight is abandoned on both sides. A core reset alone drops every CU in
flight, the waiting descriptor and the result register, and leaves the APB
registers as they were. After it, the core asks for the whole configuration
again through the crossing, and starts no iteration before it has arrived.
A core reset ends on the second rising edge of ``clk`` after ``rst_n``
rises, when its synchronizer releases, and every ready output stays low
until then. The block is awake while the reset is asserted, so
``desc_ready`` is high in the first cycle after the reset ends, also when
the reset arrived during sleep, and a descriptor offered in that cycle is
accepted. ``CU_COUNT`` and ``ERROR_COUNT`` read 0 once the status transfer
that follows the reset has completed. The core sends it 63 cycles after the
reset ends, when the APB side has answered the request that the reset
cleared, so the reads reach 0 under 100 ns after the reset ends, whatever
the length of the reset and the phase of ``pclk``.

``presetn`` resets the APB domain, and an APB reset ends on the second
rising edge of ``pclk`` after ``presetn`` rises. An APB reset alone returns
the registers to their defaults and the status copies to 0 until the next
status transfer, which the APB side asks for as the reset ends. Reads then
reach the current counts within two transfers, under 100 ns after the reset
ends, and may show earlier counts before that. The defaults are sent to the
core after the reset and apply from the first CU whose first iteration
starts after that transfer has completed, and CUs in flight are not
disturbed. An access in the first ``pclk`` cycle after the reset ends is
served normally. An APB reset during sleep wakes the core through these
transfers and does not change what a descriptor port shows.

No port accepts a transfer while the logic behind it is in reset: every
ready output is low while its domain's reset is asserted, and ``res_valid``
is low.

3.4 APB against the core
------------------------

Every write of ``CTRL`` or ``THRESHOLD`` sends the whole configuration to
the core in one transfer, and writes that come while a transfer is open are
sent together in the next. A write is taken by the core at the start of the
next CU's first iteration after the transfer that carries it, which is
within about six ``pclk`` and three ``clk`` cycles of the write. A CU
already iterating keeps the configuration that it started with. The order
of a write against the start of a CU in those cycles is free.

The core sends its counts to the APB side whenever they differ from the
last counts sent, so reads of ``CU_COUNT`` and ``ERROR_COUNT`` lag the
result port by at most two transfers, under 100 ns. A read never waits for
the core, also during sleep, and returns the last counts that arrived.

3.5 Sleep and wake
------------------

The core clock of everything behind the ports stops while the block is
idle. The block is awake while an internal register ``awake`` is 1. A cycle
is idle when all of the following hold at its start:

* no CU is held, neither the current one nor a waiting descriptor,
* no descriptor taken during sleep waits for the core,
* neither fill stream is open,
* ``res_valid`` is low,
* none of ``desc_valid``, ``ref_valid`` and ``org_valid`` was high in the
  cycle before,
* no configuration or status transfer is asked for or open, and the core
  reset is not asserted.

``awake`` clears at the end of the 16th consecutive idle cycle. Any cycle
that is not idle sets it for the next cycle and restarts the count, so the
core's first clock edge after a sleep ends the second cycle after the one
that woke it.

Sleep does not change the transfer rules of section 3.1. ``desc_ready``
stays high while the slot is empty, also during sleep, and a descriptor
offered to a sleeping block is taken in the cycle in which it is offered.
The block holds it and accepts it into the slot on the core's first edge,
two cycles later, with ``desc_ready`` low in between. ``ref_ready`` and
``org_ready`` are ANDed with ``awake``, but since a sleeping block holds no
CU they are low during sleep in any case. A word offered first wakes the
block and waits for its descriptor as usual. The only effect of sleep at the
ports is therefore the time that a CU takes, as the table below lists for a
descriptor taken in cycle 0.

Every result taken changes ``CU_COUNT``, so a status transfer follows it,
and the 16 idle cycles count from the end of that transfer, two to three
``pclk`` cycles after the result (about 25 to 41 ``clk`` cycles, with the
phase of the two clocks and the grade). The end of a transfer is not seen at the ports.

=========================================  =======================================
Descriptor taken in cycle 0                Core accepts it into the slot
=========================================  =======================================
while the block is awake, before its       at the end of cycle 0, as in release
last awake cycle                           1.0
in the last awake cycle                    at the end of cycle 0, but the core
                                           misses the edge that ends cycle 1, so
                                           the CU runs one cycle late
while the block sleeps                     at the end of cycle 2, so the CU runs
                                           two cycles late
=========================================  =======================================

A reference or original word offered while the block sleeps wakes it in the
same way, so a CU whose words come a cycle before its descriptor runs one
cycle late. Every ready edge and result of a late CU moves with it.

``res_ready`` held low with a result waiting keeps the block awake, however
long the result waits. Results are the same as with the clock running, and
only the cycle in which each transfer is taken moves.

APB accesses are served during sleep without waiting. A write wakes the core
through the configuration transfer, about three ``pclk`` cycles later, and
the core sleeps again 16 idle cycles after the transfer has completed. A
read of ``CU_COUNT`` or ``ERROR_COUNT`` returns the counts that the core
sent before it slept. An APB reset during sleep is seen by the core as a
request for its counts, which wakes it in the same way. A core reset during
sleep sets ``awake`` while it is asserted, so the first cycle after it is
awake, and the block then stays awake until the configuration has arrived,
the status transfer that follows the reset has completed and 16 idle cycles
have passed.

4. Registers
============

The APB slave has no wait states: ``apb_pready`` is 1 except while
``presetn`` is asserted and in the two ``pclk`` cycles in which its
synchronizer releases, where an access waits. Addresses
are byte addresses, decoded on bits 11:2. An access to an unlisted address,
or a write to a read-only register, completes with ``apb_pslverr`` high and
changes nothing, and a read of it returns 0. ``apb_pslverr`` is 0 outside the
access phase. The table lists the registers.

=======  ===========  ======  ==========  ===========================================
Offset   Name         Access  Reset       Fields
=======  ===========  ======  ==========  ===========================================
0x000    CTRL         RW      0x00000003  1:0 ITERATIONS, iterations a CU; 0 runs one
0x004    THRESHOLD    RW      0x00000040  15:0 energy threshold ``T`` of the update
0x008    CU_COUNT     RO      0x00000000  15:0 results returned since core reset, wraps
0x00C    ERROR_COUNT  RO      0x00000000  7:0 results with the error bit, wraps
0x010    ID           RO      0x414D4501  31:8 block, 0x414D45; 7:0 revision
=======  ===========  ======  ==========  ===========================================

Unused bits of a register read as 0 and ignore writes.

The revision field of ``ID`` is set by metal. Each of its bits is driven by
one cell of a pair of tie cells, a TIEHI for 1 or a TIELO for 0, and the
other cell of the pair stands unconnected beside it, so a metal-only change
can set any value. Release 1.2 reads 0x414D4501 (revision 0x01). A later
metal-only revision changes bits 7:0 alone.
