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
    .res_ready   (1'b1),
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

  // control outputs that must be known
  function automatic bit unknown_controls();
    return $isunknown({desc_ready, ref_ready, org_ready, res_valid, apb_pready, apb_pslverr});
  endfunction

  int errors = 0;

  initial begin
    desc_data = 'x;
    ref_data = 'x;
    org_data = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;

    // during reset
    repeat (4) @(posedge pclk);
    @(negedge clk);
    if (unknown_controls()) begin
      $display("RESET_X: control output unknown while both resets are asserted");
      errors++;
    end

    // after release, sampled every cycle
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (200) begin
      @(negedge clk);
      if (unknown_controls()) begin
        errors++;
      end
    end
    if ($isunknown(res_data)) begin
      $display("RESET_X: res_data unknown after reset");
      errors++;
    end

    if (errors == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL: %0d unknown samples", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
