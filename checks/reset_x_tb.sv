// Control outputs known after reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam real KEYSTREAM_PERIOD_NS = 1.111;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECKED_CYCLES = 200;

  logic         clk_core = 1'b0;
  logic         clk_ks = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ks_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         fab_req_valid = 1'b0;
  logic         fab_req_ready;
  logic [63:0]  fab_req_header = '0;
  logic [127:0] fab_req_data = '0;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready = 1'b1;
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

  // Take the grade's clk_core period from +period_ns
  real core_period_ns = 0.943;
  initial void'($value$plusargs("period_ns=%f", core_period_ns));

  always #(core_period_ns / 2) clk_core = ~clk_core;
  always #(KEYSTREAM_PERIOD_NS / 2) clk_ks = ~clk_ks;

  logic checking = 1'b0;
  int   unknown [37];
  int   samples = 0;

  // Sample the clk_core outputs
  always @(negedge clk_core) begin
    if (checking) begin
      logic [35:0] outputs;
      outputs = {scan_out, fab_req_ready, fab_rsp_valid, link_tx_valid, link_rx_credit};
      samples++;
      for (int bit_index = 0; bit_index < 36; bit_index++) begin
        if ($isunknown(outputs[bit_index])) begin
          unknown[bit_index]++;
        end
      end
    end
  end

  // Sample the clk_ks output
  always @(negedge clk_ks) begin
    if (checking && $isunknown(ks_ready)) begin
      unknown[36]++;
    end
  end

  function automatic string output_name(int bit_index);
    case (bit_index)
      0: return "link_rx_credit";
      1: return "link_tx_valid";
      2: return "fab_rsp_valid";
      3: return "fab_req_ready";
      36: return "ks_ready";
      default: return $sformatf("scan_out[%0d]", bit_index - 4);
    endcase
  endfunction

  initial begin
    string label;
    int    failed;

    if (!$value$plusargs("label=%s", label)) begin
      label = "design";
    end
    for (int bit_index = 0; bit_index < 37; bit_index++) begin
      unknown[bit_index] = 0;
    end

    // Hold both resets from the start
    $display("Both resets low for %0d clk_ks cycles, every input quiet and scan_en low", RESET_CYCLES);
    repeat (RESET_CYCLES - 4) @(posedge clk_ks);
    checking = 1'b1;
    repeat (4) @(posedge clk_ks);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ks_n = 1'b1;

    // Watch the outputs after reset
    $display("Resets released at %0t, checking for %0d clk_core cycles", $time, CHECKED_CYCLES);
    repeat (CHECKED_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    // Report the unknown outputs
    failed = 0;
    for (int bit_index = 0; bit_index < 37; bit_index++) begin
      if (unknown[bit_index] > 0) begin
        failed++;
        if (failed <= 12) begin
          $display("  %s unknown in %0d samples", output_name(bit_index), unknown[bit_index]);
        end
      end
    end
    $display("%0d clk_core samples of 36 outputs and the ks_ready samples taken", samples);
    $display("FIGURE unknown_control_outputs_%s %0d", label, failed);
    if (failed > 0) begin
      $error("RESET X FAIL: %0d of 37 control outputs are unknown after reset in the %s", failed, label);
    end else begin
      $display("RESET X PASS: all 37 control outputs are known after reset in the %s", label);
    end
    $finish;
  end

endmodule
