// ===========================================================================
// ame_top.v : small stitched netlist with two scan chains
// ===========================================================================
module ame_top (clk, pclk, rst_n, presetn, desc_valid, desc_ready, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input desc_valid;
  output desc_ready;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire clk_leaf;
  wire clk_gated;
  wire enable_low;
  wire scan_en_buffered;
  wire chain_0_in;
  wire chain_1_in;
  wire f0_q;
  wire f1_q;
  wire f1_delayed;
  wire f2_q;
  wire f2_d;
  wire g0_q;
  wire g1_q;
  wire held_q;

  BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clk_leaf));
  TIELOx1_ASAP7_75t_L tie_0 (.L(enable_low));
  BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en), .Y(scan_en_buffered));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk_leaf), .ENA(enable_low), .SE(scan_en_buffered), .GCLK(clk_gated));
  DFFASRHQNx1_ASAP7_75t_L u_reset_meta (.CLK(clk), .D(enable_low), .RESETN(rst_n), .SETN(1'b1), .QN(held_q));

  BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]), .Y(chain_0_in));
  SDFHx1_ASAP7_75t_L f0 (.CLK(clk_leaf), .D(desc_valid), .SE(scan_en_buffered), .SI(chain_0_in), .QN(f0_q));
  SDFHx1_ASAP7_75t_SL f1 (.CLK(clk_gated), .D(f0_q), .SE(scan_en_buffered), .SI(f0_q), .QN(f1_q));
  BUFx2_ASAP7_75t_L hold_0 (.A(f1_q), .Y(f1_delayed));
  NAND2xp5_ASAP7_75t_L u_logic (.A(f1_q), .B(held_q), .Y(f2_d));
  SDFHx2_ASAP7_75t_L f2 (.CLK(clk_leaf), .D(f2_d), .SE(scan_en_buffered), .SI(f1_delayed), .QN(f2_q));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(f2_q), .Y(scan_out[0]));
  INVx1_ASAP7_75t_L u_ready (.A(f2_q), .Y(desc_ready));

  BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]), .Y(chain_1_in));
  SDFHx1_ASAP7_75t_L g0 (.CLK(pclk), .D(g1_q), .SE(scan_en_buffered), .SI(chain_1_in), .QN(g0_q));
  SDFHx1_ASAP7_75t_L g1 (.CLK(pclk), .D(g0_q), .SE(scan_en_buffered), .SI(g0_q), .QN(g1_q));
  BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(g1_q), .Y(scan_out[1]));
endmodule
