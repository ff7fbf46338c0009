// Idle power stimulus
`timescale 1ns/1ps

module idle_power_tb;

  localparam real CORE_PERIOD_NS = 0.943;
  localparam real KEYSTREAM_PERIOD_NS = 1.111;
  localparam real IDLE_FROM_NS = 1000.0;
  localparam real FILLED_IDLE_FROM_NS = 3000.0;
  localparam int  IDLE_CYCLES = 2000;
  localparam int  TRANSMIT_CREDITS = 16;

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

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(KEYSTREAM_PERIOD_NS / 2) clk_ks = ~clk_ks;

  int errors = 0;

  // Fill every tag from the keystream before the window
  // With +fill_tags the source sends each tag's set (positions 0, 2, 4) in tag order, as the
  // keystream cluster does, and keeps offering the next round, so that the window starts with
  // every tag FREE and the keystream FIFO holding pads that wait at its head.
  localparam int TAGS = 256;
  localparam int FILL_BEATS = 3 * TAGS;
  bit  fill_tags = 1'b0;
  int  beats_taken = 0;
  int  ready_low_cycles = 0;

  initial begin
    int beat_tag;
    int beat_index;
    fill_tags = $test$plusargs("fill_tags");
    beat_tag = 0;
    beat_index = 0;
    wait (rst_ks_n === 1'b1);
    while (fill_tags) begin
      @(negedge clk_ks);
      ks_valid = 1'b1;
      ks_tag = beat_tag[7:0];
      ks_pos = 3'(2 * beat_index);
      ks_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      do @(posedge clk_ks); while (ks_ready !== 1'b1);
      beats_taken++;
      beat_index++;
      if (beat_index == 3) begin
        beat_index = 0;
        beat_tag = (beat_tag + 1) % TAGS;
      end
    end
  end

  always @(posedge clk_ks) begin
    ready_low_cycles <= (ks_ready === 1'b1) ? 0 : ready_low_cycles + 1;
  end

  // Send a one-beat configuration packet and wait for its answer
  task automatic configure_register(input logic [3:0] opcode, input logic [7:0] register, input logic [127:0] value,
                                    output logic [127:0] answer);
    int waited;
    @(negedge clk_core);
    fab_req_valid = 1'b1;
    fab_req_header = {36'b0, register, 8'd1, 8'd0, opcode};
    fab_req_data = value;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (fab_req_ready !== 1'b1 && waited < 200);
    @(negedge clk_core);
    fab_req_valid = 1'b0;
    fab_req_header = '0;
    fab_req_data = '0;
    waited = 0;
    while (fab_rsp_valid !== 1'b1 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    if (fab_rsp_valid !== 1'b1 || fab_rsp_header[27:24] !== 4'd0) begin
      $error("configuration packet %0d to register %0h answered with status %0d", opcode, register,
             fab_rsp_header[27:24]);
      errors++;
    end
    answer = fab_rsp_data;
    @(negedge clk_core);
  endtask

  initial begin
    logic [127:0] answer;
    int waited;
    string activity_file;
    real idle_from;

    // Reset both sides together
    $display("idle: both resets for 16 clk_ks cycles");
    repeat (16) @(posedge clk_ks);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ks_n = 1'b1;

    // Grant the partner's transmit credits once the block returns its first receive credit
    waited = 0;
    while (link_rx_credit !== 1'b1 && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
    if (link_rx_credit !== 1'b1) begin
      $error("no receive credit after reset");
      errors++;
    end
    @(negedge clk_core);
    link_tx_credit = 1'b1;
    repeat (TRANSMIT_CREDITS) @(negedge clk_core);
    link_tx_credit = 1'b0;

    // Load a hash subkey and wait for key ready
    $display("idle: loading the hash subkey");
    configure_register(4'd4, 8'h00, '0, answer);
    configure_register(4'd4, 8'h01, 128'h66e94bd4ef8a2c3b884cfa59ca342b2e, answer);
    waited = 0;
    do begin
      repeat (8) @(negedge clk_core);
      configure_register(4'd5, 8'h02, '0, answer);
      waited++;
    end while (answer[0] !== 1'b1 && waited < 20);
    if (answer[0] !== 1'b1) begin
      $error("key ready never set");
      errors++;
    end

    // Enable requests and responses
    $display("idle: enabling requests and responses");
    configure_register(4'd4, 8'h00, 128'd3, answer);
    configure_register(4'd5, 8'h02, '0, answer);
    if (answer[2:0] !== 3'b111) begin
      $error("STATUS reads %0h after the enables were written", answer[31:0]);
      errors++;
    end

    // Leave every input quiet with the clocks running
    idle_from = fill_tags ? FILLED_IDLE_FROM_NS : IDLE_FROM_NS;
    if ($realtime > idle_from) begin
      $error("configuration ended at %0t, after the idle window starts", $realtime);
      errors++;
    end
    #(idle_from - $realtime);
    $display("FIGURE idle_from_ns %0.1f", idle_from);

    // Check that every tag was filled and the FIFO is full at the window
    if (fill_tags) begin
      $display("idle: %0d keystream beats taken, ks_ready low for %0d clk_ks cycles", beats_taken, ready_low_cycles);
      if (beats_taken < FILL_BEATS || ready_low_cycles < 100) begin
        $error("the keystream FIFO is not full at the window (%0d beats taken, ready low for %0d cycles)",
               beats_taken, ready_low_cycles);
        errors++;
      end
    end

    // Record the design's activity over the window when a file is named
    if ($value$plusargs("activity=%s", activity_file)) begin
      $dumpfile(activity_file);
      $dumpvars(0, dut);
    end
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("FIGURE idle_to_ns %0.1f", $realtime);
    if (errors > 0) begin
      $display("IDLE FAIL");
    end else begin
      $display("IDLE PASS");
    end
    $finish;
  end

endmodule
