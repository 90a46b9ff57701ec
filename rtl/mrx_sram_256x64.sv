module mrx_sram_256x64 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic gated_clk;

  // the macro is clocked only in cycles in which it is read or written
  mrx_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk(gated_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
