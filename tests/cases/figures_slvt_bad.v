// two of five cells in SLVT, every flop gated: the SLVT share must be flagged
module figures_slvt_bad (clk, enable, a, y);
  input clk;
  input enable;
  input a;
  output y;
  wire gated_clk;
  wire n1;
  wire n2;
  wire q;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L u_flop (.CLK(gated_clk), .D(n2), .SE(1'b0), .SI(1'b0), .QN(q));
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u_nand (.A(n1), .B(q), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(q), .Y(y));
endmodule
