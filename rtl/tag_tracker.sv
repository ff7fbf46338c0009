// Tag tracker

module tag_tracker (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  output logic        alloc_valid,
  output logic [7:0]  alloc_tag,
  input  logic        alloc_take,
  input  logic        alloc_is_read,

  input  logic        reserve_read,
  input  logic        reserve_write,
  input  logic [7:0]  reserve_tag,
  input  logic [63:0] reserve_record,

  input  logic        rsp_hdr_valid,
  input  logic [7:0]  rsp_hdr_tag,
  input  logic        rsp_hdr_accept,
  output logic        rsp_hdr_pending,
  output logic [63:0] rsp_record,
  input  logic        rsp_stale_valid,
  input  logic [7:0]  rsp_stale_tag,
  input  logic        rsp_done_valid,
  input  logic [7:0]  rsp_done_tag,
  input  logic        rsp_done_stale,
  input  logic        rsp_active,

  input  logic        head_valid,
  input  logic [7:0]  head_tag,
  input  logic [2:0]  head_pos,
  output logic        fill_store,
  output logic        fill_discard,
  output logic        fill_wait,
  input  logic        fill_grant,

  output logic [8:0]  free_count,
  output logic [8:0]  busy_count,
  output logic        tags_busy,
  output logic        cnt_pads_discarded
);

  // Tag states
  // Bit 2 is set in every state in which a keystream beat for the tag must wait, so the
  // fill rule reads it straight from the selected flop.
  localparam logic [2:0] STATE_EMPTY = 3'b000;
  localparam logic [2:0] STATE_HOLDS_TWO = 3'b001;
  localparam logic [2:0] STATE_HOLDS_FOUR = 3'b010;
  localparam logic [2:0] STATE_FREE = 3'b100;
  localparam logic [2:0] STATE_RESERVED = 3'b101;
  localparam logic [2:0] STATE_PENDING = 3'b110;
  localparam logic [2:0] STATE_RESPONSE = 3'b111;

  localparam int RECORD_BITS = 36;

  logic [2:0] tag_state [256];

  // Gate the unit clock
  // A keystream beat that waits for its tag can sit at the FIFO head for as long as the
  // link is idle, so the head opens the gate only while head_valid differs from the
  // registered wait flag. The stale and done events of the response path come only while
  // rsp_active is high, which keeps the stale comparison of stepping A1 off the enable.
  logic unit_clk;
  logic event_any;
  logic event_seen;
  logic head_parked;
  logic gate_enable;

  assign event_any = alloc_take || reserve_read || reserve_write || rsp_hdr_valid || rsp_active;
  assign gate_enable = !rst_core_n || event_any || event_seen || (head_valid != head_parked);

  clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Queue allocation writes
  // An allocation write yields to every decoded header, accepted or not, because the
  // accept comes too late to steer the queue. Its tag becomes PENDING when it is issued.
  logic                   queue_valid [2];
  logic [7:0]             queue_tag [2];
  logic [RECORD_BITS-1:0] queue_record [2];
  logic                   write_now;
  logic [7:0]             write_tag;
  logic [RECORD_BITS-1:0] write_record;
  logic                   queue_pop;
  logic                   queue_push;
  logic                   shifted_valid [2];
  logic                   load_slot [2];

  assign write_now = !rsp_hdr_valid && (queue_valid[0] || reserve_read);
  assign write_tag = queue_valid[0] ? queue_tag[0] : reserve_tag;
  assign write_record = queue_valid[0] ? queue_record[0] : reserve_record[RECORD_BITS-1:0];
  assign queue_pop = write_now && queue_valid[0];
  assign queue_push = reserve_read && !(write_now && !queue_valid[0]);

  assign shifted_valid[0] = queue_pop ? queue_valid[1] : queue_valid[0];
  assign shifted_valid[1] = queue_pop ? 1'b0 : queue_valid[1];
  assign load_slot[0] = queue_push && !shifted_valid[0];
  assign load_slot[1] = queue_push && shifted_valid[0];

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else begin
      queue_valid[0] <= shifted_valid[0] || load_slot[0];
      queue_valid[1] <= shifted_valid[1] || load_slot[1];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (load_slot[0]) begin
      queue_tag[0] <= reserve_tag;
      queue_record[0] <= reserve_record[RECORD_BITS-1:0];
    end else if (queue_pop) begin
      queue_tag[0] <= queue_tag[1];
      queue_record[0] <= queue_record[1];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (load_slot[1]) begin
      queue_tag[1] <= reserve_tag;
      queue_record[1] <= reserve_record[RECORD_BITS-1:0];
    end
  end

  // Register granted fills
  // A granted fill changes its tag one cycle later, so that the grant, which arrives late,
  // drives only these registers. The fill rule takes the registered state for the next beat.
  logic       fill_update;
  logic [7:0] fill_update_tag;
  logic [2:0] fill_code;

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      fill_update <= 1'b0;
    end else begin
      fill_update <= fill_grant;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (fill_grant) begin
      fill_update_tag <= head_tag;
      fill_code[2] <= head_pos[2];
      fill_code[1] <= head_pos[1];
      fill_code[0] <= !head_pos[2] && !head_pos[1];
    end
  end

  // Register accepted headers
  // The accept arrives late as well, so the tag moves to RESPONSE one cycle later and the
  // pending answer for the next header takes the registered accept into account.
  logic       response_update;
  logic [7:0] response_update_tag;

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      response_update <= 1'b0;
    end else begin
      response_update <= rsp_hdr_accept;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rsp_hdr_accept) begin
      response_update_tag <= rsp_hdr_tag;
    end
  end

  // Decode event tags
  logic [255:0] fill_hit;
  logic [255:0] alloc_hit;
  logic [255:0] pending_hit;
  logic [255:0] response_hit;
  logic [255:0] empty_hit;

  for (genvar index = 0; index < 256; index++) begin : gen_decode
    assign fill_hit[index] = fill_update && fill_update_tag == index[7:0];
    assign alloc_hit[index] = alloc_take && alloc_tag == index[7:0];
    assign pending_hit[index] = (write_now && write_tag == index[7:0]) || (rsp_stale_valid && rsp_stale_tag == index[7:0]);
    assign response_hit[index] = response_update && response_update_tag == index[7:0];
    assign empty_hit[index] = (reserve_write && reserve_tag == index[7:0]) || (rsp_done_valid && !rsp_done_stale && rsp_done_tag == index[7:0]);
  end

  // Update tag states
  // The events that reach one tag in a cycle need different states, so at most one hits
  // and the next state is an OR of the hits.
  logic [255:0] tag_pending;

  for (genvar index = 0; index < 256; index++) begin : gen_state
    logic       change;
    logic [2:0] next_state;

    assign change = fill_hit[index] || alloc_hit[index] || pending_hit[index] || response_hit[index] || empty_hit[index];
    assign next_state[2] = (fill_hit[index] && fill_code[2]) || alloc_hit[index] || pending_hit[index] || response_hit[index];
    assign next_state[1] = (fill_hit[index] && fill_code[1]) || pending_hit[index] || response_hit[index];
    assign next_state[0] = (fill_hit[index] && fill_code[0]) || alloc_hit[index] || response_hit[index];

    always_ff @(posedge unit_clk) begin
      if (!rst_core_n) begin
        tag_state[index] <= STATE_EMPTY;
      end else if (change) begin
        tag_state[index] <= next_state;
      end
    end

    assign tag_pending[index] = tag_state[index] == STATE_PENDING;
  end

  // Answer pending lookup
  assign rsp_hdr_pending = rsp_hdr_valid && tag_pending[rsp_hdr_tag] && !(response_update && response_update_tag == rsp_hdr_tag);

  // Apply fill rule
  // Each tag's verdict for the head position is formed before the tag is selected,
  // because the selection is the long part of the path into the keystream FIFO pop.
  logic         want_two;
  logic         want_four;
  logic [255:0] tag_storable;
  logic [255:0] tag_busy;
  logic         bypass_hit;
  logic         bypass_storable;
  logic         head_storable;
  logic         head_busy;

  assign want_two = head_pos == 3'd2;
  assign want_four = head_pos == 3'd4;

  for (genvar index = 0; index < 256; index++) begin : gen_verdict
    logic in_order;

    assign in_order = (head_pos == 3'd0) || (want_two && tag_state[index][1:0] == STATE_HOLDS_TWO[1:0]) || (want_four && tag_state[index][1:0] == STATE_HOLDS_FOUR[1:0]);
    assign tag_storable[index] = !tag_state[index][2] && in_order;
    assign tag_busy[index] = tag_state[index][2];
  end

  assign bypass_hit = fill_update && fill_update_tag == head_tag;
  assign bypass_storable = !fill_code[2] && ((head_pos == 3'd0) || (want_two && fill_code[1:0] == STATE_HOLDS_TWO[1:0]) || (want_four && fill_code[1:0] == STATE_HOLDS_FOUR[1:0]));
  assign head_storable = bypass_hit ? bypass_storable : tag_storable[head_tag];
  assign head_busy = bypass_hit ? fill_code[2] : tag_busy[head_tag];

  assign fill_store = head_valid && head_storable;
  assign fill_discard = head_valid && !head_busy && !head_storable;
  assign fill_wait = head_valid && head_busy;

  // Hold the gate flags
  // Every event keeps the gate open for one more cycle, which takes in the registered
  // steps behind it (fill and accept updates, busy count, tag state access, the second
  // queued write).
  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      event_seen <= 1'b0;
      head_parked <= 1'b0;
    end else begin
      event_seen <= event_any || write_now || fill_store || fill_discard;
      head_parked <= fill_wait;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      cnt_pads_discarded <= 1'b0;
    end else begin
      cnt_pads_discarded <= fill_discard;
    end
  end

  // Keep the free list
  tag_free_list u_free_list (
    .clk_core   (unit_clk),
    .rst_core_n (rst_core_n),
    .push_valid (fill_update && fill_code[2]),
    .push_tag   (fill_update_tag),
    .pop        (alloc_take),
    .head_valid (alloc_valid),
    .head_tag   (alloc_tag),
    .count      (free_count)
  );

  // Count busy tags
  // The count moves one cycle after its events, so its carry chain starts at registers.
  // tags_busy also covers a count still on its way.
  logic busy_added;
  logic busy_removed;
  logic [8:0] busy_up;
  logic [8:0] busy_down;

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      busy_added <= 1'b0;
      busy_removed <= 1'b0;
    end else begin
      busy_added <= write_now;
      busy_removed <= rsp_done_valid && !rsp_done_stale;
    end
  end

  assign busy_up = busy_count + 9'd1;
  assign busy_down = busy_count - 9'd1;

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      busy_count <= '0;
    end else if (busy_added && !busy_removed) begin
      busy_count <= busy_up;
    end else if (busy_removed && !busy_added) begin
      busy_count <= busy_down;
    end
  end

  assign tags_busy = busy_count != '0 || busy_added || queue_valid[0] || reserve_read;

  // Register tag state access
  logic                   access_even;
  logic                   access_odd;
  logic                   access_write;
  logic [6:0]             access_address;
  logic [RECORD_BITS-1:0] access_record;
  logic [7:0]             access_tag;

  assign access_tag = rsp_hdr_valid ? rsp_hdr_tag : write_tag;

  always_ff @(posedge unit_clk) begin
    if (!rst_core_n) begin
      access_even <= 1'b0;
      access_odd <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_even <= (rsp_hdr_accept || write_now) && !access_tag[0];
      access_odd <= (rsp_hdr_accept || write_now) && access_tag[0];
      access_write <= write_now;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rsp_hdr_valid || write_now) begin
      access_address <= access_tag[7:1];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (write_now) begin
      access_record <= write_record;
    end
  end

  // Track the response read
  logic read_parity;
  logic record_parity;

  always_ff @(posedge unit_clk) begin
    if (rsp_hdr_valid) begin
      read_parity <= rsp_hdr_tag[0];
    end
  end

  always_ff @(posedge unit_clk) begin
    record_parity <= read_parity;
  end

  // Read and write tag state
  logic [63:0] access_word;
  logic [63:0] record_even;
  logic [63:0] record_odd;

  assign access_word = {{(64 - RECORD_BITS){1'b0}}, access_record};

  sram_128x64 u_tag_state_even (
    .clk     (clk_core),
    .ce_in   (access_even),
    .we_in   (access_write),
    .addr_in (access_address),
    .wd_in   (access_word),
    .rd_out  (record_even)
  );

  sram_128x64 u_tag_state_odd (
    .clk     (clk_core),
    .ce_in   (access_odd),
    .we_in   (access_write),
    .addr_in (access_address),
    .wd_in   (access_word),
    .rd_out  (record_odd)
  );

  assign rsp_record = record_parity ? record_odd : record_even;

  // Drop unused inputs
  // The record's upper bits are zero by format, and the allocation kind is not needed
  // because the reserve pulse that follows says it.
  logic unused_inputs;

  assign unused_inputs = alloc_is_read ^ (^reserve_record[63:RECORD_BITS]);

  // Check the root gate
  // Each term holds when a register of the unit would take a new value on an ungated clock.
  // Case inequality keeps registers without a reset from reading as a change before their
  // first load.
  logic queue_change;
  logic update_change;
  logic state_change;
  logic count_change;
  logic access_change;
  logic flag_change;
  logic register_change;

  assign queue_change = ((shifted_valid[0] || load_slot[0]) !== queue_valid[0]) || ((shifted_valid[1] || load_slot[1]) !== queue_valid[1]) || load_slot[0] || load_slot[1] || queue_pop;
  assign update_change = (fill_grant !== fill_update) || (rsp_hdr_accept !== response_update) || fill_grant || rsp_hdr_accept;
  assign state_change = fill_update || alloc_take || write_now || rsp_stale_valid || response_update || reserve_write || (rsp_done_valid && !rsp_done_stale);
  assign count_change = (fill_discard !== cnt_pads_discarded) || (write_now !== busy_added) || ((rsp_done_valid && !rsp_done_stale) !== busy_removed) || (busy_added !== busy_removed) || (fill_update && fill_code[2]) || alloc_take;
  assign access_change = (((rsp_hdr_accept || write_now) && !access_tag[0]) !== access_even) || (((rsp_hdr_accept || write_now) && access_tag[0]) !== access_odd) || (write_now !== access_write) || rsp_hdr_valid || write_now || (read_parity !== record_parity);
  assign flag_change = ((event_any || write_now || fill_store || fill_discard) !== event_seen) || (fill_wait !== head_parked);
  assign register_change = queue_change || update_change || state_change || count_change || access_change || flag_change;

  gate_open_for_change : assert property (@(posedge clk_core) disable iff (!rst_core_n) register_change |-> gate_enable);

  // Check the callers
  take_needs_free : assert property (@(posedge clk_core) disable iff (!rst_core_n) alloc_take |-> tag_state[alloc_tag] == STATE_FREE);
  reserve_needs_reserved : assert property (@(posedge clk_core) disable iff (!rst_core_n) (reserve_read || reserve_write) |-> tag_state[reserve_tag] == STATE_RESERVED);
  accept_needs_pending : assert property (@(posedge clk_core) disable iff (!rst_core_n) rsp_hdr_accept |-> rsp_hdr_pending);
  stale_needs_response : assert property (@(posedge clk_core) disable iff (!rst_core_n) rsp_stale_valid |-> tag_state[rsp_stale_tag] == STATE_RESPONSE);
  queue_overflow : assert property (@(posedge clk_core) disable iff (!rst_core_n) queue_valid[1] |-> !(reserve_read && !queue_pop));

endmodule
