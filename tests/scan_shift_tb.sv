`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam int EXTRA_CYCLES = 200;

  logic clk = 0;
  logic ctl_clk = 0;
  logic rst_n = 1;
  logic ctl_rst_n = 1;
  logic scan_en = 1;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  // functional inputs are left open and stay at 0 in two-state simulation
  mrx_rx dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clock ports at 100 MHz in phase
  always #5 clk = ~clk;
  always #5 ctl_clk = ~ctl_clk;

  function automatic int longest();
    int most = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > most)
        most = LENGTH[chain];
    return most;
  endfunction

  initial begin
    int cycles = longest() + EXTRA_CYCLES;
    bit sent [CHAINS][];
    int checked [CHAINS];
    int wrong [CHAINS];
    int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      foreach (sent[chain][cycle])
        sent[chain][cycle] = 1'($urandom);
      scan_in[chain] = sent[chain][0];
    end

    // drive at the falling edge, check what the rising edge before it shifted out
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            if (wrong[chain] < 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain]);
            wrong[chain]++;
          end
        end
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, %0d bits checked, %0d wrong", chain, LENGTH[chain],
               INVERTED[chain] ? "inverting" : "not inverting", checked[chain], wrong[chain]);
      if (wrong[chain] > 0 || checked[chain] == 0)
        failed++;
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
