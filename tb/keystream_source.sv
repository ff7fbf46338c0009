// Keystream cluster for the bench

module keystream_source (
  input  logic         clk,
  output logic         rst_n,
  output logic         valid,
  input  logic         ready,
  output logic [255:0] data,
  output logic [7:0]   tag,
  output logic [2:0]   position
);
  import georgette_model_pkg::*;

  typedef struct {
    bit [7:0] tag;
    bit [2:0] position;
    bit [255:0] data;
    int idle_before;
  } beat_t;

  typedef struct {
    bit [7:0] tag;
    bit [2:0] position;
    int length;
  } cut_t;

  random_source random = new(64'h33);
  beat_t beats[$];

  // Settings
  bit auto_fill;
  bit in_order;
  int fill_target;
  int gap_percent;
  bit stop;
  bit restart;
  bit restart_fresh;
  bit reserved_tags [TAGS];

  // Resets that follow the handshake of a chosen beat
  cut_t cuts[$];
  int pause_next;

  // Hold the queue until rst_n rises, then offer in that cycle
  bit offer_at_release;

  // Reset requests, acted on at this clock
  int reset_request;
  bit reset_hold;
  int reset_left;

  // State
  int next_tag;
  longint edge_count;
  longint last_accept_edge;
  longint accepted;
  bit set_open;
  bit [7:0] set_tag;
  beat_t set_beats [2];

  // Power-up state and settings, with rst_n asserted
  function void power_on();
    beats.delete();
    auto_fill = 0;
    in_order = 0;
    fill_target = 32;
    gap_percent = 0;
    stop = 0;
    restart = 1;
    restart_fresh = 0;
    for (int t = 0; t < TAGS; t++) reserved_tags[t] = 0;
    cuts.delete();
    pause_next = 0;
    offer_at_release = 0;
    reset_request = 0;
    reset_hold = 0;
    reset_left = 0;
    next_tag = 0;
    edge_count = 0;
    last_accept_edge = -100;
    accepted = 0;
    set_open = 0;
    set_tag = 0;
    foreach (set_beats[i]) set_beats[i] = '{default: 0};
    rst_n = 0;
    valid = 0;
    data = '0;
    tag = '0;
    position = '0;
  endfunction

  function void seed(bit [63:0] value);
    random = new(value ^ 64'h33);
  endfunction

  function bit [255:0] random_pads();
    block_t upper;
    upper = random.block();
    return {upper, random.block()};
  endfunction

  function void push(bit [7:0] beat_tag, bit [2:0] beat_position);
    beat_t beat;
    beat.tag = beat_tag;
    beat.position = beat_position;
    beat.data = random_pads();
    beat.idle_before = pause_next;
    pause_next = 0;
    beats.push_back(beat);
  endfunction

  // Idle cycles before the next beat pushed
  function void pause(int count);
    pause_next = count;
  endfunction

  // Reset right after the handshake of the next beat of this tag and position
  function void cut_after(bit [7:0] beat_tag, bit [2:0] beat_position, int length = 8);
    cut_t cut;
    cut.tag = beat_tag;
    cut.position = beat_position;
    cut.length = length;
    cuts.push_back(cut);
  endfunction

  function void push_set(bit [7:0] beat_tag);
    push(beat_tag, 0);
    push(beat_tag, 2);
    push(beat_tag, 4);
  endfunction

  function int queued();
    return beats.size();
  endfunction

  // A beat taken in the edge that rst_ks_n falls may be lost
  function int beats_at_risk();
    return (edge_count == last_accept_edge) ? 1 : 0;
  endfunction

  // After the reset the set in progress starts again at position 0
  function void restart_set();
    if (beats.size() == 0 || beats[0].position == 0 || !set_open || beats[0].tag != set_tag) return;
    if (beats[0].position == 4) beats.push_front(set_beats[1]);
    beats.push_front(set_beats[0]);

    // A fresh set makes a mix of two sets visible
    if (restart_fresh)
      for (int i = 0; i < beats.size() && i < 3; i++)
        if (beats[i].tag == set_tag) beats[i].data = random_pads();
  endfunction

  // Sets in hand: on the free list, in the FIFO or not yet sent
  function int sets_in_hand();
    return model.free_count_high() + (model.queued_beats() + beats.size()) / 3;
  endfunction

  function void refill();
    if (!auto_fill || beats.size() >= 3) return;

    // Send each tag in turn, free or not, as the cluster does
    if (in_order) begin
      push_set(8'(next_tag));
      next_tag = (next_tag + 1) % TAGS;
      return;
    end

    if (sets_in_hand() >= fill_target) return;
    for (int step = 0; step < TAGS; step++) begin
      int t;
      t = (next_tag + step) % TAGS;
      if (!reserved_tags[t] && model.tag_refillable(t)) begin
        bit queued_here;
        queued_here = 0;
        foreach (beats[i]) if (beats[i].tag == t) queued_here = 1;
        if (!queued_here) begin
          push_set(8'(t));
          next_tag = (t + 1) % TAGS;
          return;
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;

    // Take an accepted beat
    if (rst_n && valid && ready && beats.size() > 0) begin
      beat_t beat;
      beat = beats.pop_front();
      model.keystream_accepted(beat.tag, beat.position, beat.data);
      accepted++;
      if (beat.position == 0) begin
        set_open = 1;
        set_tag = beat.tag;
        set_beats[0] = beat;
      end else if (beat.position == 2 && set_open && beat.tag == set_tag) begin
        set_beats[1] = beat;
      end else begin
        set_open = 0;
      end
      last_accept_edge = edge_count;

      // Cut the set here when asked
      if (cuts.size() > 0 && cuts[0].tag == beat.tag && cuts[0].position == beat.position) begin
        reset_request = cuts[0].length;
        void'(cuts.pop_front());
      end
    end

    // Reset pin, with valid dropped on the same edge
    if (reset_request > 0) begin
      model.fork_keystream_reset(beats_at_risk());
      if (restart) restart_set();
      reset_left = reset_request;
      reset_request = 0;
    end
    if (reset_left > 0 || reset_hold) begin
      rst_n <= 0;
      valid <= 0;
      if (reset_left > 0) reset_left--;
    end else begin
      rst_n <= 1;
      refill();
      if (valid && !ready && rst_n) begin
        valid <= 1;
      end else if (offer_at_release && rst_n) begin
        valid <= 0;
      end else if (beats.size() > 0 && beats[0].idle_before > 0) begin
        valid <= 0;
        beats[0].idle_before--;
      end else if (beats.size() > 0 && !stop && !random.chance(gap_percent)) begin
        valid <= 1;
        tag <= beats[0].tag;
        position <= beats[0].position;
        data <= beats[0].data;
        if (!rst_n) offer_at_release = 0;
      end else begin
        valid <= 0;
        data <= random_pads();
        tag <= 8'(random.next32());
        position <= 3'(random.next32());
      end
    end
  end

endmodule
