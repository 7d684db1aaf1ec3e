Rehearsal fix, RTL: bit 126 of the result flags a CU that ran three
iterations and found the third one best, and the revision byte moves to
0x02. The flag has a register of its own beside the result word, which a
spare flop builds in metal; the word's own bit 126 keeps its 0 and no longer
reaches the port.

--- a/rtl/ame_seq.sv
+++ b/rtl/ame_seq.sv
@@ -50,6 +50,7 @@
     output logic         res_valid,
     input  logic         res_ready,
     output logic [127:0] res_data,
+    output logic         res_last_best,
 
     output logic [15:0]  stat_cu_count,
     output logic [7:0]   stat_error_count,
@@ -526,6 +527,17 @@
 
     assign res_valid = res_valid_q & ~port_rst;
 
+    // The flag of a CU whose third iteration was its best loads on every
+    // edge of the result word's clock, from the next value of the word's
+    // iteration fields, so it always agrees with the word.
+    logic [3:0] res_fields_next;
+
+    assign res_fields_next = rst ? 4'd0 : leave ? result[123:120] : res_data[123:120];
+
+    always_ff @(posedge clk_result) begin
+        res_last_best <= (res_fields_next == {2'd2, 2'd3});
+    end
+
     // -----------------------------------------------------------------------
     // Status counts
     // -----------------------------------------------------------------------
--- a/rtl/ame_top.sv
+++ b/rtl/ame_top.sv
@@ -199,6 +199,8 @@
     logic [15:0]  cfg_threshold;
     logic [15:0]  stat_cu_count;
     logic [7:0]   stat_error_count;
+    logic [127:0] seq_res_data;
+    logic         seq_res_last_best;
 
     // -----------------------------------------------------------------------
     // Sequencer and registers
@@ -244,12 +246,16 @@
         .cfg_threshold    (cfg_threshold),
         .res_valid        (res_valid),
         .res_ready        (res_ready),
-        .res_data         (res_data),
+        .res_data         (seq_res_data),
+        .res_last_best    (seq_res_last_best),
         .stat_cu_count    (stat_cu_count),
         .stat_error_count (stat_error_count),
         .busy             (seq_busy)
     );
 
+    // Bit 126 of the result flags a CU whose third iteration was its best.
+    assign res_data = {seq_res_data[127], seq_res_last_best, seq_res_data[125:0]};
+
     // The fill ports take no word while the core clock is stopped. The
     // descriptor port keeps its ready, and u_wake holds what it takes.
     assign ref_ready  = core_ref_ready & awake;
--- a/rtl/ame_apb.sv
+++ b/rtl/ame_apb.sv
@@ -28,7 +28,7 @@
 );
 
     localparam logic [23:0] ID_VALUE         = 24'h414D_45;
-    localparam logic [7:0]  REVISION         = 8'h01;
+    localparam logic [7:0]  REVISION         = 8'h02;
     localparam logic [1:0]  ITERATIONS_RESET = 2'd3;
     localparam logic [15:0] THRESHOLD_RESET  = 16'h0040;
 
