// Georgette-IDE reference model

package georgette_model_pkg;

  typedef bit [127:0] block_t;
  typedef bit [3:0][127:0] line_t;
  typedef bit [4:0][127:0] pad_set_t;

  typedef struct packed {
    block_t h;
    block_t h2;
    block_t h3;
    block_t h4;
    block_t h5;
    block_t lh;
  } hash_powers_t;

  // Length block: no additional data, 512 bits of ciphertext
  localparam block_t LENGTH_BLOCK = 128'h0000_0000_0000_0000_0000_0000_0000_0200;

  // Opcodes
  localparam bit [3:0] OP_READ = 4'd1;
  localparam bit [3:0] OP_WRITE = 4'd2;
  localparam bit [3:0] OP_CONFIG_WRITE = 4'd4;
  localparam bit [3:0] OP_CONFIG_READ = 4'd5;

  // Link kinds
  localparam bit [3:0] KIND_READ = 4'd1;
  localparam bit [3:0] KIND_WRITE = 4'd2;
  localparam bit [3:0] KIND_RESPONSE = 4'd3;

  // Status codes
  localparam bit [3:0] ST_OK = 4'd0;
  localparam bit [3:0] ST_BUSY = 4'd1;
  localparam bit [3:0] ST_DISABLED = 4'd2;
  localparam bit [3:0] ST_TIMEOUT = 4'd3;
  localparam bit [3:0] ST_BAD_REGISTER = 4'd4;
  localparam bit [3:0] ST_NO_KEY = 4'd5;
  localparam bit [3:0] ST_BAD_OPCODE = 4'd6;
  localparam bit [3:0] ST_TAG_FAIL = 4'd7;
  localparam bit [3:0] ST_LINK_ERROR = 4'd8;
  localparam bit [3:0] ST_STALE = 4'd9;

  // Registers
  localparam bit [7:0] REG_CONTROL = 8'h00;
  localparam bit [7:0] REG_HASH_KEY = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_COUNTER_FIRST = 8'h10;
  localparam bit [7:0] REG_COUNTER_LAST = 8'h17;

  // Counters, in register order from 0x10
  localparam int CNT_WRITES_SENT = 0;
  localparam int CNT_READS_SENT = 1;
  localparam int CNT_RESPONSES_OK = 2;
  localparam int CNT_RESPONSES_POISONED = 3;
  localparam int CNT_RESPONSES_DROPPED = 4;
  localparam int CNT_WRITES_DROPPED = 5;
  localparam int CNT_READS_REFUSED = 6;
  localparam int CNT_PADS_DISCARDED = 7;
  localparam int COUNTERS = 8;

  localparam int TAGS = 256;
  localparam int RX_BUFFER_FLITS = 16;
  localparam int TX_CREDITS_MAX = 63;
  localparam int WAIT_LIMIT = 4096;
  localparam int HELD_AGE_LIMIT = 64;
  localparam int KEY_SCHEDULE_CYCLES = 40;
  localparam int FILL_LATENCY = 32;

  // Fewest clk_core edges from a keystream handshake to the fill of that beat, below the
  // input register, the two synchronizer stages and the head register that it passes
  localparam int HEAD_LATENCY = 3;

  // Most clk_core cycles from a take, or from a tag joining the free list, to both held
  // slots refilled, counted from the port, which leads the head of the request path
  localparam int POP_LATENCY = 4;

  // Faults the link partner can put into a response
  typedef enum {FAULT_NONE, FAULT_TAG, FAULT_CIPHER, FAULT_LINK, FAULT_KIND, FAULT_SEQUENCE, FAULT_DUPLICATE} fault_e;

  // Shared bench time, in clk_core cycles
  longint core_cycle = 0;

  // Mismatch reporting, and one line for each transfer with +trace
  int error_count = 0;
  bit trace = 0;

  function automatic void trace_line(string text);
    if (trace) $display("trace %0d: %s", core_cycle, text);
  endfunction

  function automatic void report_error(string message);
    $display("ERROR cycle %0d: %s", core_cycle, message);
    if (error_count == 0) $display("BENCH FAIL");
    error_count++;
    $error("%s", message);
  endfunction

  // GCM multiplication, bit 127 of a block is coefficient x^0
  function automatic block_t gcm_multiply(block_t x, block_t y);
    block_t z;
    block_t v;
    z = '0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) z ^= v;
      if (v[0]) v = (v >> 1) ^ {8'he1, 120'b0};
      else v = v >> 1;
    end
    return z;
  endfunction

  function automatic hash_powers_t make_powers(block_t h);
    hash_powers_t powers;
    powers.h = h;
    powers.h2 = gcm_multiply(h, h);
    powers.h3 = gcm_multiply(powers.h2, h);
    powers.h4 = gcm_multiply(powers.h3, h);
    powers.h5 = gcm_multiply(powers.h4, h);
    powers.lh = gcm_multiply(LENGTH_BLOCK, h);
    return powers;
  endfunction

  // GHASH as the chained definition
  function automatic block_t ghash_chained(block_t h, line_t c);
    block_t x;
    x = '0;
    for (int k = 0; k < 4; k++) x = gcm_multiply(x ^ c[k], h);
    return gcm_multiply(x ^ LENGTH_BLOCK, h);
  endfunction

  // GHASH in the aggregated form with stored powers
  function automatic block_t ghash_aggregated(hash_powers_t powers, line_t c);
    return gcm_multiply(c[0], powers.h5) ^ gcm_multiply(c[1], powers.h4)
         ^ gcm_multiply(c[2], powers.h3) ^ gcm_multiply(c[3], powers.h2) ^ powers.lh;
  endfunction

  function automatic bit [95:0] gcm_tag(hash_powers_t powers, line_t c, block_t mask);
    block_t full;
    full = ghash_aggregated(powers, c) ^ mask;
    return full[127:32];
  endfunction

  function automatic line_t apply_pads(line_t data, pad_set_t pads);
    line_t result;
    for (int k = 0; k < 4; k++) result[k] = data[k] ^ pads[k];
    return result;
  endfunction

  // Check against "The Galois/Counter Mode of Operation (GCM)", McGrew and
  // Viega, Appendix B, Test Case 3: 64 bytes of ciphertext and no AAD.
  // The data pads are E(K,Y1) to E(K,Y4), taken as P xor C.
  localparam block_t GCM3_H = 128'hb83b533708bf535d0aa6e52980d53b78;
  localparam block_t GCM3_EKY0 = 128'h3247184b3c4f69a44dbcd22887bbb418;
  localparam block_t GCM3_GHASH = 128'h7f1b32b81b820d02614f8895ac1d4eac;
  localparam block_t GCM3_T = 128'h4d5c2af327cd64a62cf35abd2ba6fab4;
  localparam line_t GCM3_P = {
    128'hb16aedf5aa0de657ba637b391aafd255,
    128'h1c3c0c95956809532fcf0e2449a6b525,
    128'h86a7a9531534f7da2e4c303d8a318a72,
    128'hd9313225f88406e5a55909c5aff5269a};
  localparam line_t GCM3_C = {
    128'h1ba30b396a0aac973d58e091473f5985,
    128'h21d514b25466931c7d8f6a5aac84aa05,
    128'he3aa212f2c02a4e035c17e2329aca12e,
    128'h42831ec2217774244b7221b784d0d49c};

  function automatic int check_gcm_vectors();
    int failures;
    hash_powers_t powers;
    pad_set_t pads;
    line_t cipher;
    block_t chained;
    block_t aggregated;
    bit [95:0] tag;
    failures = 0;
    powers = make_powers(GCM3_H);
    for (int k = 0; k < 4; k++) pads[k] = GCM3_P[k] ^ GCM3_C[k];
    pads[4] = GCM3_EKY0;

    // Encrypt the four blocks
    cipher = apply_pads(GCM3_P, pads);
    if (cipher != GCM3_C) begin
      report_error("model: GCM Test Case 3 ciphertext differs");
      failures++;
    end

    // Hash both ways
    chained = ghash_chained(GCM3_H, GCM3_C);
    aggregated = ghash_aggregated(powers, GCM3_C);
    if (chained != GCM3_GHASH) begin
      report_error($sformatf("model: GCM Test Case 3 GHASH %032h, expected %032h", chained, GCM3_GHASH));
      failures++;
    end
    if (aggregated != chained) begin
      report_error($sformatf("model: aggregated GHASH %032h differs from chained %032h", aggregated, chained));
      failures++;
    end

    // Truncated tag
    tag = gcm_tag(powers, GCM3_C, pads[4]);
    if (tag != GCM3_T[127:32]) begin
      report_error($sformatf("model: GCM Test Case 3 tag %024h, expected %024h", tag, GCM3_T[127:32]));
      failures++;
    end

    // Tamper with one ciphertext bit
    cipher = GCM3_C;
    cipher[2][77] = ~cipher[2][77];
    if (gcm_tag(powers, cipher, pads[4]) == GCM3_T[127:32]) begin
      report_error("model: tag check passes a changed ciphertext");
      failures++;
    end
    if (failures == 0) $display("model: GCM Test Case 3 ciphertext, GHASH and tag match");
    return failures;
  endfunction

  // Bench random numbers, the same in every simulator
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      void'(next64());
    endfunction

    function bit [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // Draw the halves in turn, since simulators evaluate the operands of a concatenation in different orders
    function block_t block();
      bit [63:0] upper;
      upper = next64();
      return {upper, next64()};
    endfunction

    function line_t line();
      line_t value;
      for (int k = 0; k < 4; k++) value[k] = block();
      return value;
    endfunction
  endclass

  // Fabric request, as the bench offers it
  class fabric_request;
    bit [3:0] opcode;
    bit [7:0] source;
    bit [7:0] transaction;
    bit [35:0] address;
    bit [7:0] reserved;
    line_t data;
    bit [63:0] filler_header [3];
    bit expect_timeout;
    bit exact_status;
    longint first_beat_cycle;
    longint accept_cycle;
    bit [3:0] answer_status;
    block_t answer_data;
    longint answer_cycle;
    int link_tag;

    // Cycles from the first beat of the request before to this one's, or -1 for the master's setting
    int spacing;

    function new(bit [3:0] opcode, bit [35:0] address);
      this.opcode = opcode;
      this.address = address;
      source = 0;
      transaction = 0;
      reserved = 0;
      data = '0;
      foreach (filler_header[i]) filler_header[i] = '0;
      expect_timeout = 0;
      exact_status = 0;
      first_beat_cycle = -1;
      accept_cycle = -1;
      answer_status = 0;
      answer_data = '0;
      answer_cycle = -1;
      link_tag = -1;
      spacing = -1;
    endfunction

    function int beats();
      return (opcode == OP_WRITE) ? 4 : 1;
    endfunction

    function bit [63:0] header();
      return {reserved, address, transaction, source, opcode};
    endfunction

    function bit [63:0] beat_header(int beat);
      return (beat == 0) ? header() : filler_header[beat - 1];
    endfunction

    function bit [15:0] identity();
      return {source, transaction};
    endfunction

    function string describe();
      return $sformatf("op %0d src %02h trans %02h addr %09h", opcode, source, transaction, address);
    endfunction
  endclass

  // Keystream beats, logged in acceptance order
  typedef struct {
    bit [7:0] tag;
    bit [2:0] position;
    bit [255:0] data;
    longint cycle;
  } keystream_beat_t;

  class beat_log;
    keystream_beat_t beats[$];
  endclass

  typedef enum bit [1:0] {FILL_EMPTY, FILL_FREE, FILL_BUSY} fill_tag_e;

  // Tag fill state; several are kept where a reset leaves the fill order open
  class fill_state;
    beat_log log;
    fill_tag_e state [TAGS];
    bit [1:0] stage [TAGS];
    pad_set_t pads [TAGS];
    int free_list[$];
    int queue[$];
    int discarded;
    string history;

    // Held tags, which are the first ones on free_list in the order taken, and their ages
    int write_slot;
    int read_slot;
    int write_passes;
    int read_passes;
    longint write_empty_since;
    longint joined [TAGS];

    function new(beat_log log);
      this.log = log;
      queue.delete();
      history = "";
      clear();
    endfunction

    function void clear();
      for (int t = 0; t < TAGS; t++) begin
        state[t] = FILL_EMPTY;
        stage[t] = 0;
        pads[t] = '0;
        joined[t] = 0;
      end
      free_list.delete();
      discarded = 0;
      write_slot = -1;
      read_slot = -1;
      write_passes = 0;
      read_passes = 0;
      write_empty_since = 0;
    endfunction

    function fill_state copy();
      fill_state other;
      other = new(log);
      for (int t = 0; t < TAGS; t++) begin
        other.state[t] = state[t];
        other.stage[t] = stage[t];
        other.pads[t] = pads[t];
        other.joined[t] = joined[t];
      end
      other.free_list = free_list;
      other.queue = queue;
      other.discarded = discarded;
      other.history = history;
      other.write_slot = write_slot;
      other.read_slot = read_slot;
      other.write_passes = write_passes;
      other.read_passes = read_passes;
      other.write_empty_since = write_empty_since;
      return other;
    endfunction

    function bit same(fill_state other);
      if (other.discarded != discarded) return 0;
      if (other.free_list.size() != free_list.size() || other.queue.size() != queue.size()) return 0;
      if (other.write_slot != write_slot || other.read_slot != read_slot) return 0;
      if (other.write_passes != write_passes || other.read_passes != read_passes) return 0;
      foreach (free_list[i]) if (other.free_list[i] != free_list[i]) return 0;
      foreach (queue[i]) if (other.queue[i] != queue[i]) return 0;
      for (int t = 0; t < TAGS; t++) begin
        if (other.state[t] != state[t] || other.stage[t] != stage[t]) return 0;
        if (other.pads[t] != pads[t]) return 0;
      end
      return 1;
    endfunction

    // Apply the head beat
    function void apply_head();
      keystream_beat_t beat;
      int t;
      beat = log.beats[queue.pop_front()];
      t = beat.tag;
      case (beat.position)
        3'd0: begin
          stage[t] = 1;
          pads[t][0] = beat.data[127:0];
          pads[t][1] = beat.data[255:128];
        end
        3'd2: begin
          if (stage[t] == 1) begin
            stage[t] = 2;
            pads[t][2] = beat.data[127:0];
            pads[t][3] = beat.data[255:128];
          end else discarded++;
        end
        3'd4: begin
          if (stage[t] == 2) begin
            stage[t] = 0;
            pads[t][4] = beat.data[127:0];
            state[t] = FILL_FREE;
            free_list.push_back(t);
            joined[t] = core_cycle;
          end else discarded++;
        end
        default: discarded++;
      endcase
      trace_line($sformatf("fill tag %0d position %0d: stage %0d, free %0d, discarded %0d", t, beat.position, stage[t], free_list.size(), discarded));
    endfunction

    function bit head_waits();
      return state[log.beats[queue[0]].tag] != FILL_EMPTY;
    endfunction

    // Apply beats accepted up to limit_cycle, until one waits for its tag.
    // Newer beats stay queued, since the block may not have seen them yet.
    function void process(longint limit_cycle);
      while (queue.size() > 0) begin
        if (log.beats[queue[0]].cycle > limit_cycle || head_waits()) break;
        apply_head();
      end
    endfunction

    function int held_count();
      return (write_slot >= 0) + (read_slot >= 0);
    endfunction

    // The head beat can have been applied by the block in cycle decided
    function bit head_applicable(longint decided);
      return queue.size() > 0 && !head_waits() && log.beats[queue[0]].cycle + HEAD_LATENCY <= decided;
    endfunction

    // Next tag off the list, or -1. With catch_up set, the beats that the block can have
    // applied by cycle decided are applied first (catch-up).
    function int next_off_list(bit catch_up, longint decided = 0);
      while (catch_up && free_list.size() <= held_count() && head_applicable(decided)) apply_head();
      return (free_list.size() > held_count()) ? free_list[held_count()] : -1;
    endfunction

    // Unapplied beats can bring the next tag off the list by cycle decided
    function bit catch_up_possible(longint decided);
      return free_list.size() <= held_count() && head_applicable(decided);
    endfunction

    function void leave_list(int t);
      foreach (free_list[i]) if (free_list[i] == t) begin
        free_list.delete(i);
        break;
      end
      state[t] = FILL_BUSY;
    endfunction

    // States after one more pop or hand-over by cycle decided, as the interface orders them
    function void pop_options(ref fill_state options[$], input bit allow_catch_up = 1, input longint decided = 0);
      if (write_slot >= 0 && read_slot >= 0) return;
      if (!catch_up_possible(decided)) allow_catch_up = 0;
      for (int catch_up = 0; catch_up < 1 + allow_catch_up; catch_up++) begin
        fill_state after;
        int next;
        after = copy();
        next = after.next_off_list(catch_up, decided);
        if (catch_up && next == next_off_list(0)) continue;
        if (after.write_slot < 0 && after.read_slot >= 0 && after.read_passes >= HELD_AGE_LIMIT) begin
          // The aged read tag goes to writes with the pop, which then fills the read slot
          after.write_slot = after.read_slot;
          after.write_passes = 0;
          after.read_slot = next;
          after.read_passes = 0;
          options.push_back(after);
          if (next >= 0 && after.joined[next] > after.write_empty_since) begin
            fill_state handed;
            handed = after.copy();
            handed.read_slot = -1;
            options.push_back(handed);
          end
        end else if (after.write_slot < 0) begin
          if (next >= 0) begin
            fill_state popped;
            popped = after.copy();
            popped.write_slot = next;
            popped.write_passes = 0;
            options.push_back(popped);
          end

          // The ordinary hand-over needs an empty list when the write slot emptied
          if (after.read_slot >= 0 && (next < 0 || after.joined[next] > after.write_empty_since)) begin
            after.write_slot = after.read_slot;
            after.write_passes = 0;
            after.read_slot = -1;
            after.read_passes = 0;
            options.push_back(after);
          end
        end else if (after.read_slot < 0 && next >= 0) begin
          after.read_slot = next;
          after.read_passes = 0;
          options.push_back(after);
        end
      end
    endfunction

    // The block refills an empty slot within POP_LATENCY cycles once a tag is on the list, so a
    // request taken at or after since, with the last take before last_take, finds it refilled
    function bit pop_certain(longint since, longint last_take);
      int next;
      next = next_off_list(0);
      if (since < last_take + POP_LATENCY) return 0;
      if (next >= 0) return since >= joined[next] + POP_LATENCY;

      // With nothing on the list only a hand-over is sure to have happened
      return write_slot < 0 && read_slot >= 0;
    endfunction

    // Take tag t for a request sent on the link, or return 0 if the held tags rule it out.
    // since is the earliest cycle in which the block can have taken it.
    function bit take(int t, bit is_write, longint since);
      if (is_write) begin
        if (write_slot != t) return 0;
        write_slot = -1;
        write_passes = 0;
        write_empty_since = since;
        if (read_slot >= 0) read_passes++;
      end else if (write_slot >= 0 && write_passes >= HELD_AGE_LIMIT) begin
        if (write_slot != t) return 0;
        write_slot = -1;
        write_passes = 0;
        write_empty_since = since;
      end else if (read_slot >= 0) begin
        if (read_slot != t) return 0;
        read_slot = -1;
        read_passes = 0;
        if (write_slot >= 0) write_passes++;
      end else begin
        if (write_slot != t) return 0;
        write_slot = -1;
        write_passes = 0;
        write_empty_since = since;
      end
      leave_list(t);
      return 1;
    endfunction

    function string describe_held();
      return $sformatf("write tag %0d passed %0d times, read tag %0d passed %0d times, next %0d",
                       write_slot, write_passes, read_slot, read_passes,
                       (free_list.size() > held_count()) ? free_list[held_count()] : -1);
    endfunction

    function void release_tag(int t, longint limit_cycle);
      state[t] = FILL_EMPTY;
      stage[t] = 0;
      process(limit_cycle);
    endfunction

    function bit tag_queued(int t);
      foreach (queue[i]) if (log.beats[queue[i]].tag == t) return 1;
      return 0;
    endfunction
  endclass

  // A read that has left on the link
  class read_record;
    fabric_request request;
    bit [7:0] tag;
    bit [15:0] sequence_number;
    pad_set_t pads;
    longint header_cycle;
    bit in_response;
    bit answered;

    function new(fabric_request request, bit [7:0] tag, bit [15:0] sequence_number, pad_set_t pads);
      this.request = request;
      this.tag = tag;
      this.sequence_number = sequence_number;
      this.pads = pads;
      header_cycle = core_cycle;
      in_response = 0;
      answered = 0;
    endfunction
  endclass

  // A response packet built by the link partner
  class response_packet;
    bit [7:0] tag;
    bit [15:0] sequence_number;
    bit [3:0] kind;
    bit [3:0] link_status;
    bit [95:0] tag_value;
    line_t cipher;
    read_record read;
    line_t plaintext;

    function new();
      tag = 0;
      sequence_number = 0;
      kind = KIND_RESPONSE;
      link_status = 0;
      tag_value = 0;
      cipher = '0;
      read = null;
      plaintext = '0;
    endfunction

    function bit [127:0] header_flit();
      return {tag_value, link_status, sequence_number, tag, kind};
    endfunction
  endclass

  // Expected fabric beats of one accepted response
  class read_expect;
    read_record read;
    line_t data;
    bit [15:0] allowed_status;
    bit [15:0] alternative_status;
    longint header_cycle;
    int next_beat;
    bit first_valid_seen;
    int latency;
    longint flit_cycle [4];
    bit after_gapless;
    bit finished;
  endclass

  typedef enum {DATA_ZERO, DATA_EXACT, DATA_STATUS, DATA_COUNTER} data_check_e;

  // Expected one-beat response
  class onebeat_expect;
    fabric_request request;
    bit [15:0] allowed_status;
    data_check_e data_check;
    block_t data;
    int counter;
    longint counter_low;
    bit [1:0] enables;
    bit resolve_control;
    bit resolve_key;
    block_t key_value;

    function new(fabric_request request);
      this.request = request;
      allowed_status = 16'h0001;
      data_check = DATA_ZERO;
      data = '0;
      counter = 0;
      counter_low = 0;
      enables = 0;
      resolve_control = 0;
      resolve_key = 0;
      key_value = '0;
    endfunction
  endclass

  typedef enum {KEY_NONE, KEY_PENDING, KEY_SCHEDULE, KEY_READY} key_state_e;
  typedef enum {MAYBE_NO, MAYBE_YES, MAYBE_EITHER} maybe_e;

  // Transaction-level model of the bridge
  class bridge_model;
    bit stepping_a1;
    longint core_release_cycle;
    beat_log log;
    fill_state candidates[$];

    // Configuration
    bit request_enable;
    bit response_enable;
    bit control_unresolved;
    key_state_e key_state;
    longint key_ready_deadline;
    key_state_e key_state_before;
    bit key_write_certain;
    hash_powers_t powers;
    longint response_enable_changes[$];
    longint response_enable_settled[$];

    // Link
    bit [15:0] next_sequence;
    int tx_credits;
    fabric_request tx_expect[$];
    fabric_request carrier [TAGS];
    read_record pending [TAGS];
    read_record new_reads[$];
    read_expect active [bit [15:0]];
    onebeat_expect onebeat[$];
    int writes_in_flight;
    longint last_write_done;
    longint last_read_done;
    longint last_rx_flit;
    int responses_in_flight;

    longint last_header_cycle;
    bit port_partial;

    // Fabric response output, checked cycle by cycle while output_watch is set
    bit output_watch;
    read_expect output_order[$];
    bit output_held;
    int output_first_checked;
    int output_waiting_checked;

    // Response flits on the link, for the gaps that lift the latency bound
    read_expect rx_response;
    longint rx_header_cycle;
    int rx_data_flits;
    bit rx_gapless;
    bit rx_previous_gapless;

    // Write packet being received
    bit write_open;
    int write_flit;
    fabric_request write_request;
    bit [35:0] last_write_address;
    bit [7:0] write_tag;
    line_t write_cipher;
    fill_state write_candidates[$];

    // Counters: every event is possible at once, and sure from its time on
    longint count_possible [COUNTERS];
    longint count_sure_base [COUNTERS];
    longint count_sure_times [COUNTERS][$];

    // Figures
    int latency_max;
    int latency_samples;
    int responses_checked;
    int onebeats_checked;
    int packets_checked;

    function new(bit stepping_a1);
      fill_state first;
      this.stepping_a1 = stepping_a1;
      core_release_cycle = 0;
      log = new();
      first = new(log);
      candidates.delete();
      candidates.push_back(first);
      latency_max = 0;
      latency_samples = 0;
      responses_checked = 0;
      onebeats_checked = 0;
      packets_checked = 0;
      output_watch = 0;
      output_first_checked = 0;
      output_waiting_checked = 0;
      reset_core_state();
    endfunction

    // Core state after rst_core_n
    function void reset_core_state();
      request_enable = 0;
      response_enable = 0;
      control_unresolved = 0;
      key_state = KEY_NONE;
      key_ready_deadline = -1;
      key_state_before = KEY_NONE;
      key_write_certain = 0;
      powers = '0;
      response_enable_changes.delete();
      response_enable_settled.delete();
      next_sequence = 0;
      last_header_cycle = 0;
      tx_credits = 0;
      tx_expect.delete();
      for (int t = 0; t < TAGS; t++) begin
        pending[t] = null;
        carrier[t] = null;
      end
      new_reads.delete();
      active.delete();
      onebeat.delete();
      writes_in_flight = 0;
      last_write_done = -1000;
      last_read_done = -1000;
      last_rx_flit = -1000;
      responses_in_flight = 0;
      output_order.delete();
      output_held = 0;
      rx_response = null;
      rx_header_cycle = 0;
      rx_data_flits = 4;
      rx_gapless = 1;
      rx_previous_gapless = 1;
      write_open = 0;
      write_flit = 0;
      write_candidates.delete();
      for (int c = 0; c < COUNTERS; c++) begin
        count_possible[c] = 0;
        count_sure_base[c] = 0;
        count_sure_times[c].delete();
      end
    endfunction

    // Counters
    function void count_expect(int counter);
      count_possible[counter]++;
    endfunction

    function void count_seen(int counter, longint cycle);
      count_sure_times[counter].push_back(cycle);
    endfunction

    function longint count_sure_at(int counter, longint cycle);
      longint total;
      total = count_sure_base[counter];
      for (int i = 0; i < count_sure_times[counter].size(); i++)
        if (count_sure_times[counter][i] <= cycle) total++;
      return total;
    endfunction

    function void fold_counts();
      for (int c = 0; c < COUNTERS; c++) begin
        longint keep[$];
        keep.delete();
        for (int i = 0; i < count_sure_times[c].size(); i++) begin
          if (count_sure_times[c][i] < core_cycle - 64) count_sure_base[c]++;
          else keep.push_back(count_sure_times[c][i]);
        end
        count_sure_times[c] = keep;
      end
    endfunction

    // Called when the bench knows every counted event has settled
    function void settle_counts();
      for (int c = 0; c < COUNTERS; c++) begin
        count_sure_base[c] = count_possible[c];
        count_sure_times[c].delete();
      end
    endfunction

    // Fill candidates
    function void dedupe(ref fill_state states[$]);
      fill_state kept[$];
      kept.delete();
      foreach (states[i]) begin
        bit duplicate;
        duplicate = 0;

        // Merge the times that only widen the hand-over and refill options
        foreach (kept[j]) if (!duplicate && kept[j].same(states[i])) begin
          duplicate = 1;
          if (states[i].write_empty_since < kept[j].write_empty_since) kept[j].write_empty_since = states[i].write_empty_since;
          for (int t = 0; t < TAGS; t++) if (states[i].joined[t] > kept[j].joined[t]) kept[j].joined[t] = states[i].joined[t];
        end
        if (!duplicate) kept.push_back(states[i]);
      end
      states = kept;
    endfunction

    function void dedupe_candidates();
      dedupe(candidates);
    endfunction

    function void keystream_accepted(bit [7:0] tag, bit [2:0] position, bit [255:0] data);
      keystream_beat_t beat;
      beat.tag = tag;
      beat.position = position;
      beat.data = data;
      beat.cycle = core_cycle;
      log.beats.push_back(beat);
      foreach (candidates[i]) candidates[i].queue.push_back(log.beats.size() - 1);
      trace_line($sformatf("keystream beat %0d: tag %0d position %0d", log.beats.size() - 1, tag, position));
    endfunction

    // Beats older than this have reached the tags, unless their tag is in use
    function longint fill_limit();
      if (core_cycle - FILL_LATENCY < core_release_cycle) return -1;
      return core_cycle - FILL_LATENCY;
    endfunction

    // Refill the held slots once the block has surely done so, when every take is known:
    // no read or write waits for its header and no request is part-way through the port
    function void settle_held();
      bit changed;
      foreach (tx_expect[i]) if (tx_expect[i].opcode == OP_READ || tx_expect[i].opcode == OP_WRITE) return;
      if (port_partial || core_cycle < last_header_cycle + POP_LATENCY + 1) return;
      changed = 0;
      foreach (candidates[i]) begin
        for (int step = 0; step < 2; step++) begin
          fill_state moves[$];
          if (candidates[i].write_slot >= 0 && candidates[i].read_slot >= 0) break;
          if (candidates[i].next_off_list(0) < 0 || !candidates[i].pop_certain(core_cycle - 1, last_header_cycle)) break;
          moves.delete();
          candidates[i].pop_options(moves, 0);
          if (moves.size() != 1) break;
          candidates[i] = moves[0];
          changed = 1;
        end
      end
      if (changed && candidates.size() > 1) dedupe_candidates();
    endfunction

    function void tick();
      foreach (candidates[i]) candidates[i].process(fill_limit());
      settle_held();
      if (core_cycle % 64 == 0) fold_counts();
    endfunction

    // A tag that the block may have emptied before the model saw it: a held tag that a write
    // not yet on the link took, a write packet still being sent, or a response in progress
    function bit release_open(fill_state fill, int t);
      if (fill.free_list.size() > 0 && fill.free_list[0] == t) return 1;
      if (fill.free_list.size() > 1 && fill.free_list[1] == t) return 1;
      if (carrier[t] != null && carrier[t].opcode == OP_WRITE) return 1;
      if (pending[t] != null && pending[t].in_response) return 1;
      return 0;
    endfunction

    // Core reset: the block has applied the beats that reached the FIFO head before the first
    // edge of the reset, and may apply the head at that edge. Every later beat stays in the FIFO.
    function void fork_core_reset();
      fill_state forked[$];
      longint first_edge;
      first_edge = core_cycle + 1;
      forked.delete();
      foreach (candidates[i]) begin
        fill_state work;
        work = candidates[i].copy();
        for (int applied = 0; ; applied++) begin
          fill_state after;
          int t;
          after = work.copy();
          after.clear();
          after.history = {candidates[i].history, $sformatf(" core%0d", applied)};
          forked.push_back(after);
          if (work.queue.size() == 0) break;
          if (log.beats[work.queue[0]].cycle > first_edge - HEAD_LATENCY) break;
          t = log.beats[work.queue[0]].tag;
          if (work.head_waits()) begin
            if (!release_open(work, t)) break;
            work.state[t] = FILL_EMPTY;
            work.stage[t] = 0;
          end
          work.apply_head();
        end
      end
      candidates = forked;
      dedupe_candidates();
    endfunction

    // The last beats accepted before rst_ks_n may be lost from the input register
    function void fork_keystream_reset(int newest_at_risk);
      fill_state forked[$];
      forked.delete();
      foreach (candidates[i]) begin
        forked.push_back(candidates[i]);
        for (int lose = 1; lose <= newest_at_risk; lose++) begin
          fill_state other;
          int index;
          index = log.beats.size() - lose;
          if (index < 0) break;
          other = candidates[i].copy();
          other.queue.delete();
          foreach (candidates[i].queue[q]) if (candidates[i].queue[q] < index) other.queue.push_back(candidates[i].queue[q]);
          other.history = {candidates[i].history, $sformatf(" lost%0d", lose)};
          forked.push_back(other);
        end
      end
      candidates = forked;
      dedupe_candidates();
    endfunction

    // Both resets: the FIFO is emptied, or kept whole when may_keep is set.
    // The core side may apply any part of the FIFO before the clear reaches it.
    function void fork_fifo_clear(bit may_keep);
      fill_state forked[$];
      forked.delete();
      foreach (candidates[i]) begin
        fill_state work;
        work = candidates[i].copy();
        for (int applied = 0; ; applied++) begin
          fill_state cleared;
          cleared = work.copy();
          cleared.queue.delete();
          cleared.history = {candidates[i].history, $sformatf(" cleared%0d", applied)};
          forked.push_back(cleared);
          if (work.queue.size() == 0 || work.head_waits()) break;
          work.apply_head();
        end
        if (may_keep) forked.push_back(candidates[i]);
      end
      candidates = forked;
      dedupe_candidates();
    endfunction

    function bit tag_refillable(int t);
      foreach (candidates[i]) begin
        if (candidates[i].state[t] != FILL_EMPTY) return 0;
        if (candidates[i].stage[t] != 0) return 0;
        if (candidates[i].tag_queued(t)) return 0;
      end
      return 1;
    endfunction

    function int free_count_low();
      int low;
      low = TAGS;
      foreach (candidates[i]) if (candidates[i].free_list.size() < low) low = candidates[i].free_list.size();
      return low;
    endfunction

    function int free_count_high();
      int high;
      high = 0;
      foreach (candidates[i]) if (candidates[i].free_list.size() > high) high = candidates[i].free_list.size();
      return high;
    endfunction

    function int queued_beats();
      int most;
      most = 0;
      foreach (candidates[i]) if (candidates[i].queue.size() > most) most = candidates[i].queue.size();
      return most;
    endfunction

    // Core reset
    function void core_reset();
      foreach (candidates[i]) trace_line($sformatf("core reset, candidate %0d queue %p free %p", i, candidates[i].queue, candidates[i].free_list));
      fork_core_reset();
      reset_core_state();

      // Apply no beat until the reset ends, and let a FIFO clear fork on what was read before it
      core_release_cycle = 64'h7fff_ffff_ffff_ffff;
    endfunction

    function void core_reset_released();
      core_release_cycle = core_cycle;
    endfunction

    // Key state
    function maybe_e key_ready_at(longint cycle);
      case (key_state)
        KEY_NONE: return MAYBE_NO;
        KEY_READY: return MAYBE_YES;
        KEY_SCHEDULE: begin
          if (key_ready_deadline >= 0 && cycle >= key_ready_deadline + 2) begin
            key_state = KEY_READY;
            return MAYBE_YES;
          end
          return MAYBE_EITHER;
        end
        default: return MAYBE_EITHER;
      endcase
    endfunction

    function maybe_e hash_key_busy();
      maybe_e result;
      if (request_enable || response_enable) return MAYBE_YES;
      if (key_state == KEY_PENDING) return key_write_certain ? MAYBE_YES : MAYBE_EITHER;
      foreach (tx_expect[i]) if (tx_expect[i].opcode == OP_WRITE || tx_expect[i].opcode == OP_READ) return MAYBE_YES;
      if (write_open) return MAYBE_EITHER;
      for (int t = 0; t < TAGS; t++) begin
        if (pending[t] != null && !pending[t].in_response) return MAYBE_YES;
      end
      result = MAYBE_NO;
      if (key_state == KEY_SCHEDULE && key_ready_at(core_cycle) != MAYBE_YES) result = MAYBE_EITHER;
      for (int t = 0; t < TAGS; t++) if (pending[t] != null) result = MAYBE_EITHER;
      if (core_cycle < last_write_done + 24 || core_cycle < last_read_done + 24) result = MAYBE_EITHER;
      if (core_cycle < last_rx_flit + 48) result = MAYBE_EITHER;
      return result;
    endfunction

    function void set_response_enable(bit value);
      if (value != response_enable) begin
        response_enable_changes.push_back(core_cycle);
        response_enable_settled.push_back(64'h7fff_ffff_ffff_ffff);
      end
      response_enable = value;
    endfunction

    function bit response_enable_moved(longint from_cycle);
      foreach (response_enable_changes[i])
        if (response_enable_settled[i] >= from_cycle - 2) return 1;
      return 0;
    endfunction

    // Fabric request accepted on its last beat
    function void request_accepted(fabric_request request);
      onebeat_expect expect_beat;
      request.accept_cycle = core_cycle;
      trace_line($sformatf("request %s", request.describe()));
      if (control_unresolved) report_error("bench: request offered while a CONTROL outcome was open");
      case (request.opcode)
        OP_READ: begin
          if (!request_enable || request.expect_timeout) begin
            expect_beat = new(request);
            expect_beat.allowed_status = 16'h1 << (request_enable ? ST_TIMEOUT : ST_DISABLED);
            onebeat.push_back(expect_beat);
            count_expect(CNT_READS_REFUSED);
          end else begin
            tx_expect.push_back(request);
            count_expect(CNT_READS_SENT);
          end
        end
        OP_WRITE: begin
          if (!request_enable || request.expect_timeout) begin
            count_expect(CNT_WRITES_DROPPED);
            if (!request.expect_timeout) count_seen(CNT_WRITES_DROPPED, core_cycle + 16);
          end else begin
            tx_expect.push_back(request);
            writes_in_flight++;
            count_expect(CNT_WRITES_SENT);
          end
        end
        OP_CONFIG_WRITE, OP_CONFIG_READ: config_accepted(request);
        default: begin
          expect_beat = new(request);
          expect_beat.allowed_status = 16'h1 << ST_BAD_OPCODE;
          onebeat.push_back(expect_beat);
        end
      endcase
    endfunction

    function void config_accepted(fabric_request request);
      onebeat_expect expect_beat;
      bit [7:0] register_address;
      maybe_e answer;
      expect_beat = new(request);
      register_address = request.address[7:0];
      if (request.opcode == OP_CONFIG_WRITE) begin
        case (register_address)
          REG_CONTROL: begin
            bit [1:0] value;
            value = request.data[0][1:0];
            answer = (value == 0) ? MAYBE_YES : key_ready_at(core_cycle);
            if (answer == MAYBE_YES) begin
              request_enable = value[0];
              set_response_enable(value[1]);
            end else if (answer == MAYBE_NO) begin
              expect_beat.allowed_status = 16'h1 << ST_NO_KEY;
            end else begin
              expect_beat.allowed_status = (16'h1 << ST_OK) | (16'h1 << ST_NO_KEY);
              expect_beat.resolve_control = 1;
              expect_beat.enables = value;
              control_unresolved = 1;
            end
          end
          REG_HASH_KEY: begin
            answer = hash_key_busy();
            if (answer == MAYBE_YES) begin
              expect_beat.allowed_status = 16'h1 << ST_BUSY;
            end else begin
              expect_beat.allowed_status = (answer == MAYBE_NO) ? 16'h1 : (16'h1 | (16'h1 << ST_BUSY));
              expect_beat.resolve_key = 1;
              expect_beat.key_value = request.data[0];
              key_state_before = key_state;
              key_write_certain = answer == MAYBE_NO;
              key_state = KEY_PENDING;
            end
          end
          default: expect_beat.allowed_status = 16'h1 << ST_BAD_REGISTER;
        endcase
      end else begin
        if (register_address == REG_CONTROL) begin
          expect_beat.data_check = DATA_EXACT;
          expect_beat.data = {126'b0, response_enable, request_enable};
        end else if (register_address == REG_STATUS) begin
          expect_beat.data_check = DATA_STATUS;
          expect_beat.enables = {response_enable, request_enable};
        end else if (register_address >= REG_COUNTER_FIRST && register_address <= REG_COUNTER_LAST) begin
          expect_beat.data_check = DATA_COUNTER;
          expect_beat.counter = register_address - REG_COUNTER_FIRST;
          expect_beat.counter_low = count_sure_at(expect_beat.counter, core_cycle - 4);
        end else begin
          expect_beat.allowed_status = 16'h1 << ST_BAD_REGISTER;
        end
      end
      onebeat.push_back(expect_beat);
    endfunction

    // Link transmit: header flit
    function void tx_header(bit [127:0] flit);
      fabric_request request;
      bit [3:0] kind;
      bit [7:0] tag;
      bit [15:0] sequence_number;
      longint decided;
      fill_state kept[$];
      kind = flit[3:0];
      tag = flit[11:4];
      sequence_number = flit[27:12];
      if (flit[127:64] != 0) report_error($sformatf("link header reserved bits %016h", flit[127:64]));
      if (kind != KIND_READ && kind != KIND_WRITE) begin
        report_error($sformatf("link header kind %0d", kind));
        return;
      end
      if (tx_expect.size() == 0) begin
        report_error($sformatf("link packet kind %0d tag %0d with no request waiting", kind, tag));
        return;
      end
      request = tx_expect.pop_front();
      if ((kind == KIND_READ) != (request.opcode == OP_READ))
        report_error($sformatf("link packet kind %0d, expected the %s", kind, request.describe()));
      if (flit[63:28] != request.address)
        report_error($sformatf("link address %09h, expected %09h", flit[63:28], request.address));
      if (sequence_number != next_sequence)
        report_error($sformatf("link sequence %0d, expected %0d", sequence_number, next_sequence));
      next_sequence = sequence_number + 1;
      if (tx_credits + 1 < ((kind == KIND_WRITE) ? 6 : 1))
        report_error($sformatf("link header sent with %0d transmit credits", tx_credits + 1));
      count_seen(kind == KIND_WRITE ? CNT_WRITES_SENT : CNT_READS_SENT, core_cycle);
      packets_checked++;
      request.link_tag = tag;

      // A tag belongs to its request until the write packet has left or the read's last beat is taken
      if (carrier[tag] != null)
        report_error($sformatf("tag %0d carried by two outstanding requests: %s and %s", tag, carrier[tag].describe(), request.describe()));
      carrier[tag] = request;

      // Tag: the held tag that the interface gives, after up to two pops or hand-overs.
      // A state that must have moved on before this request was taken is dropped.
      // The flit leaves a register, so the take and the pops before it were decided by the
      // cycle before, and catch-up applies only the beats that can have been applied by then.
      decided = core_cycle - 1;
      kept.delete();
      foreach (candidates[i]) begin
        fill_state options[$];
        fill_state frontier[$];
        fill_state taken_here[$];
        taken_here.delete();
        options.delete();
        frontier.delete();
        frontier.push_back(candidates[i]);
        for (int step = 0; step < 3; step++) begin
          fill_state next[$];
          next.delete();
          foreach (frontier[j]) begin
            fill_state moves[$];
            moves.delete();
            if (step < 2) frontier[j].pop_options(moves, 1, decided);
            if (moves.size() == 0 || !frontier[j].pop_certain(request.first_beat_cycle, last_header_cycle)) options.push_back(frontier[j]);
            foreach (moves[k]) next.push_back(moves[k]);
          end
          frontier = next;
        end
        foreach (options[j]) begin
          fill_state taken;
          int next;

          // A read that finds no read tag takes the write tag, and a tag leaving the list in that
          // cycle still sees the write slot full and goes to the read slot. That tag may have joined
          // the list from beats that the block has applied and the model not yet.
          if (kind == KIND_READ && options[j].read_slot < 0 && options[j].write_slot >= 0) begin
            for (int catch_up = 0; catch_up < 2; catch_up++) begin
              if (catch_up && !options[j].catch_up_possible(decided)) break;
              taken = options[j].copy();
              next = taken.next_off_list(catch_up, decided);
              if (next >= 0 && taken.take(tag, 0, request.first_beat_cycle)) begin
                taken.read_slot = next;
                taken.read_passes = 0;
                taken_here.push_back(taken);
              end
            end
          end
          if (trace) trace_line($sformatf("%s tag %0d against %s", kind == KIND_WRITE ? "write" : "read", tag, options[j].describe_held()));
          if (options[j].take(tag, kind == KIND_WRITE, request.first_beat_cycle)) taken_here.push_back(options[j]);
        end

        // Orders of pops and takes that end alike come from one candidate, so merge them there
        dedupe(taken_here);
        foreach (taken_here[j]) kept.push_back(taken_here[j]);
      end
      last_header_cycle = core_cycle;
      if (kept.size() == 0) begin
        string held;
        held = "";
        foreach (candidates[i]) held = {held, "; ", candidates[i].describe_held()};
        report_error($sformatf("%s packet took tag %0d, not the held tag that the interface gives%s",
                               kind == KIND_WRITE ? "write" : "read", tag, held));
        foreach (candidates[i]) begin
          candidates[i].leave_list(tag);
          if (candidates[i].write_slot == tag) candidates[i].write_slot = -1;
          if (candidates[i].read_slot == tag) candidates[i].read_slot = -1;
        end
      end else begin
        candidates = kept;
        dedupe_candidates();
      end

      if (kind == KIND_READ) begin
        read_record read;
        read = new(request, tag, sequence_number, candidates[0].pads[tag]);
        pending[tag] = read;
        new_reads.push_back(read);
      end else begin
        write_open = 1;
        write_flit = 0;
        write_request = request;
        write_tag = tag;
        write_cipher = '0;
      end
    endfunction

    // Link transmit: ciphertext and tag flits; returns 1 when the packet is whole
    function bit tx_write_flit(bit [127:0] flit, output line_t plaintext);
      fill_state kept[$];
      plaintext = '0;
      if (write_flit < 4) begin
        write_cipher[write_flit] = flit;
        write_flit++;
        return 0;
      end
      write_open = 0;
      writes_in_flight--;
      last_write_done = core_cycle;

      // Pads and tag of the candidates that agree
      kept.delete();
      foreach (candidates[i]) begin
        pad_set_t pads;
        pads = candidates[i].pads[write_tag];
        if (apply_pads(write_request.data, pads) == write_cipher) kept.push_back(candidates[i]);
      end
      if (kept.size() == 0) begin
        line_t expected;
        expected = apply_pads(write_request.data, candidates[0].pads[write_tag]);
        for (int k = 0; k < 4; k++)
          if (expected[k] != write_cipher[k])
            report_error($sformatf("write tag %0d ciphertext C%0d %032h, expected %032h", write_tag, k + 1, write_cipher[k], expected[k]));
      end else candidates = kept;
      begin
        bit [95:0] tag_value;
        tag_value = gcm_tag(powers, write_cipher, candidates[0].pads[write_tag][4]);
        if (flit[127:32] != tag_value || flit[31:0] != 0)
          report_error($sformatf("write tag %0d tag flit %032h, expected %024h00000000", write_tag, flit, tag_value));
      end
      foreach (candidates[i]) candidates[i].release_tag(write_tag, fill_limit());
      carrier[write_tag] = null;
      plaintext = write_request.data;
      last_write_address = write_request.address;
      return 1;
    endfunction

    function void tx_flit(bit [127:0] flit, output bit write_done, output line_t plaintext);
      trace_line($sformatf("link flit %032h, %0d credits", flit, tx_credits));
      write_done = 0;
      plaintext = '0;
      if (tx_credits <= 0) report_error("link flit sent with no transmit credit");
      tx_credits--;
      if (write_open) write_done = tx_write_flit(flit, plaintext);
      else tx_header(flit);
    endfunction

    function void tx_credit_granted();
      tx_credits++;
      if (tx_credits > TX_CREDITS_MAX) report_error("bench: more than 63 transmit credits outstanding");
    endfunction

    // Link partner: build a response for a read
    function response_packet build_response(read_record read, line_t plaintext);
      response_packet packet;
      packet = new();
      packet.read = read;
      packet.tag = read.tag;
      packet.sequence_number = read.sequence_number;
      packet.plaintext = plaintext;
      packet.cipher = apply_pads(plaintext, read.pads);
      packet.tag_value = gcm_tag(powers, packet.cipher, read.pads[4]);
      return packet;
    endfunction

    // Link partner: a response header is on link_rx this cycle
    function void response_header_sent(response_packet packet, longint sample_cycle);
      read_record read;
      read_expect expect_rsp;
      bit tag_fail;
      bit stale;
      bit [3:0] verdict;
      bit [3:0] alternative;
      last_rx_flit = sample_cycle + 5;
      read = pending[packet.tag];
      trace_line($sformatf("response header %032h", packet.header_flit()));
      if (packet.kind != KIND_RESPONSE || read == null || read.in_response) begin
        count_expect(CNT_RESPONSES_DROPPED);
        count_seen(CNT_RESPONSES_DROPPED, sample_cycle + 16);
        return;
      end
      read.in_response = 1;
      responses_in_flight++;
      expect_rsp = new();
      expect_rsp.read = read;
      expect_rsp.data = apply_pads(packet.cipher, read.pads);
      expect_rsp.header_cycle = sample_cycle;
      expect_rsp.next_beat = 0;
      expect_rsp.first_valid_seen = 0;
      expect_rsp.latency = 0;
      expect_rsp.after_gapless = rx_previous_gapless;
      rx_response = expect_rsp;
      output_order.push_back(expect_rsp);
      tag_fail = gcm_tag(powers, packet.cipher, read.pads[4]) != packet.tag_value;
      stale = stepping_a1 && packet.sequence_number != read.sequence_number;
      verdict = stale ? ST_STALE : (packet.link_status != 0) ? ST_LINK_ERROR
              : !response_enable ? ST_DISABLED : tag_fail ? ST_TAG_FAIL : ST_OK;
      alternative = stale ? ST_STALE : (packet.link_status != 0) ? ST_LINK_ERROR
              : response_enable ? ST_DISABLED : tag_fail ? ST_TAG_FAIL : ST_OK;
      expect_rsp.allowed_status = 16'h1 << verdict;
      expect_rsp.alternative_status = 16'h1 << alternative;
      count_expect(CNT_RESPONSES_OK);
      count_expect(CNT_RESPONSES_POISONED);
      if (active.exists(read.request.identity()))
        report_error("bench: two responses in flight with one source and transaction");
      active[read.request.identity()] = expect_rsp;
    endfunction

    function void rx_flit_sent(longint sample_cycle, bit header);
      if (sample_cycle > last_rx_flit) last_rx_flit = sample_cycle;

      // Note the data flits of each response and whether they follow the header without gaps
      if (header) begin
        rx_previous_gapless = rx_gapless && rx_data_flits == 4;
        rx_header_cycle = sample_cycle;
        rx_data_flits = 0;
        rx_gapless = 1;
        rx_response = null;
      end else if (rx_data_flits < 4) begin
        rx_data_flits++;
        if (sample_cycle != rx_header_cycle + rx_data_flits) rx_gapless = 0;
        if (rx_response != null) rx_response.flit_cycle[rx_data_flits - 1] = sample_cycle;
      end
    endfunction

    function bit shows_beat(bit [63:0] header, read_expect expect_rsp, int beat);
      return header[3:0] == OP_READ && {header[11:4], header[19:12]} == expect_rsp.read.request.identity() && header[21:20] == beat;
    endfunction

    // The response whose beat 0 is due in this cycle as a first beat, or -1.
    // The search has a function of its own, because Verilator folded a result found in a loop
    // inside fabric_cycle into the value it started from.
    function int first_beat_index();
      foreach (output_order[i])
        if (output_order[i].next_beat == 0 && output_order[i].flit_cycle[0] == core_cycle - 4) return i;
      return -1;
    endfunction

    // The shown beat is a beat 0 in time to be a first beat: by cycle 5 after its header, or
    // four cycles after a late data flit. A beat 0 shown sooner is still a first beat, since the
    // interface gives 5 cycles as a limit.
    function bit first_beat_shown(bit [63:0] header);
      foreach (output_order[i]) begin
        longint limit;
        if (output_order[i].next_beat != 0 || !shows_beat(header, output_order[i], 0)) continue;
        limit = output_order[i].header_cycle + 5;
        if (output_order[i].flit_cycle[0] + 4 > limit) limit = output_order[i].flit_cycle[0] + 4;
        return core_cycle <= limit;
      end
      return 0;
    endfunction

    function bit read_listed(bit [63:0] header);
      foreach (output_order[i]) if (shows_beat(header, output_order[i], header[21:20])) return 1;
      return 0;
    endfunction

    // The next beat of a response can leave in this cycle: beat 0 from cycle 6 once it has missed
    // cycle 5, and beats 1 and 2 from cycles 7 and 8, since their flits are XORed in cycles 5 and 6
    // when they come without gaps. A last beat waits for its verdict, whose cycle is not given.
    function bit beat_waiting(read_expect expect_rsp);
      int beat;
      beat = expect_rsp.next_beat;
      if (beat == 3) return 0;
      for (int k = 0; k <= beat; k++) if (expect_rsp.flit_cycle[k] != expect_rsp.header_cycle + 1 + k) return 0;
      return core_cycle >= expect_rsp.header_cycle + 6 + beat;
    endfunction

    // Fabric response output in one cycle, before the beat of that cycle is taken.
    // A first beat leaves by cycle 5, or four cycles after a late data flit, and must leave in
    // cycle 5 unless the output was held in cycle 4. Other read beats leave oldest first ahead
    // of one-beat responses, and no cycle with fab_rsp_ready high is lost while a read beat waits.
    function void fabric_cycle(bit valid, bit ready, bit [63:0] header);
      read_expect first;
      read_expect oldest;
      int first_index;
      bit listed;
      bit first_due;
      bit first_shown;
      bit oldest_shown;
      bit waiting;
      for (int i = output_order.size() - 1; i >= 0; i--) if (output_order[i].finished) output_order.delete(i);
      if (output_watch) begin
        first_index = first_beat_index();
        listed = valid && read_listed(header);
        first_shown = valid && first_beat_shown(header);

        // Test the handles in if statements of their own, since Verilator may evaluate a chain
        // of && in full and read a null handle
        first_due = 0;
        if (first_index >= 0) begin
          first = output_order[first_index];
          first_due = !output_held && first.after_gapless && first.flit_cycle[0] == first.header_cycle + 1;
        end
        oldest = null;
        oldest_shown = 0;
        waiting = 0;
        if (output_order.size() > 0) begin
          oldest = output_order[0];
          oldest_shown = valid && shows_beat(header, oldest, oldest.next_beat);
          waiting = beat_waiting(oldest);
        end

        // Judge the first beat due, else the order of the beat loaded, else a lost cycle.
        // A held output or a first beat due leaves the no-lost-cycle rule unjudged.
        if (first_due) begin
          output_first_checked++;
          if (!(valid && shows_beat(header, first, 0)))
            report_error($sformatf("read %s tag %0d: first beat not on the fabric 5 cycles after its header, with the output not held in cycle 4",
                                   first.read.request.describe(), first.read.tag));
        end else if (!output_held) begin
          if (valid && !first_shown && !oldest_shown && (listed || waiting))
            report_error($sformatf("fabric beat %016h left ahead of beat %0d of read %s tag %0d, which the interface orders first",
                                   header, oldest.next_beat, oldest.read.request.describe(), oldest.read.tag));
          if (!valid && ready && waiting)
            report_error($sformatf("fabric response output idle with fab_rsp_ready high while beat %0d of read %s tag %0d waited",
                                   oldest.next_beat, oldest.read.request.describe(), oldest.read.tag));
          if (ready && waiting) output_waiting_checked++;
        end
      end
      output_held = valid && !ready;
    endfunction

    // Fabric response: a valid beat this cycle, taken or not
    function void fabric_valid(bit [63:0] header);
      bit [15:0] identity;
      read_expect expect_rsp;
      identity = {header[11:4], header[19:12]};
      if (!active.exists(identity) || header[21:20] != 0) return;
      expect_rsp = active[identity];
      if (!expect_rsp.first_valid_seen) begin
        expect_rsp.first_valid_seen = 1;
        expect_rsp.latency = int'(core_cycle - expect_rsp.header_cycle);
        latency_samples++;
        if (expect_rsp.latency > latency_max) latency_max = expect_rsp.latency;
      end
    endfunction

    // Fabric response: a beat taken this cycle
    function void fabric_beat(bit [63:0] header, block_t data);
      bit [15:0] identity;
      bit [1:0] beat;
      bit last;
      bit poison;
      bit [3:0] status;
      trace_line($sformatf("fabric beat %016h %032h", header, data));
      identity = {header[11:4], header[19:12]};
      beat = header[21:20];
      last = header[22];
      poison = header[23];
      status = header[27:24];
      if (header[63:28] != 0) report_error($sformatf("fabric response reserved bits in header %016h", header));
      if (active.exists(identity)) begin
        read_expect expect_rsp;
        read_record read;
        expect_rsp = active[identity];
        read = expect_rsp.read;
        if (header[3:0] != OP_READ) report_error($sformatf("read beat opcode %0d", header[3:0]));
        if (beat != expect_rsp.next_beat)
          report_error($sformatf("read %s beat %0d, expected beat %0d", read.request.describe(), beat, expect_rsp.next_beat));
        if (data != expect_rsp.data[beat])
          report_error($sformatf("read %s beat %0d data %032h, expected %032h", read.request.describe(), beat, data, expect_rsp.data[beat]));
        if (beat != 3) begin
          if (last || poison || status != 0)
            report_error($sformatf("read %s beat %0d last %0d poison %0d status %0d", read.request.describe(), beat, last, poison, status));
          expect_rsp.next_beat = beat + 1;
          return;
        end
        begin
          bit [15:0] allowed;
          allowed = expect_rsp.allowed_status;
          if (response_enable_moved(expect_rsp.header_cycle)) allowed |= expect_rsp.alternative_status;
          if (!last || !allowed[status] || poison != (status != 0))
            report_error($sformatf("read %s tag %0d last beat: last %0d poison %0d status %0d, allowed statuses %04h",
                                   read.request.describe(), read.tag, last, poison, status, allowed));
        end
        // Both outcomes were possible until now
        count_seen(status == ST_OK ? CNT_RESPONSES_OK : CNT_RESPONSES_POISONED, core_cycle);
        count_possible[status == ST_OK ? CNT_RESPONSES_POISONED : CNT_RESPONSES_OK]--;
        expect_rsp.finished = 1;
        active.delete(identity);
        responses_in_flight--;
        responses_checked++;
        last_read_done = core_cycle;
        if (status == ST_STALE) begin
          read.in_response = 0;
        end else begin
          pending[read.tag] = null;
          carrier[read.tag] = null;
          foreach (candidates[i]) candidates[i].release_tag(read.tag, fill_limit());
        end
        return;
      end
      onebeat_check(header, data);
    endfunction

    function void onebeat_check(bit [63:0] header, block_t data);
      onebeat_expect expect_beat;
      fabric_request request;
      bit [3:0] status;
      status = header[27:24];
      if (onebeat.size() == 0) begin
        report_error($sformatf("fabric response %016h %032h with nothing expected", header, data));
        return;
      end
      expect_beat = onebeat.pop_front();
      request = expect_beat.request;
      onebeats_checked++;
      request.answer_status = status;
      request.answer_data = data;
      request.answer_cycle = core_cycle;
      if (header[19:0] != {request.transaction, request.source, request.opcode}) begin
        report_error($sformatf("one-beat response header %016h, expected the answer to %s", header, request.describe()));
        return;
      end
      if (header[21:20] != 0 || !header[22])
        report_error($sformatf("one-beat response to %s beat %0d last %0d", request.describe(), header[21:20], header[22]));
      if (!expect_beat.allowed_status[status])
        report_error($sformatf("response to %s accepted in cycle %0d: status %0d, allowed %04h",
                               request.describe(), request.accept_cycle, status, expect_beat.allowed_status));
      if (status == ST_OK && header[23])
        report_error($sformatf("response to %s poisoned with status OK", request.describe()));
      if (status != ST_OK || expect_beat.data_check == DATA_ZERO) begin
        if (data != 0) report_error($sformatf("response to %s data %032h, expected zero", request.describe(), data));
      end else if (expect_beat.data_check == DATA_EXACT) begin
        if (data != expect_beat.data)
          report_error($sformatf("response to %s data %032h, expected %032h", request.describe(), data, expect_beat.data));
      end else if (expect_beat.data_check == DATA_COUNTER) begin
        counter_check(expect_beat, data);
      end else begin
        status_check(expect_beat, data);
      end

      // Outcomes that were open until now
      if (request.opcode == OP_READ) count_seen(CNT_READS_REFUSED, core_cycle);
      if (expect_beat.resolve_control) begin
        control_unresolved = 0;
        if (status == ST_OK) begin
          request_enable = expect_beat.enables[0];
          set_response_enable(expect_beat.enables[1]);
          if (expect_beat.enables != 0) key_state = KEY_READY;
        end
      end
      if (request.opcode == OP_CONFIG_WRITE && request.address[7:0] == REG_CONTROL) begin
        foreach (response_enable_settled[i])
          if (response_enable_settled[i] > core_cycle + 8) response_enable_settled[i] = core_cycle + 8;
      end
      if (expect_beat.resolve_key) begin
        if (status == ST_OK) begin
          powers = make_powers(expect_beat.key_value);
          key_state = KEY_SCHEDULE;
          key_ready_deadline = core_cycle + KEY_SCHEDULE_CYCLES;
        end else if (key_state == KEY_PENDING) begin
          key_state = key_state_before;
        end
      end
    endfunction

    function void counter_check(onebeat_expect expect_beat, block_t data);
      longint low;
      longint high;
      int counter;
      counter = expect_beat.counter;
      if (counter == CNT_PADS_DISCARDED) begin
        fill_state kept[$];
        if (!expect_beat.request.exact_status) return;
        kept.delete();
        foreach (candidates[i]) if (data == candidates[i].discarded) kept.push_back(candidates[i]);
        if (kept.size() == 0)
          report_error($sformatf("PADS_DISCARDED %0d, expected %0d; %s", data, candidates[0].discarded, describe_candidates()));
        else candidates = kept;
        return;
      end
      low = expect_beat.counter_low;
      high = count_possible[counter];
      if (data > high || data < low)
        report_error($sformatf("counter 0x%02h reads %0d, expected %0d to %0d", REG_COUNTER_FIRST + counter, data, low, high));
    endfunction

    function void status_check(onebeat_expect expect_beat, block_t data);
      maybe_e key;
      int free_tags;
      int busy_tags;
      int credits;
      key = key_ready_at(expect_beat.request.accept_cycle);
      if (data[127:32] != 0) report_error($sformatf("STATUS upper bits %h", data[127:32]));
      if ((key == MAYBE_YES && !data[0]) || (key == MAYBE_NO && data[0]))
        report_error($sformatf("STATUS key ready %0d", data[0]));
      if (data[2:1] != expect_beat.enables)
        report_error($sformatf("STATUS enables %02b, expected %02b", data[2:1], expect_beat.enables));
      if (data[7:3] != 0) report_error($sformatf("STATUS bits 7:3 %05b", data[7:3]));
      free_tags = data[16:8];
      busy_tags = data[25:17];
      credits = data[31:26];
      if (!expect_beat.request.exact_status) begin
        if (free_tags > TAGS || busy_tags > TAGS) report_error($sformatf("STATUS tag counts %0d %0d", free_tags, busy_tags));
        return;
      end
      begin
        fill_state kept[$];
        int busy;
        kept.delete();
        foreach (candidates[i]) begin
          int listed;
          listed = candidates[i].free_list.size();
          if (free_tags <= listed && free_tags >= listed - 2) kept.push_back(candidates[i]);
        end
        if (kept.size() == 0)
          report_error($sformatf("STATUS free tags %0d, expected %0d less the one or two held for the next requests",
                                 free_tags, candidates[0].free_list.size()));
        else candidates = kept;
        busy = 0;
        for (int t = 0; t < TAGS; t++) if (pending[t] != null) busy++;
        if (busy_tags != busy) report_error($sformatf("STATUS busy tags %0d, expected %0d", busy_tags, busy));
        if (credits != tx_credits) report_error($sformatf("STATUS transmit credits %0d, expected %0d", credits, tx_credits));
      end
    endfunction

    // Nothing expected and nothing in flight
    function bit idle();
      if (tx_expect.size() != 0 || onebeat.size() != 0 || active.size() != 0) return 0;
      if (write_open || control_unresolved) return 0;
      return 1;
    endfunction

    function int reads_outstanding();
      int count;
      count = 0;
      for (int t = 0; t < TAGS; t++) if (pending[t] != null) count++;
      return count;
    endfunction

    function string describe_candidates();
      string text;
      text = $sformatf("%0d fill candidates:", candidates.size());
      foreach (candidates[i])
        text = {text, $sformatf(" [free %0d queued %0d discarded %0d held %0d/%0d %0d/%0d%s]", candidates[i].free_list.size(),
                                candidates[i].queue.size(), candidates[i].discarded, candidates[i].write_slot, candidates[i].write_passes,
                                candidates[i].read_slot, candidates[i].read_passes, candidates[i].history)};
      return text;
    endfunction
  endclass

  // The bench's one model
  bridge_model model;

endpackage
