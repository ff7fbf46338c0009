// Response decryptor

module rsp_decryptor (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_pin_n,
  input  logic         scan_en,

  input  logic         link_rx_valid,
  input  logic [127:0] link_rx_flit,
  output logic         link_rx_credit,

  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic [63:0]  fab_rsp_header,
  output logic [127:0] fab_rsp_data,

  output logic         rsp_hdr_valid,
  output logic [7:0]   rsp_hdr_tag,
  output logic         rsp_hdr_accept,
  input  logic         rsp_hdr_pending,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  rsp_record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rsp_stale_valid,
  output logic [7:0]   rsp_stale_tag,
  output logic         rsp_done_valid,
  output logic [7:0]   rsp_done_tag,
  output logic         rsp_done_stale,

  input  logic         rsp_pads_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [639:0] rsp_pads,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         onebeat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  onebeat_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] onebeat_data,
  output logic         onebeat_ready,

  input  logic         rsp_enable,
  input  logic [127:0] hash_h,
  input  logic [127:0] hash_h2,
  input  logic [127:0] hash_h3,
  input  logic [127:0] hash_h4,
  input  logic [127:0] hash_h5,
  input  logic [127:0] hash_lh,
  input  logic         key_sched_start,
  output logic [4:0]   key_power_we,
  output logic [127:0] key_power,
  output logic         key_sched_done,
  output logic         rsp_active,
  output logic         cnt_rsp_ok,
  output logic         cnt_rsp_poisoned,
  output logic         cnt_rsp_dropped
);

  localparam logic [3:0] KIND_READ_RESPONSE = 4'd3;
  localparam logic [1:0] LAST_BEAT = 2'd3;

  // Root clock gate
  logic clk_unit;
  logic unit_enable;

  clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  // Link receive port registers
  logic         receive_valid;
  logic [127:0] receive_flit;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      receive_valid <= 1'b0;
    end else begin
      receive_valid <= link_rx_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (link_rx_valid) begin
      receive_flit <= link_rx_flit;
    end
  end

  // Track the packet position
  // Position 0 expects a header and 1 to 4 expect data flits C1 to C4.
  logic [2:0] packet_position;
  logic       packet_keep;
  logic       header_arrived;
  logic       data_arrived;
  logic       data_kept;

  assign header_arrived = receive_valid && packet_position == 3'd0;
  assign data_arrived = receive_valid && packet_position != 3'd0;
  assign data_kept = data_arrived && packet_keep;

  logic [2:0] next_position;

  always_comb begin
    if (!receive_valid) begin
      next_position = packet_position;
    end else if (packet_position == 3'd4) begin
      next_position = '0;
    end else begin
      next_position = packet_position + 3'd1;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_core_n) begin
      packet_position <= '0;
      packet_keep <= 1'b0;
    end else begin
      packet_position <= next_position;
      if (header_arrived) begin
        packet_keep <= rsp_hdr_accept;
      end
    end
  end

  // Decode the header
  assign rsp_hdr_valid = header_arrived && receive_flit[3:0] == KIND_READ_RESPONSE;
  assign rsp_hdr_tag = receive_flit[11:4];
  assign rsp_hdr_accept = rsp_hdr_valid && rsp_hdr_pending;

  // Hold the response context
  // Every header loads it, so the late pending answer stays off the enable. A dropped header
  // comes only after the four data flits, by which time the context has been used.
  logic [15:0] context_sequence;
  logic [95:0] context_received_tag;
  logic [7:0]  context_tag;
  logic        context_link_error;
  logic        context_disabled;

  always_ff @(posedge clk_unit) begin
    if (header_arrived) begin
      context_sequence <= receive_flit[27:12];
      context_link_error <= receive_flit[31:28] != 4'd0;
      context_received_tag <= receive_flit[127:32];
      context_tag <= receive_flit[11:4];
      context_disabled <= !rsp_enable;
    end
  end

  // Follow the lookup
  logic lookup_stage2;
  logic lookup_stage3;
  logic lookup_stage4;

  always_ff @(posedge clk_unit) begin
    if (!rst_core_n) begin
      lookup_stage2 <= 1'b0;
      lookup_stage3 <= 1'b0;
      lookup_stage4 <= 1'b0;
    end else begin
      lookup_stage2 <= rsp_hdr_accept;
      lookup_stage3 <= lookup_stage2;
      lookup_stage4 <= lookup_stage3;
    end
  end

  // Load the pad registers
  logic [127:0] pad [4];
  logic [95:0]  tag_mask;
  logic [3:0]   record_opcode;
  logic [7:0]   record_source;
  logic [7:0]   record_transaction;

  always_ff @(posedge clk_unit) begin
    if (lookup_stage3) begin
      pad[0] <= rsp_pads[127:0];
      pad[1] <= rsp_pads[255:128];
      pad[2] <= rsp_pads[383:256];
      pad[3] <= rsp_pads[511:384];
      tag_mask <= rsp_pads[639:544];
      record_source <= rsp_record[23:16];
      record_transaction <= rsp_record[31:24];
      record_opcode <= rsp_record[35:32];
    end
  end

  // Stale guard
  logic stale;

  rsp_stale_guard u_stale_guard (
    .clk               (clk_unit),
    .stored_sequence   (rsp_record[15:0]),
    .received_sequence (context_sequence),
    .stale             (stale)
  );

  assign rsp_stale_valid = lookup_stage4 && stale;
  assign rsp_stale_tag = context_tag;

  // Number the kept data flits
  logic [4:0] write_id;

  always_ff @(posedge clk_unit) begin
    if (!rst_core_n) begin
      write_id <= '0;
    end else if (data_kept) begin
      write_id <= write_id + 5'd1;
    end
  end

  // Receive buffer
  logic [4:0]  read_id;
  logic        read_index;
  logic [63:0] read_digit;

  rsp_receive_buffer u_receive_buffer (
    .clk          (clk_unit),
    .write_enable (data_kept),
    .write_slot   (write_id[3:0]),
    .write_flit   (receive_flit),
    .read_slot    (read_id[3:0]),
    .read_index   (read_index),
    .read_digit   (read_digit)
  );

  // Delay data flits to their pads
  // Every data flit is XORed three cycles after it was on the pins. Flit C1 right behind its
  // header then meets pads loaded in cycle 3, and the last flit of a response is XORed before
  // the next header can reload the pads.
  logic         wait_valid;
  logic [1:0]   wait_beat;
  logic [4:0]   wait_id;
  logic [127:0] wait_flit;
  logic         xor_valid;
  logic [1:0]   xor_beat;
  logic [4:0]   xor_id;
  logic [127:0] xor_flit;

  always_ff @(posedge clk_unit) begin
    if (!rst_core_n) begin
      wait_valid <= 1'b0;
      xor_valid <= 1'b0;
    end else begin
      wait_valid <= data_kept;
      xor_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (data_kept) begin
      wait_beat <= 2'(packet_position - 3'd1);
      wait_id <= write_id;
      wait_flit <= receive_flit;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (wait_valid) begin
      xor_beat <= wait_beat;
      xor_id <= wait_id;
      xor_flit <= wait_flit;
    end
  end

  // Decrypt
  logic [127:0] plain;
  logic         xor_first;

  assign plain = xor_flit ^ pad[xor_beat];
  assign xor_first = xor_valid && xor_beat == 2'd0;

  // Response GHASH and key schedule
  logic        hash_done;
  logic        check_valid;
  logic [95:0] check_tag;
  logic        ghash_busy;
  logic        key_busy;

  rsp_ghash u_ghash (
    .clk             (clk_unit),
    .rst_n           (rst_core_n),
    .write_id        (write_id),
    .read_id         (read_id),
    .read_index      (read_index),
    .read_digit      (read_digit),
    .consume         (hash_done),
    .hash_h          (hash_h),
    .hash_h2         (hash_h2),
    .hash_h3         (hash_h3),
    .hash_h4         (hash_h4),
    .hash_h5         (hash_h5),
    .hash_lh         (hash_lh),
    .key_sched_start (key_sched_start),
    .key_power_we    (key_power_we),
    .key_power       (key_power),
    .key_sched_done  (key_sched_done),
    .check_valid     (check_valid),
    .check_tag       (check_tag),
    .busy            (ghash_busy),
    .key_busy        (key_busy)
  );

  // Check queue
  logic       check_pop;
  logic       check_checked;
  logic       check_poison;
  logic [3:0] check_status;
  logic [7:0] check_tag_id;
  logic       check_stale;
  logic [2:0] check_count;

  rsp_check_queue u_check_queue (
    .clk             (clk_unit),
    .rst_n           (rst_core_n),
    .push            (lookup_stage4),
    .push_masked_tag (context_received_tag ^ tag_mask),
    .push_tag        (context_tag),
    .push_link_error (context_link_error),
    .push_disabled   (context_disabled),
    .push_stale      (stale),
    .result_valid    (check_valid),
    .result_tag      (check_tag),
    .pop             (check_pop),
    .head_checked    (check_checked),
    .head_poison     (check_poison),
    .head_status     (check_status),
    .head_tag        (check_tag_id),
    .head_stale      (check_stale),
    .count           (check_count)
  );

  // Beat queue
  // A queued beat is {identifier, beat, transaction, source, opcode, plaintext}.
  logic         queue_push;
  logic         queue_pop;
  logic         queue_head_valid;
  logic [154:0] queue_head;
  logic         queue_empty;

  rsp_beat_queue #(
    .WIDTH (155)
  ) u_beat_queue (
    .clk          (clk_unit),
    .rst_n        (rst_core_n),
    .write_enable (xor_valid),
    .write_beat   ({xor_id, xor_beat, record_transaction, record_source, record_opcode, plain}),
    .push         (queue_push),
    .pop          (queue_pop),
    .head_valid   (queue_head_valid),
    .head_beat    (queue_head),
    .empty        (queue_empty)
  );

  logic [4:0]   head_id;
  logic [1:0]   head_beat;
  logic [19:0]  head_fields;
  logic [127:0] head_data;
  logic         head_last;
  logic         head_ready;

  assign head_id = queue_head[154:150];
  assign head_beat = queue_head[149:148];
  assign head_fields = queue_head[147:128];
  assign head_data = queue_head[127:0];
  assign head_last = head_beat == LAST_BEAT;
  assign head_ready = queue_head_valid && (!head_last || check_checked);

  // Choose the next fabric beat
  // A first beat goes ahead of queued beats, and a last beat leaves only with its verdict.
  // One-beat responses take an empty output register, so their handshake never waits on the
  // fabric ready input.
  logic output_valid;
  logic select_first;
  logic select_queue;
  logic select_onebeat;
  logic output_load;

  assign select_first = xor_first;
  assign select_queue = !xor_first && head_ready;
  assign select_onebeat = !xor_first && !head_ready && onebeat_valid && !output_valid;
  assign output_load = !output_valid || fab_rsp_ready;

  assign queue_push = xor_valid && !(select_first && output_load);
  assign queue_pop = select_queue && output_load;
  assign check_pop = queue_pop && head_last;
  assign onebeat_ready = select_onebeat;

  logic [127:0] next_data;
  logic [27:0]  next_header;
  logic         next_read;
  logic         next_last;
  logic [4:0]   next_id;

  always_comb begin
    if (select_first) begin
      next_data = plain;
      next_header = {6'b0, 2'd0, record_transaction, record_source, record_opcode};
      next_read = 1'b1;
      next_last = 1'b0;
      next_id = xor_id;
    end else if (select_queue && head_last) begin
      next_data = head_data;
      next_header = {check_status, check_poison, 1'b1, head_beat, head_fields};
      next_read = 1'b1;
      next_last = 1'b1;
      next_id = head_id;
    end else if (select_queue) begin
      next_data = head_data;
      next_header = {6'b0, head_beat, head_fields};
      next_read = 1'b1;
      next_last = 1'b0;
      next_id = head_id;
    end else begin
      next_data = onebeat_data;
      next_header = onebeat_header[27:0];
      next_read = 1'b0;
      next_last = 1'b0;
      next_id = '0;
    end
  end

  // Fabric response port registers
  logic        any_selected;
  logic [27:0] output_header;
  logic        output_read;
  logic        output_last;
  logic [4:0]  output_id;
  logic        output_poison;
  logic [7:0]  output_tag;
  logic        output_stale;

  assign any_selected = select_first || select_queue || select_onebeat;

  // Keep a copy of the valid for the logic
  // The port register then drives the pin alone, which the output budget needs. Only the
  // port register takes the reset pin, and the copy follows a cycle later with the rest.
  always_ff @(posedge clk_core) begin
    if (!rst_pin_n || !rst_core_n) begin
      fab_rsp_valid <= 1'b0;
    end else if (output_load) begin
      fab_rsp_valid <= any_selected;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= any_selected;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (output_load && any_selected) begin
      fab_rsp_data <= next_data;
      output_header <= next_header;
      output_read <= next_read;
      output_last <= next_last;
      output_id <= next_id;
      output_poison <= next_header[23];
      output_tag <= check_tag_id;
      output_stale <= check_stale;
    end
  end

  assign fab_rsp_header = {36'b0, output_header};

  // Register the handshake
  logic       taken;
  logic       taken_read;
  logic       taken_last;
  logic       taken_poison;
  logic [4:0] taken_id;
  logic [7:0] taken_tag;
  logic       taken_stale;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      taken <= 1'b0;
    end else begin
      taken <= output_valid && fab_rsp_ready;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (output_valid) begin
      taken_read <= output_read;
      taken_last <= output_last;
      taken_poison <= output_poison;
      taken_id <= output_id;
      taken_tag <= output_tag;
      taken_stale <= output_stale;
    end
  end

  // Free the tag after the last beat
  logic response_left;

  assign response_left = taken && taken_read && taken_last;
  assign rsp_done_valid = response_left;
  assign rsp_done_tag = taken_tag;
  assign rsp_done_stale = taken_stale;
  assign cnt_rsp_ok = response_left && !taken_poison;
  assign cnt_rsp_poisoned = response_left && taken_poison;

  // Count dropped responses
  logic dropped;

  always_ff @(posedge clk_unit) begin
    if (!rst_core_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= header_arrived && !rsp_hdr_accept;
    end
  end

  assign cnt_rsp_dropped = dropped;

  // Count responses from header to last beat
  logic [2:0] responses_held;

  always_ff @(posedge clk_unit) begin
    if (!rst_core_n) begin
      responses_held <= '0;
    end else begin
      responses_held <= responses_held + {2'b0, header_arrived} - {2'b0, dropped} - {2'b0, response_left};
    end
  end

  // Return receive credits
  logic credit_return;
  logic credit_busy;

  rsp_credit u_credit (
    .clk             (clk_unit),
    .rst_n           (rst_core_n),
    .flit_released   (header_arrived || (data_arrived && !packet_keep)),
    .hash_done       (hash_done),
    .hash_id         (read_id),
    .output_done     (taken && taken_read),
    .output_id       (taken_id),
    .responses_freed ({1'b0, dropped} + {1'b0, response_left}),
    .credit_return   (credit_return),
    .busy            (credit_busy)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_pin_n || !rst_core_n) begin
      link_rx_credit <= 1'b0;
    end else begin
      link_rx_credit <= credit_return;
    end
  end

  // Report activity
  logic active;

  assign active = receive_valid || packet_position != 3'd0 || lookup_stage2 || lookup_stage3 || lookup_stage4 || wait_valid || xor_valid || ghash_busy || responses_held != 3'd0 || !queue_empty || (output_valid && output_read);

  always_ff @(posedge clk_unit) begin
    if (!rst_core_n) begin
      rsp_active <= 1'b0;
    end else begin
      rsp_active <= active;
    end
  end

  // Open the root gate
  // Every register behind the gate changes only in a cycle in which one of these is high.
  assign unit_enable = !rst_core_n || active || rsp_active || key_sched_start || key_busy || key_sched_done || onebeat_valid || output_valid || taken || dropped || credit_busy || link_rx_credit;

  // Check the fixed chain
  pads_in_cycle_3: assert property (@(posedge clk_core) disable iff (!rst_core_n) rsp_pads_valid == lookup_stage3);
  flit_one_in_cycle_4: assert property (@(posedge clk_core) disable iff (!rst_core_n) lookup_stage3 && wait_valid && wait_beat == 2'd0 |=> lookup_stage4 && xor_first);
  responses_bounded: assert property (@(posedge clk_core) disable iff (!rst_core_n) responses_held <= 3'd4);
  check_entries_held: assert property (@(posedge clk_core) disable iff (!rst_core_n) {1'b0, check_count} + {3'b0, lookup_stage2} + {3'b0, lookup_stage3} + {3'b0, lookup_stage4} <= {1'b0, responses_held});
  first_beat_in_cycle_5: assert property (@(posedge clk_core) disable iff (!rst_core_n) lookup_stage4 && xor_first && output_load |=> fab_rsp_valid && output_read && output_header[21:20] == 2'd0);

endmodule
