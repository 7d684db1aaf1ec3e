// Hand-written netlist: one of four flops behind a clock gate.
module tiny (clk, en, d, q);
  input clk, en, d;
  output q;
  wire gclk, gclk_buf, n1, n2, n3;
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  BUFx4_ASAP7_75t_L u_tree (.A(gclk), .Y(gclk_buf));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n1), .QN(n2));
  SDFHx1_ASAP7_75t_L r2 (.CLK(gclk_buf), .D(n2), .SI(1'b0), .SE(1'b0), .QN(n3));
  DFFHQNx1_ASAP7_75t_SL r3 (.CLK(clk), .D(n3), .QN(q));
endmodule
