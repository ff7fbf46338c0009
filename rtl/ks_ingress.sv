// Keystream ingress

module ks_ingress (
  input  logic         clk_ks,
  input  logic         rst_ks_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic         ks_valid,
  output logic         ks_ready,
  input  logic [255:0] ks_data,
  input  logic [7:0]   ks_tag,
  input  logic [2:0]   ks_pos,

  output logic         head_valid,
  output logic [7:0]   head_tag,
  output logic [2:0]   head_pos,
  output logic [255:0] head_data,
  output logic         fifo_nonempty,
  input  logic         fill_grant,
  input  logic         fill_discard
);

  localparam int WORD_BITS = 267;
  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;
  localparam logic [1:0] FLUSH_CYCLES = 2'd3;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Crossing signals
  logic                    core_reset_flag;
  logic                    core_reset_seen;
  logic                    clear_request;
  logic                    clear_request_seen;
  logic                    clear_ack;
  logic                    clear_ack_seen;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_seen;

  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][WORD_BITS-1:0] stored_words;
  /* verilator lint_on MULTIDRIVEN */

  // Write side, clk_ks
  logic                    input_valid;
  logic [WORD_BITS-1:0]    input_word;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] used;
  logic [POINTER_BITS-1:0] used_next;
  logic                    input_valid_next;
  logic                    write_open;
  logic                    fifo_write;
  logic                    beat_accept;
  logic                    clear_start;
  logic [1:0]              flush_count;

  // Count entries in use
  assign read_pointer_seen  = from_gray(read_gray_seen);
  assign used               = write_pointer - read_pointer_seen;
  assign write_open         = rst_ks_n && !clear_request && !clear_ack_seen;
  assign fifo_write         = input_valid && write_open && !used[POINTER_BITS-1];
  assign write_pointer_next = write_pointer + POINTER_BITS'(fifo_write);
  assign used_next          = write_pointer_next - read_pointer_seen;

  // Register the input beat
  assign beat_accept      = ks_valid && ks_ready;
  assign input_valid_next = beat_accept || (input_valid && !fifo_write);

  always_ff @(posedge clk_ks) begin
    if (!rst_ks_n) begin
      input_valid <= 1'b0;
      ks_ready    <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      ks_ready    <= write_open && (!input_valid_next || !used_next[POINTER_BITS-1]);
    end
  end

  always_ff @(posedge clk_ks) begin
    if (beat_accept) begin
      input_word <= {ks_pos, ks_tag, ks_data};
    end
  end

  // Write the storage
  // Each entry has its own clock gate in the RTL. Synthesis keeps the enable
  // multiplexer of a register whose output has a timing exception, and every
  // storage register starts one toward clk_core. Each entry is a register of its
  // own, not a memory array, since eight write clocks make no mappable memory.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : storage
    logic                 entry_write;
    logic                 entry_clock;
    logic [WORD_BITS-1:0] word;

    assign entry_write = fifo_write && write_pointer[POINTER_BITS-2:0] == entry;

    clock_gate u_entry_gate (
      .clk         (clk_ks),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= input_word;
    end

    assign stored_words[entry] = word;
  end

  // The write pointer has no reset of its own. It is cleared only once the
  // core side has acknowledged, so the read side is already stopped when its
  // synchronized copy jumps back to zero.
  always_ff @(posedge clk_ks) begin
    if (clear_request && clear_ack_seen) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (fifo_write) begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
    end
  end

  // The clear request is held for FLUSH_CYCLES after the acknowledge so that the
  // cleared write pointer reaches the core side before the request falls.
  // These registers are not reset by rst_ks_n because a clear, once
  // requested, must finish through either reset.
  assign clear_start = !rst_ks_n && core_reset_seen;

  always_ff @(posedge clk_ks) begin
    if (clear_start) begin
      clear_request <= 1'b1;
      flush_count   <= FLUSH_CYCLES;
    end else if (clear_request && clear_ack_seen) begin
      if (flush_count == 2'd0) begin
        clear_request <= 1'b0;
      end else begin
        flush_count <= flush_count - 2'd1;
      end
    end
  end

  // Read side, clk_core
  logic                    head_valid_register;
  logic [WORD_BITS-1:0]    head_word;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic                    reading_stopped;
  logic                    fifo_has_entry;
  logic                    head_pop;
  logic                    head_load;

  // Flag the core reset
  always_ff @(posedge clk_core) begin
    core_reset_flag <= !rst_core_n;
  end

  // Acknowledge the clear
  always_ff @(posedge clk_core) begin
    clear_ack <= clear_request_seen;
  end

  // Load and pop the head
  // Only a clear empties the read side, so the head survives rst_core_n alone.
  assign reading_stopped   = clear_request_seen || clear_ack;
  assign fifo_has_entry    = read_gray != write_gray_seen;
  assign head_pop          = head_valid_register && rst_core_n && (fill_grant || fill_discard);
  assign head_load         = !reading_stopped && fifo_has_entry && (!head_valid_register || head_pop);
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge clk_core) begin
    if (clear_request_seen) begin
      read_pointer        <= '0;
      read_gray           <= '0;
      head_valid_register <= 1'b0;
    end else if (head_load) begin
      read_pointer        <= read_pointer_next;
      read_gray           <= to_gray(read_pointer_next);
      head_valid_register <= 1'b1;
    end else if (head_pop) begin
      head_valid_register <= 1'b0;
    end
  end

  // The storage word is read without a synchronizer because the Gray pointer
  // that covers it has already crossed.
  always_ff @(posedge clk_core) begin
    if (head_load) begin
      head_word <= stored_words[read_pointer[POINTER_BITS-2:0]];
    end
  end

  // Drive the head outputs
  assign head_valid    = head_valid_register && rst_core_n;
  assign head_pos      = head_word[266:264];
  assign head_tag      = head_word[263:256];
  assign head_data     = head_word[255:0];
  assign fifo_nonempty = head_valid_register || fifo_has_entry;

  // Synchronize across the domains
  sync_cell u_core_reset_sync (
    .clk   (clk_ks),
    .rst_n (1'b1),
    .d     (core_reset_flag),
    .q     (core_reset_seen)
  );

  sync_cell u_clear_ack_sync (
    .clk   (clk_ks),
    .rst_n (1'b1),
    .d     (clear_ack),
    .q     (clear_ack_seen)
  );

  sync_cell u_clear_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (clear_request),
    .q     (clear_request_seen)
  );

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_pointer_sync
    sync_cell u_write_gray_sync (
      .clk   (clk_core),
      .rst_n (1'b1),
      .d     (write_gray[bit_index]),
      .q     (write_gray_seen[bit_index])
    );

    sync_cell u_read_gray_sync (
      .clk   (clk_ks),
      .rst_n (1'b1),
      .d     (read_gray[bit_index]),
      .q     (read_gray_seen[bit_index])
    );
  end

endmodule
