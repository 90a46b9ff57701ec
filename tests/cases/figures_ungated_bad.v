// two of four flops behind a clock gate, one through a clock buffer: the gated share must be flagged
module figures_ungated_bad (clk, enable, a, y);
  input clk;
  input enable;
  input a;
  output y;
  wire gated_clk;
  wire buffered_clk;
  wire q0;
  wire q1;
  wire q2;
  wire q3;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx4_ASAP7_75t_L u_clock_buf (.A(gated_clk), .Y(buffered_clk));
  SDFHx1_ASAP7_75t_L u_flop0 (.CLK(gated_clk), .D(a), .SE(1'b0), .SI(1'b0), .QN(q0));
  SDFHx1_ASAP7_75t_L u_flop1 (.CLK(buffered_clk), .D(q0), .SE(1'b0), .SI(1'b0), .QN(q1));
  SDFHx1_ASAP7_75t_L u_flop2 (.CLK(clk), .D(q1), .SE(1'b0), .SI(1'b0), .QN(q2));
  SDFHx1_ASAP7_75t_L u_flop3 (.CLK(clk), .D(q2), .SE(1'b0), .SI(1'b0), .QN(q3));
  BUFx2_ASAP7_75t_L u_buf (.A(q3), .Y(y));
endmodule
