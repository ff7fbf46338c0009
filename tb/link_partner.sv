// Link partner for the bench: memory side and credits

module link_partner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_valid,
  input  logic [127:0] tx_flit,
  output logic         tx_credit,
  output logic         rx_valid,
  output logic [127:0] rx_flit,
  input  logic         rx_credit
);
  import georgette_model_pkg::*;

  typedef struct {
    bit [127:0] flit;
    response_packet packet;
    bit header;
  } rx_entry_t;

  random_source random = new(64'h77);

  // Settings
  int credit_initial;
  int credit_limit;
  int credit_delay;
  bit credit_hold;
  int delay_low;
  int delay_high;
  bit response_hold;
  bit contiguous;
  int fault_percent;
  fault_e only_fault;
  int gap_percent;

  // State
  int credit_pool;
  longint credit_returns[$];
  int credits_in_flight;
  int rx_credits;
  bit rx_credit_seen;
  read_record waiting[$];
  longint waiting_ready[$];
  rx_entry_t rx_queue[$];
  line_t memory [bit [35:0]];

  // Figures
  longint write_headers;
  longint write_first;
  longint write_last;
  bit measure_writes;
  longint request_headers;
  longint request_first;
  longint request_last;
  bit measure_requests;
  longint credit_short_cycles;
  longint no_tag_cycles;
  longint responses_sent;
  longint faults_sent;
  longint first_rx_credit_cycle;
  longint last_header_cycle;
  longint close_headers;
  longint first_grant_cycle;

  // Power-up state and settings
  function void power_on();
    credit_initial = 32;
    credit_limit = 48;
    credit_delay = 4;
    credit_hold = 0;
    delay_low = 8;
    delay_high = 40;
    response_hold = 0;
    contiguous = 1;
    fault_percent = 0;
    only_fault = FAULT_NONE;
    gap_percent = 0;
    credit_pool = 0;
    credit_returns.delete();
    credits_in_flight = 0;
    rx_credits = 0;
    rx_credit_seen = 0;
    waiting.delete();
    waiting_ready.delete();
    rx_queue.delete();
    memory.delete();
    write_headers = 0;
    write_first = 0;
    write_last = 0;
    measure_writes = 0;
    request_headers = 0;
    request_first = 0;
    request_last = 0;
    measure_requests = 0;
    credit_short_cycles = 0;
    no_tag_cycles = 0;
    responses_sent = 0;
    faults_sent = 0;
    first_rx_credit_cycle = -1;
    last_header_cycle = -100;
    close_headers = 0;
    first_grant_cycle = -1;
    tx_credit = 0;
    rx_valid = 0;
    rx_flit = '0;
  endfunction

  function void seed(bit [63:0] value);
    random = new(value ^ 64'h77);
  endfunction

  function line_t memory_line(bit [35:0] address);
    if (!memory.exists(address)) memory[address] = random.line();
    return memory[address];
  endfunction

  // Response for a read, with one fault if asked
  function response_packet make_response(read_record read, fault_e fault);
    response_packet packet;
    int block_index;
    int bit_index;
    packet = model.build_response(read, memory_line(read.request.address));
    case (fault)
      FAULT_TAG: begin
        bit_index = random.range(0, 95);
        packet.tag_value[bit_index] = ~packet.tag_value[bit_index];
      end
      FAULT_CIPHER: begin
        block_index = random.range(0, 3);
        bit_index = random.range(0, 127);
        packet.cipher[block_index][bit_index] = ~packet.cipher[block_index][bit_index];
      end
      FAULT_LINK: packet.link_status = 4'(random.range(1, 15));
      FAULT_KIND: packet.kind = 4'(random.range(4, 15));
      FAULT_SEQUENCE: packet.sequence_number = read.sequence_number + 16'(random.range(1, 65535));
      default: ;
    endcase
    return packet;
  endfunction

  function void queue_packet(response_packet packet);
    rx_entry_t entry;
    entry.flit = packet.header_flit();
    entry.packet = packet;
    entry.header = 1;
    rx_queue.push_back(entry);
    for (int k = 0; k < 4; k++) begin
      entry.flit = packet.cipher[k];
      entry.packet = null;
      entry.header = 0;
      rx_queue.push_back(entry);
    end
    responses_sent++;
  endfunction

  // Take a waiting read out of the random schedule
  function read_record claim(bit [7:0] tag);
    foreach (waiting[i]) begin
      if (waiting[i].tag == tag) begin
        read_record read;
        read = waiting[i];
        waiting.delete(i);
        waiting_ready.delete(i);
        return read;
      end
    end
    return null;
  endfunction

  // A duplicate follows its response at once, while the tag is still in response
  function void respond(read_record read, fault_e fault);
    response_packet packet;
    packet = make_response(read, fault);
    queue_packet(packet);
    if (fault == FAULT_DUPLICATE) queue_packet(packet);
  endfunction

  function void collect_reads();
    while (model.new_reads.size() > 0) begin
      waiting.push_back(model.new_reads.pop_front());
      waiting_ready.push_back(core_cycle + random.range(delay_low, delay_high));
    end
  endfunction

  function int waiting_count();
    return waiting.size();
  endfunction

  function bit quiet();
    return rx_queue.size() == 0 && waiting.size() == 0;
  endfunction

  function void link_reset();
    credit_pool = credit_initial;
    credit_returns.delete();
    credits_in_flight = 0;
    rx_credits = 0;
    rx_credit_seen = 0;
    first_rx_credit_cycle = -1;
    first_grant_cycle = -1;
    waiting.delete();
    waiting_ready.delete();
    rx_queue.delete();
  endfunction

  // Pick the next response, out of order
  function void schedule_response();
    int ready[$];
    int pick;
    read_record read;
    fault_e fault;
    ready.delete();
    foreach (waiting[i]) if (waiting_ready[i] <= core_cycle) ready.push_back(i);
    if (ready.size() == 0) return;
    pick = ready[random.range(0, ready.size() - 1)];
    read = waiting[pick];
    waiting.delete(pick);
    waiting_ready.delete(pick);
    fault = FAULT_NONE;
    if (random.chance(fault_percent)) begin
      fault = (only_fault != FAULT_NONE) ? only_fault : fault_e'(random.range(1, 6));
      faults_sent++;
    end
    respond(read, fault);

    // A dropped or stale response leaves the read waiting for the real one
    if (fault == FAULT_KIND || (fault == FAULT_SEQUENCE && model.stepping_a1)) begin
      waiting.push_back(read);
      waiting_ready.push_back(core_cycle + random.range(delay_low, delay_high));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      link_reset();
      tx_credit <= 0;
      rx_valid <= 0;
    end else begin
      // Transmit credits reach the block at this edge
      if (tx_credit) begin
        model.tx_credit_granted();
        credits_in_flight--;
      end

      if (measure_writes) begin
        if (model.tx_credits < 6) credit_short_cycles++;
        if (model.free_count_low() == 0) no_tag_cycles++;
      end

      // Transmit flits
      if (tx_valid) begin
        bit write_done;
        line_t plaintext;
        bit [3:0] kind;
        int packets_before;
        bit header;
        kind = tx_flit[3:0];
        packets_before = model.packets_checked;
        model.tx_flit(tx_flit, write_done, plaintext);
        header = model.packets_checked != packets_before;
        if (header && kind == KIND_WRITE && measure_writes) begin
          if (write_headers == 0) write_first = core_cycle;
          write_headers++;
          write_last = core_cycle;
        end
        if (header && measure_requests) begin
          if (request_headers == 0) request_first = core_cycle;
          request_headers++;
          request_last = core_cycle;
        end
        if (write_done) memory[model.last_write_address] = plaintext;
        credit_returns.push_back(core_cycle + credit_delay);
      end
      collect_reads();

      // Receive credits from the block
      if (rx_credit) begin
        rx_credits++;
        if (!rx_credit_seen) first_rx_credit_cycle = core_cycle;
        rx_credit_seen = 1;
        if (rx_credits > RX_BUFFER_FLITS) report_error($sformatf("link partner holds %0d receive credits", rx_credits));
      end

      // Return or grant one transmit credit
      if (rx_credit_seen && !credit_hold && model.tx_credits + credits_in_flight < credit_limit
          && (credit_pool > 0 || (credit_returns.size() > 0 && credit_returns[0] <= core_cycle))) begin
        tx_credit <= 1;
        if (first_grant_cycle < 0) first_grant_cycle = core_cycle;
        credits_in_flight++;
        if (credit_pool > 0) credit_pool--;
        else void'(credit_returns.pop_front());
      end else begin
        tx_credit <= 0;
      end

      // Responses, back to back where the queue allows
      if (!response_hold && rx_queue.size() <= 1) schedule_response();

      // Send one flit, a header only with credits for the whole response
      if (rx_queue.size() > 0 && rx_credits > 0 && !random.chance(gap_percent)
          && !(rx_queue[0].header && contiguous && rx_credits < 5)) begin
        rx_entry_t entry;
        entry = rx_queue.pop_front();
        rx_valid <= 1;
        rx_flit <= entry.flit;
        rx_credits--;
        model.rx_flit_sent(core_cycle + 1, entry.header);
        if (entry.header) begin
          if (core_cycle - last_header_cycle == 5) close_headers++;
          last_header_cycle = core_cycle;
        end
        if (entry.header && entry.packet != null) model.response_header_sent(entry.packet, core_cycle + 1);
      end else begin
        rx_valid <= 0;
        rx_flit <= random.block();
      end
    end
  end

endmodule
