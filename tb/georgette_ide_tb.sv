// Georgette-IDE testbench

module georgette_ide_tb;
  import georgette_model_pkg::*;

  // Clocks and resets
  logic clk_core;
  logic clk_ks;
  logic rst_core_n;
  logic rst_ks_n;

  // Fabric
  logic         fab_req_valid;
  logic         fab_req_ready;
  logic [63:0]  fab_req_header;
  logic [127:0] fab_req_data;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic [63:0]  fab_rsp_header;
  logic [127:0] fab_rsp_data;

  // Link
  logic         link_tx_valid;
  logic [127:0] link_tx_flit;
  logic         link_tx_credit;
  logic         link_rx_valid;
  logic [127:0] link_rx_flit;
  logic         link_rx_credit;

  // Keystream
  logic         ks_valid;
  logic         ks_ready;
  logic [255:0] ks_data;
  logic [7:0]   ks_tag;
  logic [2:0]   ks_pos;

  logic [31:0]  scan_out;

  georgette_ide dut (
    .clk_core       (clk_core),
    .clk_ks         (clk_ks),
    .rst_core_n     (rst_core_n),
    .rst_ks_n       (rst_ks_n),
    .scan_en        (1'b0),
    .scan_in        (32'b0),
    .scan_out       (scan_out),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_header (fab_req_header),
    .fab_req_data   (fab_req_data),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_ready  (fab_rsp_ready),
    .fab_rsp_header (fab_rsp_header),
    .fab_rsp_data   (fab_rsp_data),
    .link_tx_valid  (link_tx_valid),
    .link_tx_flit   (link_tx_flit),
    .link_tx_credit (link_tx_credit),
    .link_rx_valid  (link_rx_valid),
    .link_rx_flit   (link_rx_flit),
    .link_rx_credit (link_rx_credit),
    .ks_valid       (ks_valid),
    .ks_ready       (ks_ready),
    .ks_data        (ks_data),
    .ks_tag         (ks_tag),
    .ks_pos         (ks_pos)
  );

  fabric_master fabric (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .req_valid  (fab_req_valid),
    .req_ready  (fab_req_ready),
    .req_header (fab_req_header),
    .req_data   (fab_req_data),
    .rsp_valid  (fab_rsp_valid),
    .rsp_ready  (fab_rsp_ready),
    .rsp_header (fab_rsp_header),
    .rsp_data   (fab_rsp_data)
  );

  link_partner partner (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .tx_valid  (link_tx_valid),
    .tx_flit   (link_tx_flit),
    .tx_credit (link_tx_credit),
    .rx_valid  (link_rx_valid),
    .rx_flit   (link_rx_flit),
    .rx_credit (link_rx_credit)
  );

  keystream_source keystream (
    .clk      (clk_ks),
    .rst_n    (rst_ks_n),
    .valid    (ks_valid),
    .ready    (ks_ready),
    .data     (ks_data),
    .tag      (ks_tag),
    .position (ks_pos)
  );

  port_checks checks (
    .clk_core       (clk_core),
    .clk_ks         (clk_ks),
    .rst_core_n     (rst_core_n),
    .rst_ks_n       (rst_ks_n),
    .fab_req_ready  (fab_req_ready),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_header (fab_rsp_header),
    .fab_rsp_data   (fab_rsp_data),
    .link_tx_valid  (link_tx_valid),
    .link_tx_flit   (link_tx_flit),
    .link_rx_credit (link_rx_credit),
    .ks_ready       (ks_ready)
  );

  string test_name;
  int seed;
  real period_ns;
  int core_high_ps;
  int core_low_ps;
  int ks_offset_ps;
  longint watchdog_cycles;
  random_source random;
  bit [15:0] identity_count;
  bit [35:0] recent_addresses [$];
  bit traffic_on;
  int traffic_read_percent;
  int traffic_write_percent;
  int traffic_config_percent;
  int traffic_depth;
  bit traffic_alternate;
  bit traffic_last_write;
  int first_count;
  realtime core_fall_time;
  realtime core_rise_time;
  realtime ks_fall_time;
  realtime ks_rise_time;
  realtime clk_ks_fall_time;

  // Clock stop between the passes of a run over several seeds
  bit clocks_stopping = 0;
  bit core_clock_stopped = 0;
  bit ks_clock_stopped = 0;

  // Start a pass from power-up with this seed, while both clocks are stopped low
  function automatic void start_pass(int pass_seed);
    seed = pass_seed;
    core_cycle = 0;
    identity_count = 0;
    recent_addresses.delete();
    traffic_on = 0;
    traffic_read_percent = 50;
    traffic_write_percent = 45;
    traffic_config_percent = 5;
    traffic_depth = 2;
    traffic_alternate = 0;
    traffic_last_write = 0;
    first_count = 0;
    core_fall_time = 0;
    core_rise_time = 0;
    ks_fall_time = 0;
    ks_rise_time = 0;
    clk_ks_fall_time = 0;
    fabric.power_on();
    partner.power_on();
    keystream.power_on();
    checks.power_on();

    // Keep this order of draws, so that a seed gives the same pass alone or in a run of several
    random = new(64'(seed) * 64'h1000_0001 + 64'h5eed);
    model = new($test$plusargs("stepping=a1"));
    fabric.seed(random.next64());
    partner.seed(random.next64());
    keystream.seed(random.next64());
    ks_offset_ps = random.range(1, 1100);
  endfunction

  // Core clock from +period_ns, keystream clock at 1.111 ns with a random phase.
  // Each stops low after a whole period once clocks_stopping is set, and starts again as
  // at time 0 when it is cleared, so a phase is only ever lengthened.
  initial forever begin
    core_clock_stopped = 0;
    #1ps;
    while (!clocks_stopping) begin
      #(core_low_ps * 1ps) clk_core = 1;
      #(core_high_ps * 1ps) clk_core = 0;
    end
    core_clock_stopped = 1;
    wait (!clocks_stopping);
  end

  initial forever begin
    ks_clock_stopped = 0;
    #1ps;
    #(ks_offset_ps * 1ps);
    while (!clocks_stopping) begin
      #556ps clk_ks = 1;
      #555ps clk_ks = 0;
    end
    ks_clock_stopped = 1;
    wait (!clocks_stopping);
  end

  // Hold both resets for 24 clk_ks cycles, as at power-up, then stop both clocks. That covers
  // the joint minimum of 8 and the 14 cycles in which the FIFO clear finishes after it.
  // Registers without a reset and the SRAM contents are kept, so a later pass starts the design
  // from the state that the pass before left.
  task automatic stop_clocks();
    rst_core_n = 0;
    keystream.reset_hold = 1;
    ks_cycles(24);
    clocks_stopping = 1;
    wait (core_clock_stopped && ks_clock_stopped);
  endtask

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    model.tick();
  end

  // Reset edges, for the overlap of the two
  always @(negedge rst_core_n) core_fall_time = $realtime;
  always @(posedge rst_core_n) core_rise_time = $realtime;
  always @(negedge rst_ks_n) ks_fall_time = $realtime;
  always @(posedge rst_ks_n) ks_rise_time = $realtime;
  always @(negedge clk_ks) clk_ks_fall_time = $realtime;

  function automatic real reset_overlap_ns();
    realtime fall;
    realtime rise;
    fall = (core_fall_time > ks_fall_time) ? core_fall_time : ks_fall_time;
    rise = (core_rise_time < ks_rise_time) ? core_rise_time : ks_rise_time;
    return (rise - fall) / 1ns;
  endfunction

  // Watchdog, over the cycles of one pass
  initial begin
    watchdog_cycles = 200000;
    while (core_cycle < watchdog_cycles) #1us;
    report_error($sformatf("watchdog: test %s seed %0d still running after %0d cycles", test_name, seed, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // Helpers

  // Tasks step on falling edges. A task that resumed on a rising edge would race the
  // clocked processes at that edge, and simulators order the two differently.
  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ks_cycles(int count);
    repeat (count) @(negedge clk_ks);
  endtask

  function automatic bit [35:0] pick_address();
    bit [35:0] address;
    if (recent_addresses.size() > 0 && random.chance(30))
      return recent_addresses[random.range(0, recent_addresses.size() - 1)];
    address[35:4] = random.next32();
    address[3:0] = 4'(random.next32());
    recent_addresses.push_back(address);
    if (recent_addresses.size() > 32) void'(recent_addresses.pop_front());
    return address;
  endfunction

  function automatic fabric_request make_request(bit [3:0] opcode, bit [35:0] address);
    fabric_request request;
    request = new(opcode, address);
    identity_count++;
    {request.source, request.transaction} = identity_count * 16'h9e37;
    request.reserved = 8'(random.next32());
    foreach (request.filler_header[i]) request.filler_header[i] = random.next64();
    request.data = random.line();
    return request;
  endfunction

  function automatic fabric_request read_request();
    return make_request(OP_READ, pick_address());
  endfunction

  function automatic fabric_request write_request();
    return make_request(OP_WRITE, pick_address());
  endfunction

  function automatic fabric_request config_write(bit [7:0] register, block_t value);
    fabric_request request;
    request = make_request(OP_CONFIG_WRITE, {28'b0, register});
    request.data[0] = value;
    return request;
  endfunction

  function automatic fabric_request config_read(bit [7:0] register, bit exact);
    fabric_request request;
    request = make_request(OP_CONFIG_READ, {28'b0, register});
    request.exact_status = exact;
    return request;
  endfunction

  task automatic send(fabric_request request);
    fabric.submit(request);
  endtask

  // Wait for the fabric queue and every one-beat answer
  task automatic wait_answers(int limit = 20000);
    int waited;
    waited = 0;
    while ((fabric.queued() > 0 || model.onebeat.size() > 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) report_error($sformatf("no answer after %0d cycles (%0d one-beat responses due)", limit, model.onebeat.size()));
  endtask

  // Wait until nothing is due anywhere, then let the counters settle
  task automatic wait_quiet(int limit = 20000);
    int waited;
    int still;
    waited = 0;
    still = 0;
    while (still < 48 && waited < limit) begin
      cycles(1);
      waited++;
      if (fabric.queued() == 0 && partner.quiet() && model.idle() && model.reads_outstanding() == 0
          && keystream.queued() == 0 && !traffic_on) still++;
      else still = 0;
    end
    if (waited >= limit)
      report_error($sformatf("not quiet after %0d cycles: fabric %0d, reads %0d, expected packets %0d, one-beat %0d, responses %0d",
                             limit, fabric.queued(), model.reads_outstanding(), model.tx_expect.size(),
                             model.onebeat.size(), model.active.size()));
    if (partner.rx_credits != RX_BUFFER_FLITS)
      report_error($sformatf("link partner holds %0d receive credits when quiet, expected %0d", partner.rx_credits, RX_BUFFER_FLITS));
    model.settle_counts();
  endtask

  // Read every counter and STATUS, exact when quiet
  task automatic check_registers(bit exact);
    send(config_read(REG_STATUS, exact));
    send(config_read(REG_CONTROL, exact));
    for (int r = REG_COUNTER_FIRST; r <= REG_COUNTER_LAST; r++) send(config_read(8'(r), exact));
    wait_answers();
  endtask

  task automatic power_up();
    $display("bench: both resets from power-up");
    rst_core_n = 0;
    keystream.reset_hold = 1;
    ks_cycles(24);
    keystream.reset_hold = 0;
    cycles(1);
    rst_core_n = 1;
    model.core_release_cycle = core_cycle + 1;
    cycles(4);
  endtask

  // Request offered in the first cycle after a core reset
  function automatic fabric_request first_request();
    first_count++;
    case (first_count % 3)
      0: return config_read(REG_STATUS, 0);
      1: return read_request();
      default: return write_request();
    endcase
  endfunction

  // Wait for the middle of a cycle with ready, a receive credit and a valid output all high
  task automatic wait_busy_outputs();
    int waited;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (!(fab_req_ready === 1'b1 && link_rx_credit === 1'b1 && (fab_rsp_valid === 1'b1 || link_tx_valid === 1'b1))
               && waited < 4000);
  endtask

  // Core reset, low at exactly length edges, with the model forked where the fill order is open.
  // A busy reset falls in a cycle with the core outputs high.
  task automatic core_reset(int length, bit offer_first = 1, int fifo_clear = 0, bit busy = 0);
    if (busy) wait_busy_outputs();
    else cycles(1);
    rst_core_n = 0;
    fabric.flush();
    traffic_on = 0;
    model.core_reset();
    if (fifo_clear > 0) model.fork_fifo_clear(fifo_clear > 1);
    cycles(length - 1);

    // Offer from the last edge in reset, so valid is high at the edge that releases it
    if (offer_first) begin
      send(first_request());
      fabric.offer_edge = core_cycle + 1;
    end
    cycles(1);
    rst_core_n = 1;
    model.core_release_cycle = core_cycle + 1;
  endtask

  // Keystream reset, low at length edges of clk_ks from the edge after the request.
  // fifo_clear: 1 when the FIFO is certainly emptied, 2 when it may be kept
  task automatic ks_reset(int length, int fifo_clear = 0);
    ks_cycles(1);
    keystream.reset_request = length;
    ks_cycles(1);
    if (fifo_clear > 0) model.fork_fifo_clear(fifo_clear > 1);
    ks_cycles(length + 1);
  endtask

  task automatic load_key(block_t key);
    send(config_write(REG_CONTROL, 0));
    send(config_write(REG_HASH_KEY, key));
    wait_answers();
    cycles(KEY_SCHEDULE_CYCLES + 8);
  endtask

  task automatic enable(bit [1:0] enables);
    send(config_write(REG_CONTROL, {126'b0, enables}));
    wait_answers();
  endtask

  task automatic configure();
    load_key(random.block());
    enable(2'b11);
  endtask

  // Background traffic while traffic_on
  always @(negedge clk_core) begin
    if (traffic_on && rst_core_n && fabric.queued() < traffic_depth) begin
      int pick;
      pick = random.range(0, traffic_read_percent + traffic_write_percent + traffic_config_percent - 1);
      if (traffic_alternate) begin
        traffic_last_write = !traffic_last_write;
        send(traffic_last_write ? write_request() : read_request());
      end else if (pick < traffic_read_percent) send(read_request());
      else if (pick < traffic_read_percent + traffic_write_percent) send(write_request());
      else if (random.chance(80)) send(config_read(8'(random.chance(50) ? REG_STATUS : REG_COUNTER_FIRST + random.range(0, 7)), 0));
      else begin
        bit [3:0] opcode;
        opcode = 4'(random.chance(50) ? 0 : random.range(6, 15));
        send(make_request(opcode, pick_address()));
      end
    end
  end

  // Wait for a read header on the link and take it from the partner
  task automatic claim_read(fabric_request request, output read_record read);
    int waited;
    read = null;
    waited = 0;
    while (read == null && waited < 2000) begin
      cycles(1);
      waited++;
      for (int t = 0; t < TAGS; t++) begin
        if (model.pending[t] != null && model.pending[t].request == request) begin
          read = partner.claim(8'(t));
          if (read == null) read = model.pending[t];
        end
      end
    end
    if (read == null) report_error($sformatf("read %s never left on the link", request.describe()));
  endtask

  task automatic wait_free_tags(int count);
    int waited;
    waited = 0;
    while (model.free_count_low() < count && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 4000) report_error($sformatf("only %0d free tags, waited for %0d", model.free_count_low(), count));
  endtask

  // Tests

  task automatic test_workload();
    longint window_start;
    real write_interval;
    real read_interval;
    partner.credit_initial = 48;
    partner.credit_limit = 56;
    partner.credit_delay = 3;
    partner.delay_low = 16;
    partner.delay_high = 48;
    partner.contiguous = 1;
    fabric.ready_percent = 100;
    keystream.fill_target = 64;
    keystream.auto_fill = 1;
    power_up();
    configure();
    wait_free_tags(32);

    // Offer a write and a read in turn, as fast as the block takes them
    traffic_read_percent = 50;
    traffic_write_percent = 50;
    traffic_config_percent = 0;
    traffic_depth = 4;
    traffic_alternate = 1;
    traffic_on = 1;
    $display("bench: workload warm-up");
    cycles(600);
    partner.measure_writes = 1;
    fabric.measure_reads = 1;
    window_start = core_cycle;
    $display("bench: workload measured from cycle %0d", window_start);
    cycles(3000);
    partner.measure_writes = 0;
    fabric.measure_reads = 0;
    traffic_on = 0;
    $display("bench: workload drain");
    wait_quiet();
    check_registers(1);

    write_interval = partner.write_headers > 1 ? real'(partner.write_last - partner.write_first) / real'(partner.write_headers - 1) : 0.0;
    read_interval = fabric.read_done_count > 1 ? real'(fabric.last_read_done - fabric.read_done_first) / real'(fabric.read_done_count - 1) : 0.0;
    $display("bench: %0d writes and %0d read responses in the window, %0d latency samples",
             partner.write_headers, fabric.read_done_count, model.latency_samples);
    $display("bench: request channel held %0d of %0d cycles, transmit credits short %0d, no free tag %0d",
             fabric.held_cycles, fabric.window_cycles, partner.credit_short_cycles, partner.no_tag_cycles);
    $display("FIGURE write_interval_cycles %0.2f", write_interval);
    $display("FIGURE read_interval_cycles %0.2f", read_interval);
    $display("FIGURE response_latency_cycles %0d", model.latency_max);
    if (model.latency_max > 5 || model.latency_samples == 0)
      report_error($sformatf("response latency %0d cycles over %0d responses, limit 5", model.latency_max, model.latency_samples));
    if (partner.write_headers < 100 || fabric.read_done_count < 100)
      report_error("workload window too thin to measure");
  endtask

  task automatic test_random();
    partner.credit_initial = 24 + random.range(0, 32);
    partner.credit_limit = 56;
    partner.credit_delay = random.range(1, 12);
    partner.delay_low = 2;
    partner.delay_high = 90;
    partner.contiguous = seed % 2;
    partner.gap_percent = 5;
    partner.fault_percent = 10;
    fabric.ready_percent = 65;
    fabric.request_gap_percent = 30;
    fabric.request_gap_high = 6;
    fabric.beat_gap_percent = 3;
    keystream.fill_target = 20 + random.range(0, 20);
    keystream.gap_percent = 20;
    keystream.auto_fill = 1;
    power_up();
    configure();
    traffic_read_percent = 50;
    traffic_write_percent = 40;
    traffic_config_percent = 10;
    traffic_depth = 3;
    traffic_on = 1;
    for (int phase = 0; phase < 4; phase++) begin
      $display("bench: random traffic, phase %0d", phase);
      cycles(900);
      $display("bench: link credits held at zero");
      partner.credit_hold = 1;
      cycles(350);
      partner.credit_hold = 0;
      $display("bench: fabric response held");
      fabric.ready_hold = 1;
      cycles(phase == 2 ? 400 : 120);
      fabric.ready_hold = 0;
    end
    traffic_on = 0;
    wait_quiet();
    check_registers(1);
    $display("bench: %0d responses with %0d faults, %0d checked reads, %0d link packets",
             partner.responses_sent, partner.faults_sent, model.responses_checked, model.packets_checked);
  endtask

  function automatic void flip_tag(response_packet packet);
    int bit_index;
    bit_index = random.range(0, 95);
    packet.tag_value[bit_index] = ~packet.tag_value[bit_index];
  endfunction

  function automatic void flip_cipher(response_packet packet);
    int block_index;
    int bit_index;
    block_index = random.range(0, 3);
    bit_index = random.range(0, 127);
    packet.cipher[block_index][bit_index] = ~packet.cipher[block_index][bit_index];
  endfunction

  // One read answered with chosen faults
  task automatic faulty_read(bit tag_fault, bit cipher_fault, bit [3:0] link_status, bit [3:0] kind);
    fabric_request request;
    read_record read;
    response_packet packet;
    request = read_request();
    send(request);
    claim_read(request, read);
    if (read == null) return;
    packet = partner.make_response(read, FAULT_NONE);
    if (tag_fault) flip_tag(packet);
    if (cipher_fault) flip_cipher(packet);
    packet.link_status = link_status;
    packet.kind = kind;
    partner.queue_packet(packet);
    if (kind != KIND_RESPONSE) begin
      cycles(20);
      partner.respond(read, FAULT_NONE);
    end
  endtask

  task automatic test_errors();
    keystream.auto_fill = 1;
    partner.response_hold = 1;
    power_up();
    configure();
    wait_free_tags(16);
    $display("bench: tag-check failures, link errors and poison");
    faulty_read(0, 0, 0, KIND_RESPONSE);
    faulty_read(1, 0, 0, KIND_RESPONSE);
    faulty_read(0, 1, 0, KIND_RESPONSE);
    faulty_read(1, 1, 0, KIND_RESPONSE);
    faulty_read(0, 0, 4'h1, KIND_RESPONSE);
    faulty_read(0, 0, 4'hf, KIND_RESPONSE);
    faulty_read(1, 0, 4'h5, KIND_RESPONSE);
    faulty_read(0, 0, 0, 4'h0);
    faulty_read(0, 0, 0, 4'h7);
    wait_quiet();
    check_registers(1);

    $display("bench: responses disabled");
    enable(2'b01);
    faulty_read(0, 0, 0, KIND_RESPONSE);
    faulty_read(1, 0, 0, KIND_RESPONSE);
    faulty_read(0, 1, 0, KIND_RESPONSE);
    faulty_read(0, 0, 4'h2, KIND_RESPONSE);
    wait_quiet();
    enable(2'b11);

    $display("bench: faults on back-to-back responses");
    partner.response_hold = 0;
    partner.fault_percent = 60;
    partner.delay_low = 30;
    partner.delay_high = 40;
    for (int i = 0; i < 24; i++) begin
      send(read_request());
      if (i % 3 == 0) send(write_request());
    end
    wait_quiet();
    partner.fault_percent = 0;

    // Bursts 2 and 3 meet fabric back-pressure, under which the link rate depends on the draw of
    // fab_rsp_ready, so the fabric output is checked cycle by cycle there instead
    $display("bench: responses every 5 cycles from a partner that returns credits at once");
    partner.credit_delay = 0;
    partner.contiguous = 1;
    partner.gap_percent = 0;
    partner.delay_low = 1;
    partner.delay_high = 1;
    for (int burst = 0; burst < 4; burst++) begin
      longint sent_before;
      longint close_before;
      int first_before;
      int waiting_before;
      wait_free_tags(14);
      partner.response_hold = 1;
      partner.fault_percent = (burst % 2) * 30;
      partner.only_fault = FAULT_TAG;
      fabric.ready_percent = burst < 2 ? 100 : 60;
      for (int i = 0; i < 14; i++) send(read_request());
      wait_answers();
      while (model.tx_expect.size() > 0) cycles(1);
      sent_before = partner.responses_sent;
      close_before = partner.close_headers;
      first_before = model.output_first_checked;
      waiting_before = model.output_waiting_checked;
      model.output_watch = burst >= 2;
      partner.response_hold = 0;
      wait_quiet();
      model.output_watch = 0;
      $display("bench: burst %0d, %0d responses, %0d of them 5 cycles after the one before",
               burst, partner.responses_sent - sent_before, partner.close_headers - close_before);
      if (burst < 2) begin
        if (partner.close_headers - close_before < 3) report_error("responses did not reach the full link rate");
      end else begin
        $display("bench: burst %0d under back-pressure, %0d first beats due in cycle 5 and %0d cycles with ready high and a beat waiting, checked",
                 burst, model.output_first_checked - first_before, model.output_waiting_checked - waiting_before);
        if (model.output_first_checked == first_before || model.output_waiting_checked == waiting_before)
          report_error("back-pressured burst gave the fabric output check nothing to check");
      end
    end
    partner.fault_percent = 0;
    partner.only_fault = FAULT_NONE;
    fabric.ready_percent = 100;

    $display("bench: back-to-back reads while responses arrive every 5 cycles");
    keystream.fill_target = 64;
    for (int burst = 0; burst < 3; burst++) begin
      wait_free_tags(40);
      partner.response_hold = 1;
      for (int i = 0; i < 12; i++) send(read_request());
      wait_answers();
      while (model.tx_expect.size() > 0) cycles(1);
      partner.response_hold = 0;
      cycles(2 + burst);
      for (int i = 0; i < 24; i++) send(read_request());
      wait_quiet();
    end
    keystream.fill_target = 32;

    $display("bench: bad opcodes");
    for (int op = 0; op < 16; op++) begin
      if (op != OP_READ && op != OP_WRITE && op != OP_CONFIG_WRITE && op != OP_CONFIG_READ)
        send(make_request(4'(op), pick_address()));
    end
    send(read_request());
    send(write_request());
    wait_quiet();
    check_registers(1);
  endtask

  task automatic test_config();
    fabric_request request;
    read_record read;
    block_t value;
    keystream.auto_fill = 1;
    power_up();
    wait_free_tags(8);
    wait_quiet();

    $display("bench: registers before the key");
    check_registers(1);
    send(config_write(REG_CONTROL, 1));
    send(config_write(REG_CONTROL, 2));
    send(config_write(REG_CONTROL, 3));
    send(config_write(REG_CONTROL, 0));
    send(config_read(REG_CONTROL, 1));

    $display("bench: requests while disabled");
    send(read_request());
    send(write_request());
    send(read_request());
    send(write_request());
    wait_quiet();
    check_registers(1);

    $display("bench: bad registers");
    send(config_read(REG_HASH_KEY, 0));
    for (int r = 2; r < 256; r++) begin
      if (r == REG_STATUS || (r >= REG_COUNTER_FIRST && r <= REG_COUNTER_LAST)) send(config_write(8'(r), random.block()));
      else if (r < 8 || r == 8'h0f || r == 8'h18 || r == 8'h20 || r == 8'h80 || r == 8'hff) begin
        send(config_write(8'(r), random.block()));
        send(config_read(8'(r), 0));
      end
    end
    wait_answers();

    $display("bench: key, then enables during the schedule");
    send(config_write(REG_HASH_KEY, random.block()));
    send(config_write(REG_CONTROL, 3));
    wait_answers();
    send(config_read(REG_STATUS, 0));
    wait_answers();
    cycles(KEY_SCHEDULE_CYCLES + 8);
    send(config_read(REG_STATUS, 0));
    enable(2'b11);
    value = random.block();
    value[1:0] = 2'b11;
    send(config_write(REG_CONTROL, value));
    send(config_read(REG_CONTROL, 0));
    send(config_write(REG_HASH_KEY, random.block()));
    wait_answers();

    $display("bench: enables changed between back-to-back requests");
    for (int i = 0; i < 3; i++) begin
      send(config_write(REG_CONTROL, 0));
      send(read_request());
      send(write_request());
      send(config_write(REG_CONTROL, 1));
      send(read_request());
      send(write_request());
      send(config_write(REG_CONTROL, 3));
      send(write_request());
      send(read_request());
    end
    wait_quiet();
    check_registers(1);

    $display("bench: subkey write straight after a write");
    send(write_request());
    send(config_write(REG_CONTROL, 0));
    send(config_write(REG_HASH_KEY, random.block()));
    wait_quiet();
    load_key(random.block());
    enable(2'b11);
    for (int i = 0; i < 6; i++) send(write_request());
    send(read_request());
    wait_quiet();

    $display("bench: subkey write during outstanding reads");
    partner.response_hold = 1;
    request = read_request();
    send(request);
    send(read_request());
    send(read_request());
    claim_read(request, read);
    send(config_write(REG_CONTROL, 0));
    send(config_write(REG_HASH_KEY, random.block()));
    send(config_read(REG_STATUS, 0));
    wait_answers();
    if (read != null) partner.respond(read, FAULT_NONE);
    partner.response_hold = 0;
    wait_quiet();
    check_registers(1);

    $display("bench: back-to-back subkey writes, the second refused during the key schedule");
    for (int round = 0; round < 3; round++) begin
      fabric_request key_first;
      fabric_request key_second;
      fabric_request status;
      wait_quiet();
      cycles(KEY_SCHEDULE_CYCLES + 8);
      key_first = config_write(REG_HASH_KEY, random.block());
      key_second = config_write(REG_HASH_KEY, random.block());
      status = config_read(REG_STATUS, 0);
      send(key_first);
      if (round > 0) begin
        wait_answers();
        cycles(round * 4);
      end
      send(key_second);
      send(status);
      wait_answers();
      $display("bench: second subkey accepted %0d cycles after the first was answered: status %0d, then key ready %0d",
               key_second.accept_cycle - key_first.answer_cycle, key_second.answer_status, status.answer_data[0]);
      if (key_first.answer_status != ST_OK) report_error("first subkey write refused on a quiet block");
      if (key_second.answer_status != ST_BUSY && key_second.accept_cycle <= key_first.answer_cycle)
        report_error("second subkey write not refused, though it came before the first was answered");
      cycles(KEY_SCHEDULE_CYCLES + 8);
      send(config_read(REG_STATUS, 0));
      enable(2'b11);
      for (int i = 0; i < 4; i++) begin
        send(write_request());
        send(read_request());
      end
      wait_quiet();
      enable(2'b00);
    end
    check_registers(1);

    $display("bench: a second subkey during the key schedule");
    send(config_write(REG_HASH_KEY, random.block()));
    send(config_write(REG_HASH_KEY, random.block()));
    wait_answers();
    cycles(KEY_SCHEDULE_CYCLES + 8);
    enable(2'b11);
    for (int i = 0; i < 8; i++) begin
      send(write_request());
      send(read_request());
    end
    wait_quiet();
    check_registers(1);
  endtask

  task automatic test_duplicates();
    fabric_request request;
    read_record first;
    read_record second;
    response_packet saved;
    response_packet copy;
    int unknown_tag;
    keystream.auto_fill = 1;
    partner.response_hold = 1;
    power_up();
    configure();
    wait_free_tags(16);

    $display("bench: duplicate while the first response is held");
    request = read_request();
    send(request);
    claim_read(request, first);
    if (first == null) return;
    keystream.reserved_tags[first.tag] = 1;
    fabric.ready_hold = 1;
    saved = partner.make_response(first, FAULT_NONE);
    partner.queue_packet(saved);
    partner.queue_packet(saved);
    cycles(40);
    fabric.ready_hold = 0;
    wait_answers();
    cycles(30);

    $display("bench: late duplicate after the tag is free");
    partner.queue_packet(saved);
    cycles(30);

    $display("bench: response for an unknown tag");
    unknown_tag = -1;
    for (int t = 0; t < TAGS && unknown_tag < 0; t++)
      if (!keystream.reserved_tags[t] && model.tag_refillable(t) && model.pending[t] == null) unknown_tag = t;
    if (unknown_tag >= 0) begin
      keystream.reserved_tags[unknown_tag] = 1;
      copy = partner.make_response(first, FAULT_NONE);
      copy.tag = 8'(unknown_tag);
      partner.queue_packet(copy);
      cycles(30);
    end

    $display("bench: duplicates of out-of-order responses");
    request = read_request();
    send(request);
    claim_read(request, first);
    request = read_request();
    send(request);
    claim_read(request, second);
    if (first != null && second != null) begin
      response_packet packet_first;
      response_packet packet_second;
      packet_first = partner.make_response(first, FAULT_NONE);
      packet_second = partner.make_response(second, FAULT_NONE);
      partner.queue_packet(packet_second);
      partner.queue_packet(packet_second);
      partner.queue_packet(packet_first);
      partner.queue_packet(packet_second);
      partner.queue_packet(packet_first);
    end
    wait_answers();
    cycles(60);

    $display("bench: duplicates straight after their responses");
    partner.response_hold = 0;
    partner.fault_percent = 100;
    partner.only_fault = FAULT_DUPLICATE;
    for (int i = 0; i < 40; i++) send(read_request());
    wait_quiet();
    partner.fault_percent = 0;
    partner.response_hold = 1;

    $display("bench: wrong kind, then the response");
    faulty_read(0, 0, 0, 4'h4);

    $display("bench: response with another sequence number");
    request = read_request();
    send(request);
    claim_read(request, first);
    if (first != null) begin
      partner.respond(first, FAULT_SEQUENCE);
      if (model.stepping_a1) begin
        cycles(40);
        partner.respond(first, FAULT_NONE);
      end
    end
    partner.response_hold = 0;
    for (int i = 0; i < 12; i++) begin
      send(read_request());
      send(write_request());
    end
    wait_quiet();
    check_registers(1);

    // Every tag, in halves by tag bit 1 and then by bit 2, so a tag's neighbours in the other half are empty
    $display("bench: every tag read with a duplicate response while its next set waits");
    keystream.auto_fill = 0;
    wait_keystream_drained();
    use_free_tags();
    wait_quiet();
    partner.delay_low = 2;
    partner.delay_high = 4;
    partner.fault_percent = 100;
    partner.only_fault = FAULT_DUPLICATE;
    for (int sweep = 0; sweep < 4; sweep++) begin
      tag_sweep(1 + sweep / 2, (sweep < 2) ? sweep : 3 - sweep);
      wait_quiet();
      check_registers(1);
    end
    partner.fault_percent = 0;
    partner.only_fault = FAULT_NONE;
  endtask

  // Fill the tags of one half, queue a second set for each in the order reads take them,
  // then read them one at a time, so each second set waits at the FIFO head for its tag
  task automatic tag_sweep(int tag_bit, int half);
    int tags[$];
    int taken[$];
    int write_tag;
    int read_tag;
    int next;
    int passes;
    int waited;
    $display("bench: tag sweep over bit %0d = %0d", tag_bit, half);
    tags.delete();
    for (int t = 0; t < TAGS; t++) if (((t >> tag_bit) & 1) == half) tags.push_back(t);
    foreach (tags[i]) keystream.push_set(8'(tags[i]));
    wait_keystream_drained();

    // Order the reads' tags: the oldest is held for writes and taken by the read that
    // has passed over it 64 times, and the next off the list is then held for writes
    taken.delete();
    write_tag = tags[0];
    read_tag = tags[1];
    next = 2;
    passes = 0;
    for (int i = 1; i < tags.size(); i++) begin
      if (passes == HELD_AGE_LIMIT) begin
        taken.push_back(write_tag);
        write_tag = tags[next++];
        passes = 0;
      end else begin
        taken.push_back(read_tag);
        if (next < tags.size()) read_tag = tags[next++];
        passes++;
      end
    end

    // Queue the second sets in that order, the tag left for writes last
    foreach (taken[i]) keystream.push_set(8'(taken[i]));
    keystream.push_set(8'(write_tag));

    for (int i = 1; i < tags.size(); i++) begin
      send(read_request());
      waited = 0;
      while ((fabric.queued() > 0 || model.reads_outstanding() > 0 || !partner.quiet() || !model.idle()) && waited < 2000) begin
        cycles(1);
        waited++;
      end
      if (waited >= 2000) begin
        report_error($sformatf("read %0d of the tag sweep not answered", i));
        return;
      end
      cycles(FILL_LATENCY);
    end

    // A write frees the tag held for writes, then writes use up the refilled ones
    use_free_tags();
    wait_keystream_drained();
    use_free_tags();
  endtask

  task automatic test_wait_limit();
    fabric_request blocked;
    fabric_request behind;
    longint answer_cycle;
    int packets_before;
    keystream.auto_fill = 0;
    partner.response_hold = 1;
    partner.credit_initial = 16;
    power_up();
    configure();

    $display("bench: keystream stopped, tags run out");
    for (int t = 0; t < 4; t++) keystream.push_set(8'(40 + t));
    wait_free_tags(4);
    cycles(FILL_LATENCY + 8);
    for (int i = 0; i < 4; i++) send(read_request());
    wait_answers();
    while (model.tx_expect.size() > 0) cycles(1);
    blocked = read_request();
    blocked.expect_timeout = 1;
    send(blocked);
    behind = config_read(REG_STATUS, 0);
    send(behind);
    while (behind.accept_cycle < 0 || model.onebeat.size() > 1) cycles(1);
    answer_cycle = core_cycle;
    $display("bench: blocked read answered after %0d cycles", answer_cycle - blocked.accept_cycle);
    if (answer_cycle - blocked.accept_cycle < WAIT_LIMIT || answer_cycle - blocked.accept_cycle > WAIT_LIMIT + 64)
      report_error($sformatf("TIMEOUT after %0d cycles, limit %0d", answer_cycle - blocked.accept_cycle, WAIT_LIMIT));

    $display("bench: write dropped at the wait limit");
    blocked = write_request();
    blocked.expect_timeout = 1;
    send(blocked);
    behind = config_read(REG_COUNTER_FIRST + CNT_WRITES_DROPPED, 0);
    send(behind);
    wait_answers(WAIT_LIMIT + 2000);
    $display("bench: configuration read behind the write answered %0d cycles after its first beat", core_cycle - blocked.first_beat_cycle);
    if (core_cycle - blocked.first_beat_cycle < WAIT_LIMIT)
      report_error("configuration read passed a blocked write");

    $display("bench: responses released, keystream back");
    partner.response_hold = 0;
    keystream.auto_fill = 1;
    wait_quiet();
    check_registers(1);

    $display("bench: write waits for transmit credits");
    partner.credit_hold = 1;
    wait_free_tags(8);
    while (model.tx_credits > 5) begin
      send(read_request());
      wait_answers();
      while (model.tx_expect.size() > 0) cycles(1);
    end
    packets_before = model.packets_checked;
    blocked = write_request();
    send(blocked);
    cycles(300);
    if (model.packets_checked != packets_before) report_error("write left without credits for its whole packet");
    partner.credit_hold = 0;
    wait_quiet();

    $display("bench: write dropped waiting for credits");
    partner.credit_hold = 1;
    while (model.tx_credits > 5) begin
      send(read_request());
      wait_answers();
      while (model.tx_expect.size() > 0) cycles(1);
    end
    cycles(8);
    blocked = write_request();
    blocked.expect_timeout = 1;
    send(blocked);
    send(config_read(REG_STATUS, 0));
    wait_answers(WAIT_LIMIT + 2000);
    partner.credit_hold = 0;
    send(write_request());
    send(read_request());
    wait_quiet();
    check_registers(1);
  endtask

  // Reset mid-traffic, then prove the state with exact reads and traffic
  task automatic recover(string what);
    wait_answers();
    wait_quiet();
    check_registers(1);
    configure();
    for (int i = 0; i < 6; i++) begin
      send(write_request());
      send(read_request());
    end
    wait_quiet();
    check_registers(1);
    $display("bench: after %s, %s", what, model.describe_candidates());
  endtask

  // Write on every free tag, one at a time, so the first write settles an open fill order
  task automatic use_free_tags();
    int waited;
    while (model.free_count_high() > 0) begin
      send(write_request());
      waited = 0;
      while ((fabric.queued() > 0 || model.tx_expect.size() > 0 || model.write_open) && waited < 2000) begin
        cycles(1);
        waited++;
      end
      if (waited >= 2000) begin
        report_error($sformatf("write did not leave, %s", model.describe_candidates()));
        return;
      end
    end
  endtask

  // Prove the tags with a fresh set and a write on each free tag
  task automatic prove_tags(bit [7:0] tag);
    configure();
    keystream.push_set(tag);
    wait_keystream_drained();
    use_free_tags();
    wait_quiet();
    check_registers(1);
  endtask

  // Wait for a falling clk_core edge from which core_reset(length), one more cycle and ks_reset
  // have rst_ks_n first sampled low 350 to 600 ps after the third clk_core edge at which
  // rst_core_n is high. ks_reset requests at the next clk_ks fall, and the keystream source
  // drives rst_ks_n low at the rise after it, which is 1667 ps before the first low sample.
  task automatic wait_late_clear_phase(int length);
    longint period;
    longint released;
    longint last_fall;
    longint request;
    longint offset;
    period = longint'(core_low_ps + core_high_ps);
    do begin
      cycles(1);
      released = longint'($realtime / 1ps) + longint'(length + 1) * period;
      last_fall = longint'(clk_ks_fall_time / 1ps);
      request = last_fall + 1111 * ((released + period - last_fall) / 1111 + 1);
      offset = request + 1667 - (released + longint'(core_low_ps) + 2 * period);
    end while (offset < 350 || offset > 600);
  endtask

  // Complete a set in the first cycles after a core reset, with the first beat of its tag's next
  // set behind it, and empty the FIFO by a keystream reset that falls just after the release.
  // The clear then reaches the core side in the cycle after that beat parks at the head, while the
  // link is idle. A cycle earlier the beat is still in the FIFO, and a cycle later the tag's move
  // to the request path opens the tag tracker's clock gate anyway.
  task automatic late_fifo_clear();
    int tags[$];
    int tag;
    fabric_request first;
    real period;
    real offset;

    // Queue a set and one more beat behind the held tag
    fill_in_order(1, tags);
    tag = tags[0];
    keystream.push_set(8'(tag));
    keystream.push(8'(tag), 0);
    while (keystream.queued() > 0) ks_cycles(1);
    cycles(FILL_LATENCY);

    // Reset the core, then the keystream side
    wait_late_clear_phase(8);
    core_reset(8, 0);
    cycles(1);
    ks_reset(8, 2);

    // Check the phase and the state after the resets
    period = real'(core_low_ps + core_high_ps);
    offset = (ks_fall_time + 1111ps - core_rise_time) / 1ps - real'(core_low_ps) - 2.0 * period;
    $display("bench: rst_ks_n first sampled low %0.0f ps after the third clk_core edge with rst_core_n high", offset);
    if (offset <= 0.0 || offset >= period)
      report_error($sformatf("rst_ks_n first sampled low %0.0f ps after the third clk_core edge with rst_core_n high, expected within a cycle", offset));
    wait_answers();
    wait_quiet();
    check_registers(1);

    // Check that the set reached its tag and that the clear dropped the beat behind it
    configure();
    first = write_request();
    send(first);
    expect_tag(first, tag, "first write after the FIFO clear");
    wait_quiet();
    keystream.push(8'(tag), 2);
    keystream.push(8'(tag), 4);
    wait_keystream_drained();
    wait_quiet();
    check_registers(1);
    $display("bench: after the late FIFO clear, %s", model.describe_candidates());
    if (model.free_count_high() > 0) report_error("the FIFO clear did not drop the beat that waited behind the set");
  endtask

  task automatic test_resets_alone();
    int pointer;
    keystream.auto_fill = 0;
    keystream.fill_target = 24;
    power_up();

    // Both pointers start at zero after the power-up reset
    $display("bench: each reset alone with the keystream FIFO empty at a nonzero pointer");
    pointer = 0;
    for (int step = 0; step < 8; step++) begin
      int extra;
      bit [7:0] tag;
      tag = 8'(60 + step);
      extra = random.range(0, 5);
      while ((pointer + extra + 3) % 8 == 0) extra++;
      for (int i = 0; i < extra; i++) keystream.push(tag, 1);
      keystream.push_set(tag);
      pointer = (pointer + extra + 3) % 16;
      wait_keystream_drained();
      cycles(FILL_LATENCY);
      if (step % 2 == 0) begin
        $display("bench: core reset alone, FIFO pointer %0d", pointer);
        core_reset(8);
      end else begin
        $display("bench: keystream reset alone, FIFO pointer %0d", pointer);
        keystream.offer_at_release = 1;
        keystream.push_set(8'(80 + step));
        pointer = (pointer + 3) % 16;
        ks_reset(8);
        if (keystream.offer_at_release) report_error("no keystream beat offered in the first cycle after the reset");
      end
      wait_answers();
      wait_quiet();
      check_registers(1);
      prove_tags(8'(100 + step));
      pointer = (pointer + 3) % 16;
    end

    $display("bench: one transmit credit, given in the first cycle the partner may");
    partner.credit_initial = 1;
    core_reset(8, 0);
    cycles(40);
    $display("bench: link_rx_credit first seen in cycle %0d, transmit credit given in cycle %0d",
             partner.first_rx_credit_cycle, partner.first_grant_cycle);
    if (partner.first_grant_cycle < 0 || partner.first_grant_cycle != partner.first_rx_credit_cycle)
      report_error("partner did not give its first credit as soon as it saw link_rx_credit");
    wait_quiet();
    check_registers(1);
    configure();
    keystream.push_set(8'd90);
    wait_keystream_drained();
    send(read_request());
    partner.credit_initial = 32;
    partner.credit_pool += 31;
    wait_quiet();
    check_registers(1);

    keystream.auto_fill = 1;
    configure();

    $display("bench: core reset in mid-traffic, with ready, a receive credit and a valid output high");
    traffic_on = 1;
    cycles(400);
    core_reset(8, 1, 0, 1);
    recover("core reset");

    $display("bench: core reset while hashed writes wait for credits");
    partner.credit_hold = 1;
    traffic_read_percent = 10;
    traffic_write_percent = 90;
    traffic_config_percent = 0;
    traffic_on = 1;
    cycles(300);
    core_reset(8);
    partner.credit_hold = 0;
    traffic_read_percent = 50;
    traffic_write_percent = 45;
    traffic_config_percent = 5;
    recover("core reset with writes waiting");

    $display("bench: keystream reset in mid-traffic");
    traffic_on = 1;
    cycles(300);
    ks_reset(8);
    cycles(200);
    traffic_on = 0;
    recover("keystream reset");

    // Beats behind a free tag wait at the FIFO head through the first edge, so none may be lost
    $display("bench: core reset with beats waiting behind a free tag at the keystream FIFO head");
    keystream.auto_fill = 0;
    wait_keystream_drained();
    for (int round = 0; round < 2; round++) begin
      int tags[$];
      int spare;
      use_free_tags();
      wait_quiet();
      fill_in_order(3, tags);
      spare = -1;
      for (int t = TAGS - 1; t >= 0; t--) if (model.tag_refillable(t)) spare = t;
      if (round == 0) begin
        keystream.push(8'(tags[2]), 2);
        keystream.push(8'(tags[2]), 4);
      end else begin
        keystream.push_set(8'(tags[2]));
      end
      keystream.push_set(8'(spare));
      while (keystream.queued() > 0) ks_cycles(1);
      cycles(FILL_LATENCY);
      core_reset(8, 0);
      wait_quiet();
      check_registers(1);
      $display("bench: %s", model.describe_candidates());
      configure();
      use_free_tags();
      wait_quiet();
      check_registers(1);
    end

    $display("bench: core reset at each cycle of a keystream transfer");
    keystream.auto_fill = 0;
    for (int delay = 0; delay < 12; delay++) begin
      longint accepted_before;
      wait_quiet();
      accepted_before = keystream.accepted;
      keystream.push_set(8'(100 + delay));
      while (keystream.accepted < accepted_before + 3) cycles(1);
      cycles(delay);
      core_reset(8, delay % 2);
      wait_answers();
      wait_quiet();
      check_registers(1);
      if (model.candidates.size() > 1) $display("bench: %s", model.describe_candidates());
    end

    $display("bench: keystream reset at each cycle of a keystream transfer");
    for (int delay = 0; delay < 8; delay++) begin
      longint accepted_before;
      accepted_before = keystream.accepted;
      keystream.push_set(8'(120 + delay));
      while (keystream.accepted < accepted_before + 1) ks_cycles(1);
      ks_cycles(delay);
      ks_reset(8);
      wait_quiet();
      check_registers(1);
      if (model.candidates.size() > 1) $display("bench: %s", model.describe_candidates());
    end
    keystream.auto_fill = 1;
    recover("keystream resets");

    $display("bench: keystream reset just after a core reset, with a beat waiting at the keystream FIFO head");
    keystream.auto_fill = 0;
    wait_keystream_drained();
    use_free_tags();
    wait_quiet();
    late_fifo_clear();
    keystream.auto_fill = 1;
    recover("a keystream reset just after a core reset");

    $display("bench: %0d core resets asserted with fab_req_ready, link_rx_credit and a valid output high", checks.resets_all_high);
    if (checks.resets_all_high == 0) report_error("no core reset was asserted with fab_req_ready, link_rx_credit and a valid output high");
  endtask

  task automatic test_resets_both();
    keystream.auto_fill = 1;
    keystream.fill_target = 24;
    power_up();
    configure();

    $display("bench: both resets together in mid-traffic");
    traffic_on = 1;
    cycles(400);
    fork
      ks_reset(10, 1);
      core_reset(12);
    join
    recover("both resets");

    $display("bench: resets that meet briefly");
    for (int overlap = -1; overlap < 3; overlap++) begin
      traffic_on = 1;
      cycles(200);
      fork
        core_reset(9);
        begin
          cycles(8 - overlap);
          ks_reset(8, 2);
        end
      join
      traffic_on = 0;
      wait_answers();
      wait_quiet();
      check_registers(1);
      configure();
      traffic_on = 1;
      cycles(100);
      fork
        ks_reset(8);
        begin
          ks_cycles(8 - overlap);
          core_reset(8, 1, 2);
        end
      join
      traffic_on = 0;
      recover($sformatf("resets meeting by %0d", overlap));
    end

    // Empty every tag, so the sets below are the only pads
    keystream.auto_fill = 0;
    wait_keystream_drained();
    use_free_tags();
    wait_quiet();

    $display("bench: resets that overlap briefly in both orders, with beats held in the FIFO or none");
    for (int order = 0; order < 2; order++) begin
      for (int delay = 1; delay <= 9; delay++) begin
        bit hold;
        hold = (delay + order) % 2;
        // Held beats wait behind the free tag 210, and each one is discarded once it is applied
        if (hold) begin
          keystream.push_set(8'd210);
          wait_keystream_drained();
          keystream.push(8'd210, 2);
          keystream.push(8'd210, 4);
          keystream.push(8'd210, 1);
          keystream.push(8'd212, 2);
          keystream.push(8'd212, 4);
          keystream.push(8'd212, 3);
          cycles(60);
        end
        keystream.offer_at_release = 1;
        keystream.push_set(8'd211);
        if (order == 0) begin
          fork
            core_reset(9);
            begin
              cycles(delay);
              ks_reset(8, 2);
            end
          join
        end else begin
          fork
            ks_reset(8);
            begin
              ks_cycles(delay);
              core_reset(8, 1, 2);
            end
          join
        end
        cycles(1);
        $display("bench: %0s first, overlap %0.3f ns, %0s beats held",
                 order == 0 ? "rst_core_n" : "rst_ks_n", reset_overlap_ns(), hold ? "six" : "no");
        if (keystream.offer_at_release) report_error("no keystream beat offered in the first cycle after the reset");
        wait_answers();
        wait_quiet();
        check_registers(1);
        configure();
        use_free_tags();
        wait_quiet();
        check_registers(1);
      end
    end
  endtask

  task automatic test_idle();
    fabric_request request;
    read_record read;
    int start;
    int lone_tag;
    keystream.auto_fill = 1;
    partner.response_hold = 1;
    power_up();
    configure();
    wait_free_tags(8);

    $display("bench: long idle before a response");
    request = read_request();
    send(request);
    claim_read(request, read);
    cycles(600);
    if (read != null) partner.respond(read, FAULT_NONE);
    wait_quiet();

    $display("bench: long idle before a request");
    cycles(700);
    send(write_request());
    cycles(500);
    send(read_request());
    partner.response_hold = 0;
    cycles(400);
    send(config_read(REG_STATUS, 0));
    wait_quiet();

    // Send the lone beat to an empty tag, since a beat for a tag in use or on the free list
    // waits at the FIFO head and holds back the refill behind it
    $display("bench: long idle before a keystream beat");
    keystream.auto_fill = 0;
    ks_cycles(600);
    lone_tag = -1;
    start = random.range(0, 255);
    for (int step = 0; step < TAGS && lone_tag < 0; step++) begin
      int t;
      t = (start + step) % TAGS;
      if (!keystream.reserved_tags[t] && model.tag_refillable(t)) lone_tag = t;
    end
    if (lone_tag < 0) report_error("no empty tag for the lone keystream beat");
    else keystream.push(8'(lone_tag), 0);
    ks_cycles(500);

    // Refill and read while the lone tag holds only positions 0 and 1, so that a keystream
    // stalled by the open set never goes quiet
    keystream.auto_fill = 1;
    for (int i = 0; i < 6; i++) send(read_request());
    wait_quiet();
    check_registers(1);
    if (lone_tag < 0) return;

    // Complete the lone tag's set and write until a write carries it, so its pads are checked
    $display("bench: positions 2 and 4 of tag %0d after the idle spell", lone_tag);
    keystream.auto_fill = 0;
    wait_keystream_drained();
    keystream.push(8'(lone_tag), 2);
    keystream.push(8'(lone_tag), 4);
    wait_keystream_drained();

    // A new set for the tag, now on the free list, waits at the FIFO head through the next spell
    $display("bench: long idle with a set for free tag %0d waiting at the keystream FIFO head", lone_tag);
    keystream.push_set(8'(lone_tag));
    while (keystream.queued() > 0) ks_cycles(1);
    cycles(600);
    if (model.queued_beats() != 3) report_error($sformatf("%0d keystream beats queued, expected the waiting set", model.queued_beats()));
    write_until_carried(lone_tag, "the lone beat's set");
    write_until_carried(lone_tag, "the set that waited at the FIFO head");
    keystream.auto_fill = 1;
    for (int i = 0; i < 6; i++) send(read_request());
    wait_quiet();
    check_registers(1);
  endtask

  // Send writes one at a time until one carries tag, while the block has tags to give
  task automatic write_until_carried(int tag, string what);
    fabric_request request;
    int writes;
    int waited;
    writes = 0;
    do begin
      request = write_request();
      send(request);
      writes++;
      waited = 0;
      while (request.link_tag < 0 && waited < 2000) begin
        cycles(1);
        waited++;
      end
      if (request.link_tag < 0) begin
        report_error($sformatf("write %0d toward tag %0d never left on the link", writes, tag));
        return;
      end
    end while (request.link_tag != tag && model.free_count_high() > 0);
    if (request.link_tag != tag)
      report_error($sformatf("no write carried tag %0d (%s) before the free list ran out", tag, what));
    else
      $display("bench: tag %0d (%s) carried by write %0d", tag, what, writes);
  endtask

  // Wait until the model has every pushed keystream beat in its tags
  task automatic wait_keystream_drained();
    int waited;
    waited = 0;
    while ((keystream.queued() > 0 || model.queued_beats() > 0) && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 4000) report_error($sformatf("keystream not drained: %0d beats to send, %0d queued", keystream.queued(), model.queued_beats()));
    cycles(8);
  endtask

  // Fill count empty tags in tag order, with nothing on the free list or held before.
  // The block holds the first for writes and the second for reads.
  task automatic fill_in_order(int count, output int tags[$]);
    tags.delete();
    for (int t = 0; t < TAGS && tags.size() < count; t++)
      if (model.tag_refillable(t)) tags.push_back(t);
    if (tags.size() < count) report_error($sformatf("only %0d empty tags, %0d needed", tags.size(), count));
    foreach (tags[i]) keystream.push_set(8'(tags[i]));
    wait_keystream_drained();
  endtask

  function automatic fabric_request spaced(fabric_request request, int spacing);
    request.spacing = spacing;
    return request;
  endfunction

  task automatic expect_tag(fabric_request request, int tag, string what);
    int waited;
    waited = 0;
    while (request.link_tag < 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (request.link_tag != tag)
      report_error($sformatf("%s (%s) carried tag %0d, expected %0d", what, request.describe(), request.link_tag, tag));
  endtask

  // Writes pass over the read tag, then a read follows the last write's final beat by gap cycles.
  // At the 64th write the read tag goes to writes and the next tag off the list becomes the read tag.
  // With no tag to spare the list runs empty at the last write, and the read tag goes to writes then.
  task automatic writes_then_read(int writes, int gap, bit no_spare);
    int tags[$];
    int fresh[$];
    fabric_request written[$];
    fabric_request read;
    fabric_request write;
    $display("bench: read %0d cycles after %0d writes, %0s", gap, writes, no_spare ? "free list empty" : "tags to spare");
    use_free_tags();
    wait_quiet();
    fill_in_order(no_spare ? writes + 1 : writes + 3, tags);
    for (int i = 0; i < writes; i++) begin
      written.push_back(spaced(write_request(), 10));
      send(written[i]);
    end
    read = spaced(read_request(), 4 + gap);
    write = spaced(write_request(), 10);
    send(read);
    send(write);

    // Writes take the write tag and then the list in order
    foreach (written[i]) expect_tag(written[i], tags[(i == 0) ? 0 : i + 1], $sformatf("write %0d", i + 1));
    if (no_spare) begin
      expect_tag(read, tags[1], "read after the list ran empty");
      fill_in_order(1, fresh);
      expect_tag(write, fresh[0], "write after the list ran empty");
    end else if (writes >= 64) begin
      expect_tag(read, tags[writes + 1], "read after the read tag aged");
      expect_tag(write, tags[1], "write after the read tag aged");
    end else begin
      expect_tag(read, tags[1], "read before the read tag aged");
      expect_tag(write, tags[writes + 1], "write before the read tag aged");
    end
    wait_quiet();
  endtask

  // Reads pass over the write tag, and the 65th takes it as the list runs empty.
  // The 66th follows by gap cycles, so with no gap it reaches the head in the cycle
  // in which the read tag would be handed to writes.
  task automatic reads_then_read(int gap);
    int tags[$];
    int fresh[$];
    fabric_request reads[$];
    fabric_request write;
    $display("bench: 66th read %0d cycles after the 65th, which takes the aged write tag", gap);
    use_free_tags();
    wait_quiet();
    fill_in_order(66, tags);
    for (int i = 0; i < 66; i++) begin
      reads.push_back(spaced(read_request(), (i < 65) ? 5 : 1 + gap));
      send(reads[i]);
    end
    write = spaced(write_request(), 10);
    send(write);
    for (int i = 0; i < 64; i++) expect_tag(reads[i], tags[i + 1], $sformatf("read %0d", i + 1));
    expect_tag(reads[64], tags[0], "read 65, on the aged write tag");
    expect_tag(reads[65], tags[65], "read 66");
    fill_in_order(1, fresh);
    expect_tag(write, fresh[0], "write after the list ran empty");
    wait_quiet();
  endtask

  // The 65th read takes the aged write tag, and the 67th finds no read tag held and takes the
  // next write tag while its pad lookup may still wait for its grant. A response header of the
  // same parity, decoded offset cycles after the 65th read was taken at the port, holds the
  // lookup back. The write behind them must not use the dropped pads.
  task automatic aged_take_meets_lookup(int offset, int third_spacing);
    int tags[$];
    fabric_request reads[$];
    fabric_request write;
    read_record answered;
    response_packet packet;
    $display("bench: 67th read %0d cycles after the 66th, response header sent %0d cycles after the 65th read",
             third_spacing, offset);
    use_free_tags();
    wait_quiet();
    fill_in_order(68, tags);
    partner.response_hold = 1;
    for (int i = 0; i < 67; i++) begin
      reads.push_back(spaced(read_request(), (i < 65) ? 5 : (i == 65) ? 1 : third_spacing));
      send(reads[i]);
    end
    write = spaced(write_request(), 10);
    send(write);

    // Take an early read of the parity of the next write tag out of the partner's schedule
    answered = null;
    for (int i = 1; i < 32 && answered == null; i++) begin
      if ((tags[i] % 2) != (tags[66] % 2)) continue;
      expect_tag(reads[i - 1], tags[i], $sformatf("read %0d", i));
      answered = partner.claim(8'(tags[i]));
    end
    if (answered == null) report_error("no outstanding read of the next write tag's parity");

    // Send its response at the chosen cycle
    while (reads[64].accept_cycle < 0) cycles(1);
    while (core_cycle < reads[64].accept_cycle + offset) cycles(1);
    if (answered != null) begin
      packet = partner.make_response(answered, FAULT_NONE);
      partner.queue_packet(packet);
    end
    expect_tag(reads[64], tags[0], "read 65, on the aged write tag");
    expect_tag(reads[65], tags[65], "read 66");
    partner.response_hold = 0;
    wait_quiet();
  endtask

  // Protocol model counterexamples, each with the rule that closed it
  task automatic test_protocol();
    fabric_request first;
    fabric_request second;
    read_record read;
    keystream.auto_fill = 0;
    keystream.restart = 1;
    power_up();
    configure();

    $display("bench: keystream resets after a position-2 and a position-0 handshake");
    keystream.restart_fresh = 1;
    for (int round = 0; round < 4; round++) begin
      bit [7:0] tag;
      tag = 8'(20 + round);
      if (round % 2 == 0) begin
        keystream.cut_after(tag, 2, 8 + 2 * round);
        keystream.cut_after(tag, 0);
      end else begin
        keystream.cut_after(tag, 0, 8 + 2 * round);
        keystream.cut_after(tag, 2);
      end
      keystream.push_set(tag);
      wait_free_tags(1);
      if (keystream.cuts.size() != 0) report_error($sformatf("tag %0d set was not cut twice", tag));
      $display("bench: tag %0d filled after two cuts, %s", tag, model.describe_candidates());
      send(write_request());
      wait_quiet();
      check_registers(1);
    end
    keystream.restart_fresh = 0;

    $display("bench: fill of one tag meets the lookup of another of the same parity");
    for (int pair = 0; pair < 2; pair++) begin
      for (int gap = 0; gap <= 6; gap++) begin
        keystream.push_set(8'(pair));
        keystream.pause(gap);
        keystream.push_set(8'(pair + 2));
        wait_free_tags(2);
        send(write_request());
        send(write_request());
        wait_quiet();
      end
      check_registers(1);
    end

    $display("bench: a second set for a free tag waits until a read has used it");
    partner.response_hold = 1;
    keystream.push_set(8'd40);
    wait_keystream_drained();
    keystream.push_set(8'd40);
    keystream.push_set(8'd41);
    cycles(60);
    first = read_request();
    send(first);
    claim_read(first, read);
    second = read_request();
    send(second);
    cycles(300);
    if (second.accept_cycle < 0 || model.tx_expect.size() != 1)
      report_error("second read did not wait for the refill of the only tag");
    if (read != null) partner.respond(read, FAULT_NONE);
    partner.response_hold = 0;
    wait_quiet();
    check_registers(1);

    $display("bench: a second set for a free tag waits until a write has used it");
    keystream.push_set(8'd50);
    wait_keystream_drained();
    keystream.push_set(8'd50);
    keystream.push_set(8'd51);
    cycles(60);
    send(config_read(REG_STATUS, 1));
    wait_answers();
    for (int i = 0; i < 3; i++) send(write_request());
    wait_quiet();
    check_registers(1);

    $display("bench: a read meets the hand-over of the read tag to writes");
    for (int gap = 0; gap < 4; gap++) writes_then_read(64, gap, 0);
    writes_then_read(63, 0, 0);
    for (int gap = 0; gap < 2; gap++) writes_then_read(3, gap, 1);
    for (int gap = 0; gap < 3; gap++) reads_then_read(gap);

    $display("bench: a read takes the next write tag after an aged take, while its pad lookup waits");
    for (int spacing = 2; spacing <= 3; spacing++)
      for (int offset = 0; offset < 8; offset++) aged_take_meets_lookup(offset, spacing);

    $display("bench: a read takes the write tag while the next tag's set completes");
    begin
      int outcomes [4];
      foreach (outcomes[i]) outcomes[i] = 0;
      for (int step = 0; step < 24; step++) begin
        int outcome;
        read_meets_fill(8 + step / 6, step % 6, outcome);
        outcomes[outcome]++;
      end
      $display("bench: read meeting a fill, next tag taken by the read %0d times, put in the read slot at the take %0d, in the write slot %0d, other %0d",
               outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    end
    use_free_tags();
    wait_quiet();
    check_registers(1);
  endtask

  // Only the write tag W is held when a read is offered, delay cycles after the first keystream
  // beat of new tags T and U, and T's last beat follows after pause clk_ks cycles. T then becomes
  // the read tag before the read's take, goes to the read slot in the cycle of the take, or goes
  // to the write slot after it. U's last beat follows T's at once, so that U can fill the write
  // slot in the middle case before T would be handed over to writes.
  task automatic read_meets_fill(int delay, int pause, output int outcome);
    int tags[$];
    int fresh[$];
    fabric_request read;
    fabric_request write;
    fabric_request next_read;
    longint accepted_before;
    longint sent_cycle;
    longint header_cycle;
    longint complete_cycle;
    use_free_tags();
    wait_quiet();
    fill_in_order(1, tags);
    for (int t = 0; t < TAGS && fresh.size() < 2; t++) if (model.tag_refillable(t)) fresh.push_back(t);
    if (fresh.size() < 2) begin
      report_error("no two empty tags for the read that meets a fill");
      outcome = 3;
      return;
    end

    // Queue both sets, the last beats held back
    accepted_before = keystream.accepted;
    keystream.push(8'(fresh[0]), 0);
    keystream.push(8'(fresh[0]), 2);
    keystream.push(8'(fresh[1]), 0);
    keystream.push(8'(fresh[1]), 2);
    keystream.pause(pause);
    keystream.push(8'(fresh[0]), 4);
    keystream.push(8'(fresh[1]), 4);
    while (keystream.accepted == accepted_before) cycles(1);
    cycles(delay);

    // Offer the read, a write and a read
    read = read_request();
    write = write_request();
    next_read = read_request();
    send(read);
    send(write);
    send(next_read);
    sent_cycle = core_cycle;
    while (read.link_tag < 0 && core_cycle < sent_cycle + 2000) cycles(1);
    header_cycle = core_cycle - 1;
    while ((write.link_tag < 0 || next_read.link_tag < 0) && core_cycle < sent_cycle + 2000) cycles(1);

    // Report the case that the block took
    complete_cycle = -1;
    for (int i = model.log.beats.size() - 1; i >= 0 && complete_cycle < 0; i--)
      if (model.log.beats[i].tag == fresh[0] && model.log.beats[i].position == 4) complete_cycle = model.log.beats[i].cycle;
    if (read.link_tag == fresh[0]) outcome = 0;
    else if (read.link_tag == tags[0] && write.link_tag == fresh[1] && next_read.link_tag == fresh[0]) outcome = 1;
    else if (read.link_tag == tags[0] && write.link_tag == fresh[0]) outcome = 2;
    else outcome = 3;
    $display("bench: read header in cycle %0d, T's last beat taken in cycle %0d: read on tag %0d, write on tag %0d, read on tag %0d (W %0d, T %0d, U %0d)",
             header_cycle, complete_cycle, read.link_tag, write.link_tag, next_read.link_tag, tags[0], fresh[0], fresh[1]);
    wait_quiet();
  endtask

  // Reads only or writes only at the required rate, timed over the second half.
  // Offer them no faster, because a faster stream empties the free list and then no held tag is passed over.
  task automatic one_sided_stream(bit writes, int count, output real interval);
    int done_base;
    int done;
    int sent;
    int waited;
    string kind;
    kind = writes ? "writes" : "reads";
    done_base = writes ? model.packets_checked : model.responses_checked;
    done = 0;
    sent = 0;
    waited = 0;
    partner.write_headers = 0;
    partner.credit_short_cycles = 0;
    partner.no_tag_cycles = 0;
    fabric.read_done_count = 0;
    fabric.held_cycles = 0;
    fabric.window_cycles = 0;
    fabric.request_spacing = 10;
    $display("bench: stream of %0d %0s, one every %0d cycles", count, kind, fabric.request_spacing);
    while (done < count && waited < count * 40) begin
      // Keep requests waiting at the port
      while (sent < count && fabric.queued() < 4) begin
        send(writes ? write_request() : read_request());
        sent++;
      end

      // Time the second half, once the first round of tags is used
      if (done >= count / 2 && !partner.measure_writes && !fabric.measure_reads) begin
        $display("bench: %0s timed from cycle %0d, keystream at tag %0d", kind, core_cycle, keystream.next_tag);
        partner.measure_writes = writes;
        fabric.measure_reads = !writes;
      end
      cycles(1);
      waited++;
      done = (writes ? model.packets_checked : model.responses_checked) - done_base;
    end
    partner.measure_writes = 0;
    fabric.measure_reads = 0;
    fabric.request_spacing = 0;
    if (done < count) report_error($sformatf("stream of %0s: %0d of %0d done after %0d cycles", kind, done, count, waited));

    if (writes) begin
      interval = partner.write_headers > 1 ? real'(partner.write_last - partner.write_first) / real'(partner.write_headers - 1) : 0.0;
      $display("bench: %0d write headers timed, transmit credits short %0d cycles, no free tag %0d cycles",
               partner.write_headers, partner.credit_short_cycles, partner.no_tag_cycles);
    end else begin
      interval = fabric.read_done_count > 1 ? real'(fabric.last_read_done - fabric.read_done_first) / real'(fabric.read_done_count - 1) : 0.0;
      $display("bench: %0d read responses timed, request channel held %0d of %0d cycles",
               fabric.read_done_count, fabric.held_cycles, fabric.window_cycles);
    end
  endtask

  // Runs of writes and reads in turn at the required rate, timed over the second half.
  // A run of 64 passes over the other kind's held tag exactly as often as the age limit allows.
  task automatic alternating_stream(int run_length, int runs, output real interval, output int lowest_free);
    int count;
    int done_base;
    int done;
    int sent;
    int waited;
    longint accepted_base;
    real rounds;
    count = run_length * runs;
    done_base = model.packets_checked;
    accepted_base = keystream.accepted;
    done = 0;
    sent = 0;
    waited = 0;
    lowest_free = TAGS;
    partner.request_headers = 0;
    fabric.request_spacing = 10;
    $display("bench: %0d runs of %0d writes or reads in turn, one request every %0d cycles", runs, run_length, fabric.request_spacing);
    while (done < count && waited < count * 40) begin
      // Keep requests waiting at the port
      while (sent < count && fabric.queued() < 4) begin
        send(((sent / run_length) % 2 == 0) ? write_request() : read_request());
        sent++;
      end

      // Time the second half
      if (done >= count / 2 && !partner.measure_requests) begin
        $display("bench: requests timed from cycle %0d, keystream at tag %0d", core_cycle, keystream.next_tag);
        partner.measure_requests = 1;
      end
      if (model.free_count_low() < lowest_free) lowest_free = model.free_count_low();
      cycles(1);
      waited++;
      done = model.packets_checked - done_base;
    end
    partner.measure_requests = 0;
    fabric.request_spacing = 0;
    if (done < count) report_error($sformatf("alternating stream: %0d of %0d requests sent after %0d cycles", done, count, waited));

    interval = partner.request_headers > 1 ? real'(partner.request_last - partner.request_first) / real'(partner.request_headers - 1) : 0.0;
    rounds = real'(keystream.accepted - accepted_base) / 3.0 / real'(TAGS);
    $display("bench: %0d request headers timed, %0.2f keystream rounds, lowest free-list count %0d with the held tags",
             partner.request_headers, rounds, lowest_free);
    if (rounds < 3.0) report_error($sformatf("alternating stream covered %0.2f keystream rounds, expected 3", rounds));
  endtask

  // Use the two oldest tags with a read and a write until every keystream beat has reached its tag
  task automatic drain_keystream();
    int rounds;
    int waited;
    rounds = 0;
    while ((keystream.queued() > 0 || model.queued_beats() > 0) && rounds < 32) begin
      send(read_request());
      send(write_request());
      waited = 0;
      while ((fabric.queued() > 0 || !model.idle() || model.reads_outstanding() > 0 || !partner.quiet()) && waited < 2000) begin
        cycles(1);
        waited++;
      end
      cycles(FILL_LATENCY);
      rounds++;
    end
    if (rounds >= 32)
      report_error($sformatf("keystream not drained: %0d beats to send, %0d queued", keystream.queued(), model.queued_beats()));
  endtask

  task automatic test_refill();
    real read_interval;
    real write_interval;
    real alternating_interval;
    int lowest_free;
    keystream.auto_fill = 0;
    power_up();

    $display("bench: positions out of order");
    keystream.push(8'd10, 2);
    keystream.push(8'd10, 4);
    keystream.push(8'd10, 0);
    keystream.push(8'd10, 4);
    keystream.push(8'd10, 2);
    keystream.push(8'd10, 4);
    keystream.push(8'd11, 0);
    keystream.push(8'd11, 2);
    keystream.push(8'd11, 0);
    keystream.push(8'd11, 4);
    keystream.push(8'd11, 2);
    keystream.push(8'd11, 4);
    for (int p = 1; p < 8; p++) if (p != 2 && p != 4) keystream.push(8'd12, 3'(p));
    keystream.push(8'd12, 0);
    keystream.push(8'd12, 1);
    keystream.push(8'd12, 2);
    keystream.push(8'd12, 3);
    keystream.push(8'd12, 4);
    wait_quiet();
    check_registers(1);

    $display("bench: sets completed out of tag order and interleaved");
    keystream.push_set(8'd200);
    keystream.push_set(8'd5);
    keystream.push(8'd77, 0);
    keystream.push(8'd78, 0);
    keystream.push(8'd77, 2);
    keystream.push(8'd78, 2);
    keystream.push(8'd78, 4);
    keystream.push(8'd77, 4);
    wait_quiet();
    check_registers(1);

    $display("bench: a new set for a free tag waits until the tag is used");
    keystream.push_set(8'd5);
    keystream.push_set(8'd90);
    wait_quiet();
    check_registers(1);
    configure();
    for (int i = 0; i < 5; i++) send(write_request());
    wait_quiet();
    check_registers(1);
    for (int i = 0; i < 3; i++) send(read_request());
    wait_quiet();
    check_registers(1);

    $display("bench: sets cut by a keystream reset and by a core reset");
    keystream.restart = 0;
    keystream.push(8'd150, 0);
    keystream.push(8'd150, 2);
    while (keystream.queued() > 0) ks_cycles(1);
    ks_cycles(20);
    ks_reset(8);
    keystream.push(8'd150, 4);
    keystream.push(8'd151, 0);
    keystream.push(8'd151, 2);
    while (keystream.queued() > 0) ks_cycles(1);
    cycles(FILL_LATENCY + 16);
    core_reset(8, 0);
    keystream.push(8'd151, 4);
    keystream.push_set(8'd152);
    keystream.push_set(8'd153);
    wait_quiet();
    check_registers(1);
    configure();
    send(write_request());
    send(read_request());
    wait_quiet();
    check_registers(1);

    // Start the cluster's rounds from tag 0 with every tag empty
    $display("bench: one-sided streams over several rounds of the keystream cluster");
    use_free_tags();
    wait_quiet();
    partner.delay_low = 200;
    partner.delay_high = 200;
    keystream.next_tag = 0;
    keystream.in_order = 1;
    keystream.auto_fill = 1;
    one_sided_stream(0, 800, read_interval);
    one_sided_stream(1, 800, write_interval);
    alternating_stream(64, 14, alternating_interval, lowest_free);

    // Stop the cluster and let its last sets reach their tags
    keystream.auto_fill = 0;
    keystream.in_order = 0;
    partner.delay_low = 8;
    partner.delay_high = 40;
    drain_keystream();
    wait_quiet();
    check_registers(1);

    // Compare at the two decimals printed, so that one cycle of jitter at the ends does not count
    $display("FIGURE read_only_interval_cycles %0.2f", read_interval);
    $display("FIGURE write_only_interval_cycles %0.2f", write_interval);
    $display("FIGURE alternating_interval_cycles %0.2f", alternating_interval);
    $display("FIGURE alternating_free_tags_lowest %0d", lowest_free);
    if ($rtoi(read_interval * 100.0 + 0.5) > 1000 || read_interval == 0.0)
      report_error($sformatf("read-only stream: a read every %0.2f cycles, limit 10", read_interval));
    if ($rtoi(write_interval * 100.0 + 0.5) > 1000 || write_interval == 0.0)
      report_error($sformatf("write-only stream: a write every %0.2f cycles, limit 10", write_interval));
    if ($rtoi(alternating_interval * 100.0 + 0.5) > 1000 || alternating_interval == 0.0)
      report_error($sformatf("alternating stream: a request every %0.2f cycles, limit 10", alternating_interval));
  endtask

  task automatic run_test();
    $display("bench: test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    void'(check_gcm_vectors());
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "errors": test_errors();
      "config": test_config();
      "duplicates": test_duplicates();
      "waitlimit": test_wait_limit();
      "resets_alone": test_resets_alone();
      "resets_both": test_resets_both();
      "idle": test_idle();
      "refill": test_refill();
      "protocol": test_protocol();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    $display("bench: %0d link packets, %0d read responses and %0d one-beat responses checked in %0d cycles",
             model.packets_checked, model.responses_checked, model.onebeats_checked, core_cycle);
    $display("bench: rst_core_n asserted %0d times after power-up, with fab_req_ready high %0d, link_rx_credit high %0d, a valid output high %0d, all three %0d",
             checks.core_resets, checks.resets_request_ready, checks.resets_receive_credit, checks.resets_valid, checks.resets_all_high);
    $display("bench: ks_ready high after %0d keystream resets that may empty the FIFO, by cycle %0d of 14 after joint resets and %0d of 17 after shorter ones",
             checks.ready_bounds_checked, checks.ready_rise_joint, checks.ready_rise_short);
    if (error_count == 0 && model.packets_checked + model.onebeats_checked == 0) report_error("nothing was checked");
  endtask

  // Run the chosen test once for each seed from +seed to +last_seed, each pass from power-up.
  // The first pass that fails ends the run.
  initial begin
    int first_seed;
    int last_seed;
    clk_core = 0;
    clk_ks = 0;
    rst_core_n = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", first_seed)) first_seed = 1;
    if (!$value$plusargs("last_seed=%d", last_seed)) last_seed = first_seed;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    trace = $test$plusargs("trace");
    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    if (last_seed < first_seed) report_error($sformatf("+last_seed=%0d is below +seed=%0d", last_seed, first_seed));
    for (int pass_seed = first_seed; pass_seed <= last_seed && error_count == 0; pass_seed++) begin
      if (pass_seed > first_seed) begin
        stop_clocks();
        if (error_count > 0) break;
        $display("bench: clocks stopped with both resets asserted, next pass from power-up");
      end
      start_pass(pass_seed);
      clocks_stopping = 0;
      run_test();
      if (last_seed > first_seed && error_count == 0)
        $display("bench: seed %0d passed, pass %0d of %0d", seed, seed - first_seed + 1, last_seed - first_seed + 1);
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
