// Configuration registers

module config_regs (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [127:0] cfg_wdata,
  output logic [3:0]   cfg_rsp_status,
  output logic [127:0] cfg_rsp_rdata,

  input  logic         req_path_busy,
  input  logic         rsp_active,
  input  logic         tags_busy,
  input  logic [5:0]   tx_credits,
  input  logic [8:0]   free_count,
  input  logic [8:0]   busy_count,

  input  logic         cnt_writes_sent,
  input  logic         cnt_reads_sent,
  input  logic         cnt_rsp_ok,
  input  logic         cnt_rsp_poisoned,
  input  logic         cnt_rsp_dropped,
  input  logic         cnt_writes_dropped,
  input  logic         cnt_reads_refused,
  input  logic         cnt_pads_discarded,

  input  logic [4:0]   key_power_we,
  input  logic [127:0] key_power,
  input  logic         key_sched_done,
  output logic         key_sched_start,

  output logic         req_enable,
  output logic         rsp_enable,
  output logic         key_ready,
  output logic [127:0] hash_h,
  output logic [127:0] hash_h2,
  output logic [127:0] hash_h3,
  output logic [127:0] hash_h4,
  output logic [127:0] hash_h5,
  output logic [127:0] hash_lh
);

  // Register addresses
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_HASH_KEY = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [4:0] ADDRESS_COUNTERS = 5'b00010;

  // Status codes
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BUSY = 4'd1;
  localparam logic [3:0] STATUS_BAD_REGISTER = 4'd4;
  localparam logic [3:0] STATUS_NO_KEY = 4'd5;

  // Gate the unit clock
  // An access or a count pulse keeps the gate open for one more cycle, which takes in the
  // answer, the enable and subkey writes and the count itself. A subkey write sets
  // schedule_running, which holds the gate open from the schedule start until the key
  // schedule reports done, and the powers are written only in that time.
  logic unit_clk;
  logic count_any;
  logic event_any;
  logic event_seen;
  logic schedule_running;
  logic gate_enable;

  assign count_any = cnt_writes_sent || cnt_reads_sent || cnt_rsp_ok || cnt_rsp_poisoned ||
                     cnt_rsp_dropped || cnt_writes_dropped || cnt_reads_refused || cnt_pads_discarded;
  assign event_any = cfg_valid || count_any;
  assign gate_enable = !rst_core_n || event_any || event_seen || schedule_running;

  clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      event_seen <= 1'b0;
    end else begin
      event_seen <= event_any;
    end
  end

  // Register the access
  logic         access_valid;
  logic         access_write;
  logic [7:0]   access_addr;
  logic [127:0] access_data;

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (cfg_valid) begin
      access_write <= cfg_write;
      access_addr <= cfg_addr;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (cfg_valid && cfg_write) begin
      access_data <= cfg_wdata;
    end
  end

  // Decode address
  logic is_control;
  logic is_hash_key;
  logic is_status;
  logic is_counter;

  assign is_control = access_addr == ADDRESS_CONTROL;
  assign is_hash_key = access_addr == ADDRESS_HASH_KEY;
  assign is_status = access_addr == ADDRESS_STATUS;
  assign is_counter = access_addr[7:3] == ADDRESS_COUNTERS;

  // Apply write rules
  logic enable_requested;
  logic key_busy;
  logic control_accept;
  logic hash_key_accept;

  assign enable_requested = |access_data[1:0];
  assign key_busy = req_enable || rsp_enable || tags_busy || req_path_busy || rsp_active || schedule_running;
  assign control_accept = access_valid && access_write && is_control && (key_ready || !enable_requested);
  assign hash_key_accept = access_valid && access_write && is_hash_key && !key_busy;

  // Answer status
  logic [3:0] answer_status;

  always_comb begin
    answer_status = STATUS_BAD_REGISTER;
    if (access_write) begin
      if (is_control) begin
        answer_status = (key_ready || !enable_requested) ? STATUS_OK : STATUS_NO_KEY;
      end
      if (is_hash_key) begin
        answer_status = key_busy ? STATUS_BUSY : STATUS_OK;
      end
    end else begin
      if (is_control || is_status || is_counter) begin
        answer_status = STATUS_OK;
      end
    end
  end

  // Register count pulses
  // The pulses come from other units late in the cycle, and a 32-bit carry chain behind
  // them would miss the clock, so each count lands one cycle after its event.
  logic [7:0]  count_event;
  logic [31:0] counter [8];

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      count_event <= '0;
    end else begin
      count_event <= {cnt_pads_discarded, cnt_reads_refused, cnt_writes_dropped, cnt_rsp_dropped,
                      cnt_rsp_poisoned, cnt_rsp_ok, cnt_reads_sent, cnt_writes_sent};
    end
  end

  // Count events

  for (genvar index = 0; index < 8; index++) begin : gen_counter
    always_ff @(posedge unit_clk) begin
      if (!rst_core_n) begin
        counter[index] <= '0;
      end else if (count_event[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // Select read data
  logic [31:0] status_word;
  logic [31:0] answer_data;

  assign status_word = {tx_credits, busy_count, free_count, 5'b0, rsp_enable, req_enable, key_ready};

  always_comb begin
    answer_data = '0;
    if (!access_write) begin
      if (is_control) begin
        answer_data = {30'b0, rsp_enable, req_enable};
      end
      if (is_status) begin
        answer_data = status_word;
      end
      if (is_counter) begin
        answer_data = counter[access_addr[2:0]];
      end
    end
  end

  // Register the answer
  logic [31:0] answer_word;

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      cfg_rsp_status <= STATUS_OK;
      answer_word <= '0;
    end else if (access_valid) begin
      cfg_rsp_status <= answer_status;
      answer_word <= answer_data;
    end
  end

  assign cfg_rsp_rdata = {96'b0, answer_word};

  // Write the enables
  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      req_enable <= 1'b0;
      rsp_enable <= 1'b0;
    end else if (control_accept) begin
      req_enable <= access_data[0];
      rsp_enable <= access_data[1];
    end
  end

  // Store subkey in field order
  logic [127:0] subkey_field;

  for (genvar bit_index = 0; bit_index < 128; bit_index++) begin : gen_reverse
    assign subkey_field[bit_index] = access_data[127 - bit_index];
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      hash_h <= '0;
    end else if (hash_key_accept) begin
      hash_h <= subkey_field;
    end
  end

  // Store computed powers
  logic [127:0] power [5];

  for (genvar index = 0; index < 5; index++) begin : gen_power
    always_ff @(posedge unit_clk) begin
      if (!rst_core_n) begin
        power[index] <= '0;
      end else if (key_power_we[index]) begin
        power[index] <= key_power;
      end
    end
  end

  assign hash_h2 = power[0];
  assign hash_h3 = power[1];
  assign hash_h4 = power[2];
  assign hash_h5 = power[3];
  assign hash_lh = power[4];

  // Start the key schedule
  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      key_sched_start <= 1'b0;
    end else begin
      key_sched_start <= hash_key_accept;
    end
  end

  // Track the running schedule
  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      schedule_running <= 1'b0;
    end else if (hash_key_accept) begin
      schedule_running <= 1'b1;
    end else if (key_sched_done) begin
      schedule_running <= 1'b0;
    end
  end

  // Set key ready
  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      key_ready <= 1'b0;
    end else if (hash_key_accept) begin
      key_ready <= 1'b0;
    end else if (key_sched_done && schedule_running) begin
      key_ready <= 1'b1;
    end
  end

  // Check the root gate
  // Each term holds when a register of the unit would take a new value on an ungated clock.
  logic access_change;
  logic count_change;
  logic key_change;
  logic register_change;

  assign access_change = (cfg_valid !== access_valid) || cfg_valid || access_valid;
  assign count_change = ({cnt_pads_discarded, cnt_reads_refused, cnt_writes_dropped, cnt_rsp_dropped,
                          cnt_rsp_poisoned, cnt_rsp_ok, cnt_reads_sent, cnt_writes_sent} !== count_event) || (count_event != '0);
  assign key_change = (key_power_we != '0) || (hash_key_accept !== key_sched_start) || hash_key_accept || (key_sched_done && schedule_running);
  assign register_change = access_change || count_change || key_change || (event_any !== event_seen);

  gate_open_for_change : assert property (@(posedge clk_core) disable iff (!rst_core_n) register_change |-> gate_enable);

endmodule
