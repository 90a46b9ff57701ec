// Probe netlist for icg_held_open.tcl: one clock gate in front of two scan flops, as
// the layout has it below every leaf gate.
module icg_held_open (input clk, input en, input se, input d, output q);
  wire gclk, q1n, q2n;
  ICGx1_ASAP7_75t_L gate (.ENA(en), .SE(se), .CLK(clk), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L first (.D(d), .SI(d), .SE(se), .CLK(gclk), .QN(q1n));
  SDFHx1_ASAP7_75t_L second (.D(q1n), .SI(q1n), .SE(se), .CLK(gclk), .QN(q2n));
  assign q = q2n;
endmodule
