// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int  COMPARED = 256;
  localparam int  CYCLES = MAX_LENGTH + COMPARED;

  logic         clk_core = 1'b0;
  logic         clk_ks = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_ks_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         fab_req_valid = 1'b0;
  logic         fab_req_ready;
  logic [63:0]  fab_req_header = '0;
  logic [127:0] fab_req_data = '0;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready = 1'b0;
  logic [63:0]  fab_rsp_header;
  logic [127:0] fab_rsp_data;
  logic         link_tx_valid;
  logic [127:0] link_tx_flit;
  logic         link_tx_credit = 1'b0;
  logic         link_rx_valid = 1'b0;
  logic [127:0] link_rx_flit = '0;
  logic         link_rx_credit;
  logic         ks_valid = 1'b0;
  logic         ks_ready;
  logic [255:0] ks_data = '0;
  logic [7:0]   ks_tag = '0;
  logic [2:0]   ks_pos = '0;

  georgette_ide dut (.*);

  // Run both clocks in phase at the shift period
  always #(PERIOD_NS / 2) begin
    clk_core = ~clk_core;
    clk_ks = ~clk_ks;
  end

  logic        sent [CHAINS][CYCLES + 1];
  logic [30:0] pattern [CHAINS];
  int          errors [CHAINS];
  int          compared [CHAINS];

  // Compare each scan output after shift edge n
  task automatic compare(int n);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (n >= CHAIN_LENGTH[chain]) begin
        logic expected;
        expected = sent[chain][n - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 3) begin
            $display("chain %0d: after edge %0d scan_out is %b, expected %b", chain, n, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
    end
  endtask

  initial begin
    int passed;

    // Seed one pattern generator a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 31'h1234567 + 31'(chain * 7919);
      errors[chain] = 0;
      compared[chain] = 0;
    end
    $display("Shifting %0d chains for %0d cycles at %0.1f ns, longest chain %0d flops", CHAINS, CYCLES, PERIOD_NS,
             MAX_LENGTH);

    // Shift and compare
    for (int n = 1; n <= CYCLES; n++) begin
      @(negedge clk_core);
      if (n > 1) begin
        compare(n - 1);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][29:0], pattern[chain][30] ^ pattern[chain][27]};
        sent[chain][n] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
      if (n % 200 == 0) begin
        $display("  %0d cycles shifted", n);
      end
    end
    @(negedge clk_core);
    compare(CYCLES);

    // Report each chain
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain], compared[chain],
               errors[chain]);
      if (errors[chain] == 0 && compared[chain] >= COMPARED) begin
        passed++;
      end
    end
    $display("FIGURE scan_chains_passed %0d", passed);
    $display("FIGURE scan_chains %0d", CHAINS);
    if (passed != CHAINS) begin
      $error("SCAN FAIL: %0d of %0d chains shift their pattern through", passed, CHAINS);
    end else begin
      $display("SCAN PASS: all %0d chains shift their pattern through", CHAINS);
    end
    $finish;
  end

endmodule
