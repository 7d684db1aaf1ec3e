Rehearsal fix, specification: the last-best flag of the result (block
specification, section 3.8; interface specification, section 2.3) and ID
0x414D4502.

--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -235,6 +235,9 @@
 CU's first iteration starts. The update after the last iteration is not
 computed. The result carries the control points of the iteration with the
 lowest SATD, the earlier one on a tie, with that SATD and iteration index.
+A result whose CU ran three iterations and found the third one best
+carries a last-best flag, which tells the encoder that a fourth iteration
+might still have gained.
 
 4. Architecture
 ===============
@@ -721,6 +724,8 @@
 =====  ==============  ===========
 
 Release 1.2 sets the byte to 0x01, so ``ID`` reads 0x414D4501 as before.
+Its metal-only revision 0x02, which adds the last-best flag of section 3.8,
+reads 0x414D4502.
 Synthesis keeps all sixteen cells, and the floorplan protects them as it
 protects the spares' ties. They are placed FIXED beside the APB register
 block in eight pairs, the two cells of a pair abutting in one row. The
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -124,7 +124,8 @@
 123:122    index of the best iteration, 0 to 2
 124        error: a fill stream's length disagreed with its last flag
 125        bi flag, as in the descriptor
-127:126    0
+126        last best: 1 when three iterations ran and the third was best
+127        0
 =========  ==================================================
 
 In uni mode the list-1 fields are 0. ``res_data`` holds the last result
@@ -292,7 +293,7 @@
 0x004    THRESHOLD    RW      0x00000040  15:0 energy threshold ``T`` of the update
 0x008    CU_COUNT     RO      0x00000000  15:0 results returned since core reset, wraps
 0x00C    ERROR_COUNT  RO      0x00000000  7:0 results with the error bit, wraps
-0x010    ID           RO      0x414D4501  31:8 block, 0x414D45; 7:0 revision
+0x010    ID           RO      0x414D4502  31:8 block, 0x414D45; 7:0 revision
 =======  ===========  ======  ==========  ===========================================
 
 Unused bits of a register read as 0 and ignore writes.
@@ -300,5 +301,6 @@
 The revision field of ``ID`` is set by metal. Each of its bits is driven by
 one cell of a pair of tie cells, a TIEHI for 1 or a TIELO for 0, and the
 other cell of the pair stands unconnected beside it, so a metal-only change
-can set any value. Release 1.2 reads 0x414D4501 (revision 0x01). A later
-metal-only revision changes bits 7:0 alone.
+can set any value. Release 1.2 reads 0x414D4501 (revision 0x01). Its
+metal-only revision 0x02 reads 0x414D4502 and adds the last-best flag of
+the result, bit 126.
