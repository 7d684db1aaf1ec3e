// ===========================================================================
// ame_top.v : small netlist with the reset structure of the final netlist
// ===========================================================================
module ame_top (clk, pclk, rst_n, presetn, desc_valid, desc_ready, desc_data, ref_valid, ref_ready, ref_data,
                org_valid, org_ready, org_data, res_valid, res_ready, res_data, apb_psel, apb_penable,
                apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr, scan_en, test_mode,
                scan_in, scan_out);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input desc_valid;
  output desc_ready;
  input [127:0] desc_data;
  input ref_valid;
  output ref_ready;
  input [127:0] ref_data;
  input org_valid;
  output org_ready;
  input [40:0] org_data;
  output res_valid;
  input res_ready;
  output [127:0] res_data;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire tie_high;
  wire tie_low;
  wire clk_leaf;
  wire rst_n_inverted;
  wire core_meta_n;
  wire core_meta;
  wire core_held_n;
  wire core_held;
  wire \u_core_reset/bypass ;
  wire core_rst;
  wire core_rst_n;
  wire apb_meta_n;
  wire apb_meta;
  wire apb_held_n;
  wire apb_rst_n;
  wire ready_n;
  wire ready;
  wire res_ready_n;
  wire result_n;
  wire result;
  wire result_hold;
  wire result_next;
  wire result_d;
  wire access;
  wire pready_n;
  wire pready_d;

  assign res_data = 128'd0;
  assign apb_prdata = 32'd0;
  assign scan_out = 16'd0;

  TIEHIx1_ASAP7_75t_L tie_0 (.H(tie_high));
  TIELOx1_ASAP7_75t_L tie_1 (.L(tie_low));
  BUFx2_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clk_leaf));

  // core reset: set on rst_n, released through two flops, test bypass kept
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset/meta$_DFF_PN1_  (.CLK(clk_leaf), .D(tie_low), .QN(core_meta_n),
      .RESETN(tie_high), .SETN(rst_n));
  INVx1_ASAP7_75t_L core_meta_inverter (.A(core_meta_n), .Y(core_meta));
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset/held$_DFF_PN1_  (.CLK(clk_leaf), .D(core_meta), .QN(core_held_n),
      .RESETN(tie_high), .SETN(rst_n));
  INVx1_ASAP7_75t_L core_held_inverter (.A(core_held_n), .Y(core_held));
  INVx1_ASAP7_75t_L rst_n_inverter (.A(rst_n), .Y(rst_n_inverted));
  AND2x2_ASAP7_75t_L core_bypass (.A(test_mode), .B(rst_n_inverted), .Y(\u_core_reset/bypass ));
  OR2x2_ASAP7_75t_L core_rst_or (.A(core_held), .B(\u_core_reset/bypass ), .Y(core_rst));
  INVx1_ASAP7_75t_L core_rst_inverter (.A(core_rst), .Y(core_rst_n));

  // ready flops, reset by the core reset
  SDFHx1_ASAP7_75t_L \u_seq/desc_ready_q$_DFF_P_  (.CLK(clk_leaf), .D(core_rst_n), .SE(scan_en), .SI(scan_in[0]),
      .QN(ready_n));
  INVx1_ASAP7_75t_L ready_inverter (.A(ready_n), .Y(ready));
  AND2x2_ASAP7_75t_L desc_ready_gate (.A(ready), .B(core_held_n), .Y(desc_ready));
  BUFx2_ASAP7_75t_L ref_ready_buffer (.A(desc_ready), .Y(ref_ready));
  BUFx2_ASAP7_75t_L org_ready_buffer (.A(desc_ready), .Y(org_ready));

  // result valid: set by a descriptor, held until res_ready, cleared in reset
  INVx1_ASAP7_75t_L res_ready_inverter (.A(res_ready), .Y(res_ready_n));
  INVx1_ASAP7_75t_L result_inverter (.A(result_n), .Y(result));
  AND2x2_ASAP7_75t_L result_hold_and (.A(result), .B(res_ready_n), .Y(result_hold));
  OR2x2_ASAP7_75t_L result_next_or (.A(result_hold), .B(desc_valid), .Y(result_next));
  AND2x2_ASAP7_75t_L result_reset (.A(result_next), .B(core_rst_n), .Y(result_d));
  SDFHx1_ASAP7_75t_L \u_seq/res_valid_q$_DFFE_PP_  (.CLK(clk_leaf), .D(result_d), .SE(scan_en), .SI(scan_in[1]),
      .QN(result_n));
  AND2x2_ASAP7_75t_L res_valid_gate (.A(result), .B(core_held_n), .Y(res_valid));

  // APB reset and ready
  DFFASRHQNx1_ASAP7_75t_L \u_apb_reset/meta$_DFF_PN1_  (.CLK(pclk), .D(tie_low), .QN(apb_meta_n),
      .RESETN(tie_high), .SETN(presetn));
  INVx1_ASAP7_75t_L apb_meta_inverter (.A(apb_meta_n), .Y(apb_meta));
  DFFASRHQNx1_ASAP7_75t_L \u_apb_reset/held$_DFF_PN1_  (.CLK(pclk), .D(apb_meta), .QN(apb_held_n),
      .RESETN(tie_high), .SETN(presetn));
  BUFx2_ASAP7_75t_L apb_rst_buffer (.A(apb_held_n), .Y(apb_rst_n));
  AND3x1_ASAP7_75t_L apb_access (.A(apb_psel), .B(apb_penable), .C(apb_rst_n), .Y(access));
  INVx1_ASAP7_75t_L pready_inverter (.A(access), .Y(pready_d));
  SDFHx1_ASAP7_75t_L \u_apb/pready_q$_DFF_P_  (.CLK(pclk), .D(pready_d), .SE(scan_en), .SI(scan_in[2]),
      .QN(pready_n));
  INVx1_ASAP7_75t_L pready_output (.A(pready_n), .Y(apb_pready));
  BUFx2_ASAP7_75t_L pslverr_buffer (.A(tie_low), .Y(apb_pslverr));
endmodule
