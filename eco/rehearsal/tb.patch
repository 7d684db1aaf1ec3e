Rehearsal fix, testbench: ID reads 0x414D4502.

--- a/tb/ame_tb.sv
+++ b/tb/ame_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] ADDR_CU_COUNT    = 12'h008;
   localparam logic [11:0] ADDR_ERROR_COUNT = 12'h00C;
   localparam logic [11:0] ADDR_ID          = 12'h010;
-  localparam logic [31:0] ID_VALUE         = 32'h414D_4501;
+  localparam logic [31:0] ID_VALUE         = 32'h414D_4502;
   localparam logic [31:0] CFG_DEFAULT      = 32'h0003_0040;
 
   // ------------------------------------------------------------------ timing
