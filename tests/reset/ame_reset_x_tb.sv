// ===========================================================================
// ame_reset_x_tb.sv : four-state check of control outputs after reset
// ===========================================================================

`timescale 1ns/1ps

module ame_reset_x_tb;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.4445 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // inputs held idle, data left unknown
  logic [127:0] desc_data;
  logic [127:0] ref_data;
  logic [40:0]  org_data;
  logic [31:0]  apb_pwdata;
  logic [11:0]  apb_paddr;
  logic         res_ready = 1'b0;

  logic desc_ready;
  logic ref_ready;
  logic org_ready;
  logic res_valid;
  logic [127:0] res_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  ame_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .desc_valid  (1'b0),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .ref_valid   (1'b0),
    .ref_ready   (ref_ready),
    .ref_data    (ref_data),
    .org_valid   (1'b0),
    .org_ready   (org_ready),
    .org_data    (org_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  int errors = 0;

  // control outputs that must be known, sampled every cycle
  task automatic watch(input int cycles, input string phase);
    repeat (cycles) begin
      @(negedge clk);
      if ($isunknown({desc_ready, ref_ready, org_ready, res_valid, apb_pready, apb_pslverr})) begin
        if (errors < 10)
          $display("RESET_X: %s at %0.3f ns: desc_ready %b ref_ready %b org_ready %b res_valid %b apb_pready %b apb_pslverr %b",
                   phase, $realtime, desc_ready, ref_ready, org_ready, res_valid, apb_pready, apb_pslverr);
        errors++;
      end
    end
  endtask

  initial begin
    desc_data = 'x;
    ref_data = 'x;
    org_data = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;

    // both resets from time zero
    repeat (4) @(posedge pclk);
    watch(8, "both resets asserted");

    // Release both. res_ready stays low for a while, so that a result
    // register without reset cannot be cleared by a ready from outside.
    rst_n = 1'b1;
    presetn = 1'b1;
    watch(100, "after both resets, res_ready low");
    res_ready = 1'b1;
    watch(100, "after both resets, res_ready high");
    if ($isunknown(res_data)) begin
      $display("RESET_X: res_data unknown after reset");
      errors++;
    end

    // core reset alone
    rst_n = 1'b0;
    watch(8, "core reset asserted");
    rst_n = 1'b1;
    watch(100, "after core reset");

    // APB reset alone
    @(negedge pclk);
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    watch(2, "APB reset asserted");
    presetn = 1'b1;
    watch(100, "after APB reset");

    if (errors == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL: %0d unknown samples", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
