// sixteen short chains, one through an inverter and one through a buffer; the flops of
// chain 5 sit behind a clock gate whose test enable is tied low, so they never shift and
// the shift check must fail on that chain alone
module mrx_rx (clk, ctl_clk, rst_n, ctl_rst_n, scan_en, scan_in, scan_out);
  input clk;
  input ctl_clk;
  input rst_n;
  input ctl_rst_n;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire low;
  wire closed_clk;
  wire chain2_inverted;
  wire chain7_buffered;
  wire chain5_middle;

  TIELOx1_ASAP7_75t_L u_low (.L(low));
  ICGx1_ASAP7_75t_R u_closed_gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(closed_clk));

  SDFHx1_ASAP7_75t_L u_chain0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L u_chain1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L u_chain2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_inverted));
  INVx1_ASAP7_75t_L u_chain2_inv (.A(chain2_inverted), .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_L u_chain3 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L u_chain4 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L u_chain5_first (.CLK(closed_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_middle));
  SDFHx1_ASAP7_75t_L u_chain5_second (.CLK(closed_clk), .D(rst_n), .SE(scan_en), .SI(chain5_middle), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L u_chain6 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L u_chain7 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_buffered));
  BUFx2_ASAP7_75t_L u_chain7_buf (.A(chain7_buffered), .Y(scan_out[7]));
  SDFHx1_ASAP7_75t_L u_chain8 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_L u_chain9 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L u_chain10 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L u_chain11 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_L u_chain12 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_L u_chain13 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_L u_chain14 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_L u_chain15 (.CLK(ctl_clk), .D(ctl_rst_n), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
endmodule
