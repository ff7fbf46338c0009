// Request encryptor

module req_encryptor #(
  parameter int DIGIT_BITS = 64
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_pin_n,
  input  logic         scan_en,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [63:0]  fab_req_header,
  input  logic [127:0] fab_req_data,

  output logic         link_tx_valid,
  output logic [127:0] link_tx_flit,
  input  logic         link_tx_credit,

  input  logic         alloc_valid,
  input  logic [7:0]   alloc_tag,
  output logic         alloc_take,
  output logic         alloc_is_read,
  output logic         reserve_read,
  output logic         reserve_write,
  output logic [7:0]   reserve_tag,
  output logic [63:0]  reserve_record,

  output logic         req_lookup_valid,
  output logic [7:0]   req_lookup_tag,
  input  logic         req_lookup_grant,
  input  logic         req_pads_valid,
  input  logic [639:0] req_pads,

  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [127:0] cfg_wdata,
  input  logic [3:0]   cfg_rsp_status,
  input  logic [127:0] cfg_rsp_rdata,

  output logic         req_path_busy,

  output logic         onebeat_valid,
  output logic [63:0]  onebeat_header,
  output logic [127:0] onebeat_data,
  input  logic         onebeat_ready,

  output logic         cnt_writes_sent,
  output logic         cnt_reads_sent,
  output logic         cnt_writes_dropped,
  output logic         cnt_reads_refused,
  output logic [5:0]   tx_credits,

  input  logic         req_enable,
  input  logic [127:0] hash_h2,
  input  logic [127:0] hash_h3,
  input  logic [127:0] hash_h4,
  input  logic [127:0] hash_h5,
  input  logic [127:0] hash_lh
);

  // Opcodes and kinds
  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_CONFIG_WRITE = 4'd4;
  localparam logic [3:0] OPCODE_CONFIG_READ = 4'd5;
  localparam logic [3:0] KIND_READ = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;

  // Status codes
  localparam logic [3:0] STATUS_DISABLED = 4'd2;
  localparam logic [3:0] STATUS_TIMEOUT = 4'd3;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd6;

  // Sizes
  localparam int QUEUE_DEPTH = 3;
  localparam int TX_DEPTH = 4;
  localparam int WAIT_LIMIT = 4096;
  localparam int IDLE_CYCLES = 7;
  localparam int BUSY_HOLD_CYCLES = 4;
  localparam int HELD_AGE_LIMIT = 64;
  localparam int AGE_BITS = $clog2(HELD_AGE_LIMIT);
  localparam int POSITIONS = 128 / DIGIT_BITS;
  localparam int POSITION_BITS = $clog2(POSITIONS);
  localparam int TOTAL_STEPS = 4 * POSITIONS;
  localparam int STEP_BITS = $clog2(TOTAL_STEPS);

  // Gate the unit clock
  logic unit_clk;
  logic gate_enable;
  logic unit_active;
  logic [2:0] idle_count;

  assign gate_enable = unit_active || (idle_count != '0) || !rst_core_n;

  clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      idle_count <= 3'(IDLE_CYCLES);
    end else if (unit_active) begin
      idle_count <= 3'(IDLE_CYCLES);
    end else if (idle_count != '0) begin
      idle_count <= idle_count - 3'd1;
    end
  end

  // Register fabric inputs
  logic         input_valid;
  logic         input_ready_seen;
  logic [55:0]  input_header;
  logic [127:0] input_data;
  logic         input_take;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      input_valid <= 1'b0;
      input_ready_seen <= 1'b0;
    end else begin
      input_valid <= fab_req_valid;
      input_ready_seen <= fab_req_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fab_req_valid) begin
      input_header <= fab_req_header[55:0];
      input_data <= fab_req_data;
    end
  end

  assign input_take = input_valid && input_ready_seen;

  // Queue request beats
  // The queue shifts toward entry 0 on every pop and takes the opcode already decoded.
  // This keeps the head decision free of a read multiplexer.
  logic [55:0]  queue_header [QUEUE_DEPTH];
  logic [127:0] queue_data [QUEUE_DEPTH];
  logic [3:0]   queue_kind [QUEUE_DEPTH];
  logic [1:0]   queue_count;
  logic [1:0]   queue_count_next;
  logic [1:0]   queue_fill_index;
  logic [3:0]   input_kind;
  logic         queue_pop;
  logic         head_valid;
  logic [55:0]  head_header;
  logic [127:0] head_data;
  logic         head_is_read;
  logic         head_is_write;
  logic         head_is_config;
  logic         head_is_other;

  assign input_kind[0] = input_header[3:0] == OPCODE_READ;
  assign input_kind[1] = input_header[3:0] == OPCODE_WRITE;
  assign input_kind[2] = (input_header[3:0] == OPCODE_CONFIG_WRITE) || (input_header[3:0] == OPCODE_CONFIG_READ);
  assign input_kind[3] = input_kind[2:0] == 3'b000;

  assign head_valid = queue_count != '0;
  assign head_header = queue_header[0];
  assign head_data = queue_data[0];
  assign head_is_read = queue_kind[0][0];
  assign head_is_write = queue_kind[0][1];
  assign head_is_config = queue_kind[0][2];
  assign head_is_other = queue_kind[0][3];
  assign queue_count_next = queue_count + 2'(input_take) - 2'(queue_pop);
  assign queue_fill_index = queue_count - 2'(queue_pop);

  always_ff @(posedge unit_clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (input_take && (queue_fill_index == 2'(entry))) begin
        queue_header[entry] <= input_header;
        queue_data[entry] <= input_data;
        queue_kind[entry] <= input_kind;
      end else if (queue_pop && (entry < QUEUE_DEPTH - 1)) begin
        queue_header[entry] <= queue_header[(entry + 1) % QUEUE_DEPTH];
        queue_data[entry] <= queue_data[(entry + 1) % QUEUE_DEPTH];
        queue_kind[entry] <= queue_kind[(entry + 1) % QUEUE_DEPTH];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  // Drive fabric ready
  // Ready is raised only when the queue has room for every beat that can still arrive,
  // including one accepted in the cycle in which ready is already high.
  always_ff @(posedge clk_core) begin
    if (!rst_pin_n || !rst_core_n) begin
      fab_req_ready <= 1'b0;
    end else begin
      fab_req_ready <= (3'(queue_count_next) + 3'(fab_req_ready) + 3'd1) <= 3'(QUEUE_DEPTH);
    end
  end

  // Split head fields
  logic [3:0]  head_opcode;
  logic [7:0]  head_source;
  logic [7:0]  head_transaction;
  logic [35:0] head_address;
  logic [19:0] head_context;

  assign head_opcode = head_header[3:0];
  assign head_source = head_header[11:4];
  assign head_transaction = head_header[19:12];
  assign head_address = head_header[55:20];
  assign head_context = head_header[19:0];

  // Count transmit credits
  logic       credit_returned;
  logic [5:0] credits_held;
  logic [5:0] credits_free;
  logic [5:0] credits_reserved;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= link_tx_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credits_held <= '0;
    end else begin
      credits_held <= credits_held + 6'(credit_returned) - 6'(link_tx_valid);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credits_free <= '0;
    end else begin
      credits_free <= credits_free + 6'(credit_returned) - credits_reserved;
    end
  end

  assign tx_credits = credits_held;

  // Prefetch a tag and its pads
  logic         held_valid;
  logic [7:0]   held_tag;
  logic         pads_ready;
  logic         lookup_wait;
  logic [127:0] pad_buffer [5];
  logic         take_held;
  logic         pad_buffer_free;
  logic         read_held_valid;
  logic [7:0]   read_held_tag;
  logic         pop_to_write;
  logic         pop_to_read;
  logic         alloc_to_write;
  logic         read_takes_held;
  logic         read_takes_own;
  logic         hand_over;
  logic         discard_pads;

  // Hold two tags off the free list
  // The first one taken goes to writes, which need their pads read ahead. The other goes
  // to reads, which need none, so a read never waits for the next write's prefetch.
  logic                write_tag_aged;
  logic                read_tag_aged;
  logic [AGE_BITS-1:0] write_tag_age;
  logic [AGE_BITS-1:0] read_tag_age;
  logic                alloc_to_read_slot;
  logic                aged_hand_over;

  assign read_takes_own = accept_read && read_held_valid && !write_tag_aged;
  assign read_takes_held = accept_read && (!read_held_valid || write_tag_aged);
  assign pop_to_write = !held_valid || take_held;
  assign pop_to_read = !read_held_valid || read_takes_own;

  // Hand the read tag over to writes
  // An aged read tag is handed over only in the cycle of the pop for the empty write slot, which
  // then refills the read slot. Handing over in any other cycle would start a second pop into
  // the write slot a cycle later, on top of the handed-over tag.
  assign aged_hand_over = !held_valid && read_held_valid && read_tag_aged && alloc_take;
  assign hand_over = !accept_read && (aged_hand_over || (!held_valid && read_held_valid && !alloc_valid && !alloc_take));
  assign alloc_to_read_slot = alloc_take && (!alloc_to_write || hand_over);

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      alloc_take <= 1'b0;
    end else begin
      alloc_take <= alloc_valid && !alloc_take && (pop_to_write || pop_to_read);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!alloc_take) begin
      alloc_to_write <= pop_to_write;
    end
  end

  assign alloc_is_read = 1'b0;

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      held_valid <= 1'b0;
    end else if ((alloc_take && alloc_to_write) || hand_over) begin
      held_valid <= 1'b1;
    end else if (take_held) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (hand_over) begin
      held_tag <= read_held_tag;
    end else if (alloc_take && alloc_to_write) begin
      held_tag <= alloc_tag;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      read_held_valid <= 1'b0;
    end else if (alloc_to_read_slot) begin
      read_held_valid <= 1'b1;
    end else if (read_takes_own || hand_over) begin
      read_held_valid <= 1'b0;
    end
  end

  // Load the read tag without waiting for the head decision
  // A read that takes the read tag in the same cycle clears read_held_valid, so the copy is unused.
  always_ff @(posedge unit_clk) begin
    if (alloc_take && (!alloc_to_write || aged_hand_over)) begin
      read_held_tag <= alloc_tag;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      req_lookup_valid <= 1'b0;
    end else if (req_lookup_valid) begin
      req_lookup_valid <= !req_lookup_grant;
    end else begin
      req_lookup_valid <= held_valid && !take_held && !pads_ready && !lookup_wait && pad_buffer_free;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!req_lookup_valid) begin
      req_lookup_tag <= held_tag;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      lookup_wait <= 1'b0;
    end else if (req_lookup_valid && req_lookup_grant) begin
      lookup_wait <= 1'b1;
    end else if (req_pads_valid) begin
      lookup_wait <= 1'b0;
    end
  end

  // Drop pads that arrive for a tag a read has already taken
  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      discard_pads <= 1'b0;
    end else if (take_held && (req_lookup_valid || (lookup_wait && !req_pads_valid))) begin
      discard_pads <= 1'b1;
    end else if (req_pads_valid) begin
      discard_pads <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      pads_ready <= 1'b0;
    end else if (take_held) begin
      pads_ready <= 1'b0;
    end else if (req_pads_valid && !discard_pads) begin
      pads_ready <= 1'b1;
    end
  end

  for (genvar pad = 0; pad < 5; pad++) begin : g_pad
    always_ff @(posedge unit_clk) begin
      if (req_pads_valid) begin
        pad_buffer[pad] <= req_pads[128 * pad +: 128];
      end
    end
  end

  // Write and drop state
  logic       write_active;
  logic       drop_active;
  logic [1:0] beat_index;
  logic       write_beat;
  logic       drop_beat;
  logic       last_beat;

  assign last_beat = beat_index == 2'd3;
  assign pad_buffer_free = !write_active || (write_beat && last_beat);

  // Cipher slots
  logic         slot_busy [2];
  logic [2:0]   slot_blocks [2];
  logic         slot_hashed [2];
  logic         slot_tag_ready [2];
  logic [127:0] slot_block [2][4];
  logic [95:0]  slot_mask [2];
  logic [95:0]  slot_tag [2];
  logic         fill_slot;
  logic         active_slot;
  logic         slot_free [2];

  // Transmit queue state
  logic [65:0] tx_entry [TX_DEPTH];
  logic [2:0]  tx_count;
  logic [2:0]  tx_fill_index;
  logic        tx_push;
  logic        tx_pop;
  logic [65:0] tx_push_entry;

  // Register request enable
  // The local copy cuts the path from the configuration registers. A CONTROL write holds
  // the head until this copy has changed.
  logic enable_seen;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= req_enable;
    end
  end

  // Decide at the head
  logic        onebeat_free;
  logic [1:0]  config_wait;
  logic [12:0] wait_count;
  logic        can_send_read;
  logic        can_send_write;
  logic        timed_out;
  logic        accept_read;
  logic        accept_write;
  logic        drop_write;
  logic        refuse_read;
  logic        reject_opcode;
  logic        issue_config;
  logic        head_waits;
  logic [15:0] sequence_number;

  assign onebeat_free = !onebeat_valid && (config_wait == '0);
  assign timed_out = wait_count == 13'(WAIT_LIMIT);
  assign can_send_read = (read_held_valid || held_valid) && (credits_free >= 6'd1) && (tx_count != 3'(TX_DEPTH));
  assign can_send_write = held_valid && pads_ready && (credits_free >= 6'd6) && (tx_count != 3'(TX_DEPTH)) && !slot_busy[fill_slot];

  always_comb begin
    write_beat = 1'b0;
    drop_beat = 1'b0;
    accept_read = 1'b0;
    accept_write = 1'b0;
    drop_write = 1'b0;
    refuse_read = 1'b0;
    reject_opcode = 1'b0;
    issue_config = 1'b0;
    head_waits = 1'b0;
    if (head_valid && (config_wait == '0)) begin
      if (write_active) begin
        write_beat = 1'b1;
      end else if (drop_active) begin
        drop_beat = 1'b1;
      end else begin
        if (head_is_read) begin
          if (!enable_seen) begin
            refuse_read = onebeat_free;
          end else if (can_send_read) begin
            accept_read = 1'b1;
          end else if (timed_out) begin
            refuse_read = onebeat_free;
          end else begin
            head_waits = 1'b1;
          end
        end
        if (head_is_write) begin
          if (!enable_seen || (timed_out && !can_send_write)) begin
            drop_write = 1'b1;
          end else if (can_send_write) begin
            accept_write = 1'b1;
          end else begin
            head_waits = 1'b1;
          end
        end
        if (head_is_config) begin
          issue_config = onebeat_free;
        end
        if (head_is_other) begin
          reject_opcode = onebeat_free;
        end
      end
    end
  end

  assign queue_pop = write_beat || drop_beat || accept_read || accept_write || drop_write || refuse_read || reject_opcode || issue_config;
  assign take_held = accept_write || read_takes_held;

  // Age the held tags
  // Each held tag counts the requests of the other kind sent past it, so that a one-sided stream
  // cannot strand it at the keystream FIFO head. The aged flag is a flop to keep the count and
  // compare out of the take and hand-over paths.
  always_ff @(posedge unit_clk) begin
    if (!rst_core_n || take_held) begin
      write_tag_age <= '0;
      write_tag_aged <= 1'b0;
    end else if (read_takes_own && held_valid) begin
      write_tag_age <= write_tag_age + AGE_BITS'(1);
      write_tag_aged <= write_tag_age == AGE_BITS'(HELD_AGE_LIMIT - 1);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n || read_takes_own || hand_over) begin
      read_tag_age <= '0;
      read_tag_aged <= 1'b0;
    end else if (accept_write && read_held_valid) begin
      read_tag_age <= read_tag_age + AGE_BITS'(1);
      read_tag_aged <= read_tag_age == AGE_BITS'(HELD_AGE_LIMIT - 1);
    end
  end

  always_comb begin
    credits_reserved = '0;
    if (accept_read) begin
      credits_reserved = 6'd1;
    end
    if (accept_write) begin
      credits_reserved = 6'd6;
    end
  end

  // Count wait cycles
  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      wait_count <= '0;
    end else if (head_waits) begin
      wait_count <= wait_count + 13'd1;
    end else if (queue_pop) begin
      wait_count <= '0;
    end
  end

  // Track write beats
  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      write_active <= 1'b0;
      drop_active <= 1'b0;
      beat_index <= '0;
    end else begin
      if (accept_write) begin
        write_active <= 1'b1;
        beat_index <= 2'd1;
      end else if (drop_write) begin
        drop_active <= 1'b1;
        beat_index <= 2'd1;
      end else if (write_beat || drop_beat) begin
        beat_index <= beat_index + 2'd1;
        if (last_beat) begin
          write_active <= 1'b0;
          drop_active <= 1'b0;
        end
      end
    end
  end

  // Number link packets
  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      sequence_number <= '0;
    end else if (accept_read || accept_write) begin
      sequence_number <= sequence_number + 16'd1;
    end
  end

  // Hand off tag state
  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      reserve_read <= 1'b0;
      reserve_write <= 1'b0;
    end else begin
      reserve_read <= accept_read;
      reserve_write <= accept_write;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (accept_read || accept_write) begin
      reserve_tag <= read_takes_own ? read_held_tag : held_tag;
      reserve_record <= {28'b0, head_opcode, head_transaction, head_source, sequence_number};
    end
  end

  // Hand off configuration
  logic [19:0] config_context;

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      cfg_valid <= 1'b0;
      config_wait <= '0;
    end else begin
      cfg_valid <= issue_config;
      if (issue_config) begin
        config_wait <= 2'd3;
      end else if (config_wait != '0) begin
        config_wait <= config_wait - 2'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue_config) begin
      cfg_write <= head_opcode == OPCODE_CONFIG_WRITE;
      cfg_addr <= head_header[27:20];
      cfg_wdata <= head_data;
      config_context <= head_context;
    end
  end

  // Answer in one beat
  logic        onebeat_load;
  logic [3:0]  onebeat_status;
  logic [19:0] onebeat_context;

  assign onebeat_load = refuse_read || reject_opcode || (config_wait == 2'd1);

  always_comb begin
    onebeat_status = cfg_rsp_status;
    onebeat_context = config_context;
    if (refuse_read) begin
      onebeat_status = enable_seen ? STATUS_TIMEOUT : STATUS_DISABLED;
      onebeat_context = head_context;
    end
    if (reject_opcode) begin
      onebeat_status = STATUS_BAD_OPCODE;
      onebeat_context = head_context;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      onebeat_valid <= 1'b0;
    end else if (onebeat_load) begin
      onebeat_valid <= 1'b1;
    end else if (onebeat_ready) begin
      onebeat_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (onebeat_load) begin
      onebeat_header <= {36'b0, onebeat_status, 1'b0, 1'b1, 2'b00, onebeat_context};
      onebeat_data <= (config_wait == 2'd1) ? cfg_rsp_rdata : '0;
    end
  end

  // Fill cipher slots
  // The beat index wraps to 0 after every write or drop and also selects the first block.
  logic [127:0] beat_pad;

  assign beat_pad = pad_buffer[{1'b0, beat_index}];

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      fill_slot <= 1'b0;
      active_slot <= 1'b0;
    end else if (accept_write) begin
      fill_slot <= !fill_slot;
      active_slot <= fill_slot;
    end
  end

  logic [1:0] slot_accept;
  logic [1:0] slot_fill;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign slot_accept[slot] = accept_write && (fill_slot == slot[0]);
    assign slot_fill[slot] = slot_accept[slot] || (write_beat && (active_slot == slot[0]));

    always_ff @(posedge unit_clk) begin
      if (!rst_core_n) begin
        slot_busy[slot] <= 1'b0;
        slot_blocks[slot] <= '0;
      end else if (slot_accept[slot]) begin
        slot_busy[slot] <= 1'b1;
        slot_blocks[slot] <= 3'd1;
      end else if (slot_free[slot]) begin
        slot_busy[slot] <= 1'b0;
        slot_blocks[slot] <= '0;
      end else if (slot_fill[slot]) begin
        slot_blocks[slot] <= slot_blocks[slot] + 3'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int block = 0; block < 4; block++) begin
        if (slot_fill[slot] && (beat_index == 2'(block))) begin
          slot_block[slot][block] <= head_data ^ beat_pad;
        end
      end
      if (slot_accept[slot]) begin
        slot_mask[slot] <= pad_buffer[4][127:32];
      end
    end
  end

  // Sequence hash steps
  logic                   hash_slot;
  logic [STEP_BITS - 1:0] hash_step;
  logic                   hash_load;
  logic [1:0]             hash_block_index;
  logic [127:0]           hash_block;
  logic [127:0]           hash_field;
  logic [127:0]           hash_power;
  logic                   hash_last;

  assign hash_block_index = hash_step[STEP_BITS - 1 -: 2];
  assign hash_last = hash_step == STEP_BITS'(TOTAL_STEPS - 1);
  assign hash_load = slot_busy[hash_slot] && !slot_hashed[hash_slot] && (slot_blocks[hash_slot] > {1'b0, hash_block_index});
  assign hash_block = slot_block[hash_slot][hash_block_index];

  for (genvar bit_index = 0; bit_index < 128; bit_index++) begin : g_reverse_block
    assign hash_field[bit_index] = hash_block[127 - bit_index];
  end

  always_comb begin
    case (hash_block_index)
      2'd0: hash_power = hash_h5;
      2'd1: hash_power = hash_h4;
      2'd2: hash_power = hash_h3;
      default: hash_power = hash_h2;
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      hash_slot <= 1'b0;
      hash_step <= '0;
    end else if (hash_load) begin
      hash_step <= hash_last ? '0 : hash_step + STEP_BITS'(1);
      if (hash_last) begin
        hash_slot <= !hash_slot;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_hashed
    always_ff @(posedge unit_clk) begin
      if (!rst_core_n) begin
        slot_hashed[slot] <= 1'b0;
      end else if (slot_free[slot]) begin
        slot_hashed[slot] <= 1'b0;
      end else if (hash_load && hash_last && (hash_slot == slot[0])) begin
        slot_hashed[slot] <= 1'b1;
      end
    end
  end

  // Register step operands
  // Block and power selects stay out of the digit step, which starts at these flops.
  logic                       step_valid;
  logic                       step_first;
  logic                       step_last;
  logic [POSITION_BITS - 1:0] step_index;
  logic [DIGIT_BITS - 1:0]    step_digit;
  logic [127:0]               step_power;
  logic [POSITION_BITS - 1:0] hash_position;

  assign hash_position = hash_step[POSITION_BITS - 1:0];

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= hash_load;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (hash_load) begin
      step_first <= hash_step == '0;
      step_last <= hash_last;
      step_index <= hash_position;
      step_digit <= hash_field[hash_position * DIGIT_BITS +: DIGIT_BITS];
      step_power <= hash_power;
    end
  end

  // Multiply
  logic         result_valid;
  logic [127:0] result;
  logic         result_slot;

  gf128_mul #(
    .DIGIT_BITS (DIGIT_BITS)
  ) u_multiplier (
    .clk          (unit_clk),
    .rst_n        (rst_core_n),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_index   (step_index),
    .step_digit   (step_digit),
    .step_power   (step_power),
    .result_valid (result_valid),
    .result       (result)
  );

  always_ff @(posedge unit_clk) begin
    if (hash_load && hash_last) begin
      result_slot <= hash_slot;
    end
  end

  // Form the tag
  logic [127:0] sum_field;
  logic [95:0]  sum_upper;

  assign sum_field = result ^ hash_lh;

  for (genvar bit_index = 0; bit_index < 96; bit_index++) begin : g_reverse_sum
    assign sum_upper[bit_index] = sum_field[95 - bit_index];
  end

  always_ff @(posedge unit_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (result_valid && (result_slot == 1'(slot))) begin
        slot_tag[slot] <= sum_upper ^ slot_mask[slot];
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_tag
    always_ff @(posedge unit_clk) begin
      if (!rst_core_n) begin
        slot_tag_ready[slot] <= 1'b0;
      end else if (slot_free[slot]) begin
        slot_tag_ready[slot] <= 1'b0;
      end else if (result_valid && (result_slot == slot[0])) begin
        slot_tag_ready[slot] <= 1'b1;
      end
    end
  end

  // Queue packets in order
  assign tx_push = accept_read || accept_write;
  assign tx_push_entry = {accept_write, fill_slot, head_address, sequence_number, read_takes_own ? read_held_tag : held_tag, accept_write ? KIND_WRITE : KIND_READ};

  // Shift toward entry 0
  assign tx_fill_index = tx_count - 3'(tx_pop);

  always_ff @(posedge unit_clk) begin
    for (int entry = 0; entry < TX_DEPTH; entry++) begin
      if (tx_push && (tx_fill_index == 3'(entry))) begin
        tx_entry[entry] <= tx_push_entry;
      end else if (tx_pop && (entry < TX_DEPTH - 1)) begin
        tx_entry[entry] <= tx_entry[(entry + 1) % TX_DEPTH];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      tx_count <= '0;
    end else begin
      tx_count <= tx_count + 3'(tx_push) - 3'(tx_pop);
    end
  end

  // Send flits
  // A write header waits until the last operand load is at most one cycle away. The tag
  // is then in its slot by the time the fourth data flit has left.
  logic [65:0]            tx_head;
  logic                   tx_head_write;
  logic                   tx_head_slot;
  logic [2:0]             tx_flit_index;
  logic                   tag_on_time;
  logic                   send_flit;
  logic [127:0]           send_data;
  logic [STEP_BITS:0]     loads_done;

  assign tx_head = tx_entry[0];
  assign tx_head_write = tx_head[65];
  assign tx_head_slot = tx_head[64];

  always_comb begin
    loads_done = '0;
    if (slot_hashed[tx_head_slot]) begin
      loads_done = (STEP_BITS + 1)'(TOTAL_STEPS);
    end else if (hash_slot == tx_head_slot) begin
      loads_done = (STEP_BITS + 1)'(hash_step) + (STEP_BITS + 1)'(hash_load);
    end
  end

  assign tag_on_time = slot_tag_ready[tx_head_slot] || (loads_done >= (STEP_BITS + 1)'(TOTAL_STEPS - 1));

  always_comb begin
    send_flit = 1'b0;
    tx_pop = 1'b0;
    send_data = {64'b0, tx_head[63:0]};
    if (tx_count != '0) begin
      if (!tx_head_write) begin
        send_flit = 1'b1;
        tx_pop = 1'b1;
      end else begin
        case (tx_flit_index)
          3'd0: begin
            send_flit = tag_on_time;
          end
          3'd5: begin
            send_flit = slot_tag_ready[tx_head_slot];
            tx_pop = slot_tag_ready[tx_head_slot];
            send_data = {slot_tag[tx_head_slot], 32'b0};
          end
          default: begin
            send_flit = 1'b1;
            send_data = slot_block[tx_head_slot][tx_flit_index[1:0] - 2'd1];
          end
        endcase
      end
    end
  end

  assign slot_free[0] = tx_pop && tx_head_write && !tx_head_slot;
  assign slot_free[1] = tx_pop && tx_head_write && tx_head_slot;

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      tx_flit_index <= '0;
    end else if (tx_pop) begin
      tx_flit_index <= '0;
    end else if (send_flit) begin
      tx_flit_index <= tx_flit_index + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_pin_n || !rst_core_n) begin
      link_tx_valid <= 1'b0;
    end else begin
      link_tx_valid <= send_flit;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (send_flit) begin
      link_tx_flit <= send_data;
    end
  end

  // Pulse event counts
  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      cnt_writes_sent <= 1'b0;
      cnt_reads_sent <= 1'b0;
      cnt_writes_dropped <= 1'b0;
      cnt_reads_refused <= 1'b0;
    end else begin
      cnt_writes_sent <= send_flit && tx_head_write && (tx_flit_index == '0);
      cnt_reads_sent <= send_flit && !tx_head_write;
      cnt_writes_dropped <= drop_write;
      cnt_reads_refused <= refuse_read;
    end
  end

  // Report path busy
  // Busy is held a few cycles past the last packet to cover the tag tracker's delay in
  // marking a read PENDING. A subkey write right behind a read is refused.
  logic       path_raw_busy;
  logic [2:0] busy_hold;

  assign path_raw_busy = slot_busy[0] || slot_busy[1] || (tx_count != '0) || link_tx_valid || reserve_read || reserve_write;

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      busy_hold <= '0;
      req_path_busy <= 1'b0;
    end else begin
      if (path_raw_busy) begin
        busy_hold <= 3'(BUSY_HOLD_CYCLES);
      end else if (busy_hold != '0) begin
        busy_hold <= busy_hold - 3'd1;
      end
      req_path_busy <= path_raw_busy || (busy_hold != '0);
    end
  end

  // Collect unit activity
  assign unit_active = input_valid || head_valid || write_active || drop_active || (config_wait != '0) || onebeat_valid || alloc_take || (alloc_valid && (!held_valid || !read_held_valid)) || (held_valid && !pads_ready) || req_lookup_valid || discard_pads || hand_over || lookup_wait || (tx_count != '0) || slot_busy[0] || slot_busy[1] || step_valid || (busy_hold != '0);

  // Mark unused bits
  // The tag keeps the 96 most significant bits of the sum. Header bits 63:56 are reserved.
  logic unused_bits;

  assign unused_bits = ^{fab_req_header[63:56], sum_field[127:96], pad_buffer[4][31:0]};

endmodule
